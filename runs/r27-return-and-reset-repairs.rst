==============================================
R27 Tag-line returns, configuration and resets
==============================================

Three faults in the RTL of release 1.0 (commit 02c3790) lost or corrupted
data in a system built as the documents say, and one crossing entry of the
top's sign-off configuration stated a structure that the RTL lacks. This
run records the repairs, the tests that fail before them, and the first
layout of the slice with the repaired RTL. The whole build and sign-off of
the repaired RTL is R28.

Faults and repairs
------------------

Tag-line returns (Interface, sections 4 and 6.2). The tag engine's return
sequencer left its idle state on ``ch_tret_valid`` alone, merged both
halves of ``ch_tret_data`` into the write-combining register over two
cycles while ``ch_tret_ready`` was still low, and raised ready only
afterwards. A channel that changed or withdrew its offer while ready was low
got the bits of the cycles before the transfer merged into the line. Its
assertion that ready is never high without valid encoded the same
assumption. The repaired engine raises ready, from a register, whenever a
read is outstanding and the line has room, and captures the line only in
the transfer cycle: the first word into the write-back staging register,
which a return and a write-back take by turns, and the second into a new
256-bit register. The open check, merge or drop then runs from the captured
words (commit 729c80e). The other inputs of the slice (``l2_``,
``ch_wr_ready``, ``ch_tr_ready``, ``md_credit``, ``cfg_``) and ``fab_in_``
were read for the same assumption and use valid and data only in the
transfer cycle.

Configuration across mrst_n (Interface, sections 6.1 and 9.4). The
configuration registers returned to base 0 and enables 1111 with mrst_n,
and the slices were enabled as soon as the banks' walk ended, so after
mrst_n alone the first eight or nine blocks of each slice took their tag
lines at base 0, and after power-up the same window existed before the
fabric's first base write. The configuration block now clears a
base-written flag with mrst_n and sets it on a base write, and
``cfg_enable`` needs it (commit 4d19f26).

Fabric FIFOs at a reset (Interface, section 10). The synchronized resets,
which assert asynchronously, reached the write enables, write slots and
pointers of both fabric FIFOs and the clear handshake's registers through
logic, so a reset that landed at a clock edge could publish a slot that
was only partly written. The top's logic now resets from one registered
copy of each domain's synchronized reset, and only ``fab_in_ready`` and
``fab_out_valid`` take the synchronizer's output directly. The outbound
slot is freed one fclk cycle after its last beat, from a register of the
port's handshake (commit 4d19f26). The crossing entry of the fclk reset
into mclk now names the two-flop synchronizer ``u_sync_fclk_reset`` that
takes it, inverted, as data.

Tests before and after
----------------------

The testbench's new cases (commit d41404f) and the new reset check (commit
c4fc0bb) were run on the RTL before and after the repairs. The results are
listed below.

=========================  ============================================  ========
Test                       RTL of commit 3b1305d                         Repaired
=========================  ============================================  ========
``tag_return``, case a     line 2000091 block 0 granule 0 holds e,       passed
                           expected 1
``tag_return``, case b     the engine's assertion fires, then wrong      passed
                           tags on line 2000091
``config_reset``           l2_ready 1111 at mclk 274 before the base     passed
                           write, then a tag line read at 0188000
offers changed while       ``random``, ``tagline``, ``partial``,         passed
ready is low               ``entries`` and ``link_resets`` fail on tags
``make reset-crossing``    FAIL, 1,873 registers (both FIFOs' storage    PASS, 5
                           and pointers, clear handshake)                registers
=========================  ============================================  ========

The check's lines on the earlier RTL began::

    offender: u_fabric_port.u_out_fifo.storage[0][0]$_DFFE_PP_ on mclk takes
      u_mclk_reset_sync.sync_second$_DFF_PN0_/QN at D: read by
      u_fabric_port.send_beat[0]$_DFFE_PP_ on fclk, inside crossing FIFO
      u_fabric_port.u_out_fifo
    RESET_CROSSING swamphen_wbu: 6 reset sources reach 5081 registers through
      logic alone, and 1873 of them are read by another clock, sit in a
      crossing FIFO or run on another clock than the reset: FAIL

