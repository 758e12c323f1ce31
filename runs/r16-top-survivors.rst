=======================
R16 The top's survivors
=======================

Four mutants of the top's draw survived R12: numbers 1, 13, 106 and 108 of
the sign-off's seed. Two are now caught by steps added to the metadata run.
One changes no output in any simulation, and one shows only in the length of
a flush with every slice disabled, which the specification leaves free.

Survivor 106 sticks the fill qualifier of bank 1, buffer 1 at one
(``fill_valid && fill_ready && fill_buffer == 1'(k)``), so that the buffer
takes any fill whose key matches while it expects one. The key comes from the
inbound output register, which keeps the last packet's header. The new step
fills line K, lets line X on the same index evict it, and makes K miss again
while the last inbound packet is still K's earlier fill. The mutant installs
that old line at once and loses the modes that K's eviction carried, which
the fill of the new request brings back. The step runs in all four banks,
once with a partial X that holds buffer 0 with its fill held back (K misses
on buffer 1) and once with a whole X that installs without a fill (K misses
on buffer 0). Against a scratch copy of the bank with the mutant, the
metadata run fails with 2 errors::

    ERROR mclk 56693 fclk 53971: lines missed again after their fills: metadata of slice 0 block 34015a0 is 0, expected 1

A copy that moves the same mutant to each bank and buffer in turn fails in
all eight places.

Survivor 13 makes every block that slice 0 accepts keep a credit free as if
it had opened a mode line, so ``l2_ready`` falls after a joining block
whenever one credit is left. A sequential stream leaves one credit only when
a message waits at its bank, and the specification has a stream keep full
rate through a wait of about 64 cycles. In the new step three partial lines
of the next slice hold both miss buffers of bank 2 and its input register
with their fills held back. A 128-block compressible stream whose first
line maps to bank 2 then keeps its first message, and the next one behind
it, in its queue, until the fills go out 40 cycles after its second line
opens (a wait of about 50 cycles). The step runs on each slice and requires
no stall. On the scratch copy the run fails with 1 error::

    ERROR mclk 56911 fclk 54180: slice 0 stream stalled 10 cycles while one message waited at its bank

A sweep of the release time shows the margin on both sides. The design
stays at 0 stall cycles on every slice for a release up to 50 cycles after
the second line opens, and the mutant stalls from a release at 30 cycles
on.

Survivor 1 drops ``f_rst_n`` from the first term of ``clear_ack_next``, so
that ``clear_ack`` also rises during an fclk reset once ``clear_request``
has crossed. No output changes. From the first fclk edge of the reset the
fclk side holds ``fclk_request`` high, and the mutant's ``clear_ack`` rises
only at or after that edge, so the mclk synchronizer, which takes both bits
in one register, never shows the early acknowledgement without the request.
With the request seen, ``clear_mclk`` stays low, ``clear_request`` holds and
``mclk_run`` stays low, so nothing on the mclk side acts on it. At the first
fclk edge after the reset ``clear_request_fclk`` is still high (it can fall
only after the mclk side has seen the request low), so both designs set
``clear_ack`` there and are equal again. A co-simulation of the fabric port
against its mutant (20 seeds, each with about 1,500 frst_n and 1,200 mrst_n
pulses of random length, random traffic and random clock ratios) saw
``clear_ack`` differ in 11,500 to 15,400 fclk cycles a seed and no output
differ, and checked both invariants at every edge. The term matters only in
silicon, where the synchronizer could resolve the acknowledgement a cycle
before the request and end a clearing round while the fclk side is still in
reset. A simulation cannot show that, so the mutant stays a survivor.

Survivor 108 holds slice 2's drained flag low, so its clock never stops
while it is disabled. A drained slice answers ``cfg_flush`` from its ungated
register in the next cycle, and the mutant's answer takes the coalescer's
marker pipeline instead. In a scratch run of quiet flushes, flush done came
4 to 5 fclk cycles later (514 against 510 cycles) only when all four slices
were disabled. With any slice enabled the top waits for that slice's own
answer, which takes the same pipeline, and the flushes matched within a
cycle. The specification bounds neither the flush nor the answer, and in
the same scratch run a flush after traffic took between 526 and 558 fclk cycles,
so no check written from it catches the mutant. The running clock costs only power,
which the testbench does not see.

The table below gives the mutant checks (bars 85% and 70%), run in a copy
of the tree with the new steps.

============  ================  ================  ================  ================
Level         All, R12          All, R16          Control, R12      Control, R16
============  ================  ================  ================  ================
swamphen_wbu  28 of 30          29 of 30          18 of 20          19 of 20
wbu_slice     28 of 30          28 of 30          17 to 18 of 20    18 of 20
============  ================  ================  ================  ================

The top's survivors are now 1 and 108 alone. The slice's are numbers 16, 24,
92 and 110 of its draw, the four that R12 showed to change no output. Its
mutant 100, which the entry wrap step of R12 catches only when the
write-back acceptance meets the allocation, was caught by the entries run.

The metadata run now takes 2.0 s in Verilator and all nine runs 9.2 s. The
held-stream step depends on the latency of a fill from the fabric to its
bank: a change of about 10 cycles either way could make it fail on the
design or pass the mutant. Survivors 1 and 108 stay. Neither the
synchronizer skew that survivor 1 needs nor the flush timing of survivor 108
is checked, and no formal proof of survivor 1 was run on the whole top.
