=======================================
R12 Inbound fill and the last survivors
=======================================

Commit 165cbf6 registers every inbound fabric beat where it lands (in the
packet assembler's header register and in the FIFO entry after the
published ones), so that no write enable waits for ``fab_in_valid``, and
keeps ``fab_in_ready`` from a register that allows for the beat taken in
the current cycle. At the top's placement the fclk group's worst path went
from -63.5 to +78.4 ps at 952 ps, and the md queue's head bank from -48.1
to +62.4 ps. The synthesized top (27,484 cells) was proved equal to the RTL.

No testbench run had filled the inbound FIFO (a probe saw at most four
entries used), so the ready's allowance was untested. The config run now
ends with a step that stops mclk, offers eight fills held back by the
fabric model, ten tag-base writes, two slice-enable writes and twelve
one-beat packets of unknown types, and then drains them at an 8 ns mclk::

    inbound FIFO: 8 packets taken while mclk stood still, 24 still to send
    inbound FIFO: fab_in_ready low with a beat offered for 232 fclk cycles, 82 at most in a row

Against a scratch copy of the fabric port whose ready leaves out the beat
in flight, the run fails with 60 errors (nine packets taken with room for
eight, the RTL's ``inbound_room_check`` assertion, and tag reads at an old
base). The step relies on the clocks' ratio being free, which the
integration notes now state.

Of the five mutants that survived at the slice in R09, one (allocation of
entry 0 stuck off, which needs a write-back acceptance of entry 0's old
wait target in the very cycle of a new allocation, 32 write-backs later)
is now caught by a step of the entries run that sweeps six offsets of that
acceptance (commit 9dbcd57). The other four change no output: a stale
touched bit only costs one macro read of unwritten granules, the closing
one-hot bit can only act in a cycle in which an entry both merges and
closes, which the closing rules exclude, a combining register stuck dirty
only rewrites the macro with the data it holds, and the ingress idle flag
already waits for a reserved update through the queue or the tag engine.

The table below gives the mutant checks (bars 85% and 70%), run in copies
of the tree with the new steps.

============  ================  ================
Level         All               Control
============  ================  ================
wbu_slice     28 of 30          17 to 18 of 20
swamphen_wbu  28 of 30          18 of 20
============  ================  ================

The top's survivors (1, 13, 106 and 108 in the sign-off's draw) have not
been analysed. Neither level's draw holds a mutant of the inbound ready, so
the fill step is shown only by the broken copy. The entry wrap step
depends on the tag engine's allocation latency, and a pipeline change of a
few cycles could make it miss the cycle without failing.