On the repaired RTL the five registers that take a synchronizer's output
are the two registered copies, ``in_taken``, ``send_freed`` and the input
of ``u_sync_fclk_reset``. ``make reset-crossing-bad`` failed the check on a
hand-written FIFO case and refused a missing netlist, one without a reset
synchronizer and one without a crossing FIFO. After mrst_n of 2 to 8
cycles and after power-up with the base write held back 600 cycles,
``l2_ready`` rose 10 or 11 mclk cycles after the base write's data beat.

On the repaired RTL of commit 4d19f26, ``make bench`` passed 12 of 12 runs,
and the sign-off's partial runs (``--only lock,design,bench,coverage,mutants``)
passed at both levels. Coverage was 99.3% of lines and branches in the
slice, and 99.5% of both in the top. Mutants: slice 100% and 90% with
survivors 92 and 108, top 96.7% and 90% with survivors 1, 101 and 107.
Survivors 1, 92, 107 and 108 are the ones that R12, R16 and R20 judged.
Survivor 101 of the top's draw is new: it holds ``wait_reached`` of slice
1's entry 6 at 1, so a reopened line's read need not wait for its old
write-back.

Read latency
------------

The ``workload`` run with ``+tret_latency=L`` offers every tag-line return
exactly L cycles after its read was accepted, on four aligned sequential
incompressible streams, with 12 entries. Both simulators gave the figures
below.

===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
L            200  230  250  260  264  266  268  270  280  300
===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
3b1305d      33   33   33   33   34   35   35   36   38   43
repaired     33   33   33   33   34   34   35   35   38   43
===========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The repaired engine keeps 34 cycles per 32 blocks up to L = 266, two cycles
more than before, since the return is taken when offered. The Datasheet,
section 7.6, now derives T = max(40, L + 6) from it.

Size and first layout
---------------------

Synthesis of the slice went from 38,033 cells, 12,709 flip-flops and
6,528 um2 of standard cells to 40,953 cells, 12,966 flip-flops and
6,738 um2. A 512-bit capture register was also synthesized and weighed
(13,222 flip-flops, 242 um2 more than before) and not taken. The top went
from 27,634 to 27,751 cells, with four more flip-flops.

The project's checkout placed and routed the repaired slice. It met 909 ps
with +32.2 ps and 952 ps with +52.4 ps after routing, hold +9.7 ps, and its
utilization rose to 53.75% (8,858 um2 of cells and taps over 16,479 um2 of
core less macros), against 52.50% before. The die area is fixed by the
locked goal of 24,870 to 24,900 um2, so the outline cannot follow the
cells, and the utilization target of 52% is missed.

Weaknesses and what was not run
-------------------------------

- ``in_taken`` and ``send_freed`` sample the port's handshake, which the
  synchronizer's output forces low, so a reset that lands at their edge
  gives each one cycle to resolve before it moves a pointer.
- The reset check reads the top with the slices as empty boxes and finds
  FIFOs and synchronizer stages from register names.
- The unaligned-stream figures depend on the simulator's random stream. On
  the RTL of 3b1305d the testbench's ``unaligned`` run gave 906 stall
  cycles and 75 cycles per 32 blocks in Verilator and 1,676 and 297 in the
  other simulator. On the repaired RTL it gave 1,117 and 272, and 964 and
  576.
- A read that an entry has not yet issued is still issued after the entry
  closes (a line filled while it waits for an older write-back), where the
  Datasheet, sections 7.2 and 20.4, says it is withdrawn. Its return is
  dropped, so no tag is lost.
- The check-state drop of a return whose entry closes at the capture edge
  is taken by no testbench run.
- No gate-level simulation, equivalence check or sign-off was run here.
  They are part of R28.
