======================================
R28 Layout and sign-off of the repairs
======================================

This run took the RTL of R27 through ``make signoff`` from a fresh clone,
laying out both levels again and signing both off at both revisions. Two
attempts stopped on faults, which were fixed before the run that this
record reports.

Attempts
--------

The clone of each attempt sat in /work/release, beside the project's
checkout so that the lock check compares the locked limits, with its build
folder linked to an empty one and the environment that CI gets (``env -i``
with PATH, an empty HOME, PYTHON_EXE, PDK_ROOT and FLOW_HOME only).
``SIGNOFF_ARGS=--record`` made each whole run record its figures, because
the repairs move them.

=========  ========  =====================================================
Start      Commit    Outcome
=========  ========  =====================================================
05:05:31   af00472   stopped at 05:39: the top's detailed route left 7,353
                     violations, and extraction refused the layout
05:39:04   571251b   stopped at 06:20: every gate-level run of the slice's
                     sign-off failed on an RTL assertion of the top at
                     time 0
06:23:16   8111faa   the run reported here, in the clone of the second
                     attempt brought up to 8111faa, with its build
=========  ========  =====================================================

The top's route. With the repaired RTL the top's repair on the global
routes found 62 setup endpoints of -26.5 ps at 909 ps (bank logic and
clock-gate enables) and met them by inserting 5,796 buffers, about 4,000
of them slew buffers on the mode links over slice 0, then 3,975 hold
buffers. The north strip over slice 0 asked for up to 175% of its tracks,
detailed routing left 7,353 violations there, and extraction stopped::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can
      fill, up to 175% near (100.3, 194.9) um
    detail route: 7353 violations left
    [ERROR RCX-0577] 1544 faults of the layout; no parasitics are kept.

The layout of commit 3b1305d, built again beside it, met its 7 endpoints at
that stage by sizing alone. The repair there now leaves out its
rebuffering (commit 9d8e67e): it sized 6,033 cells and added 811 buffers,
ended the global route at +12.2 ps, and the top routed with no violation.

The assertions at time 0. The top's logic resets from registered copies of
the synchronized resets (R27), which start from any value before the first
clock edge. The sign-off's gate-level runs start the RTL top from all ones
and from random states, so the banks' allocate check, armed by a copy that
started at 1, fired at time 0 in every run::

    [0] %Error: wbu_meta_bank.sv:717: Assertion failed in
      swamphen_wbu_tb.dut.u_meta_bank0.allocate_check: 'assert' failed.

Each check of the top now also needs the reset input and the
synchronizer's output to be high, as the slice's checks do (commit
8111faa). The new enables drive only assertions, so both synthesized
netlists stayed equal byte for byte. The run at 8111faa therefore found
every flow stage of the attempt at 571251b current and redid none of them.
A partial run of the slice's gatesim check on that build passed 18 of 18
items before the whole runs reached it.

Run
---

The third attempt started at 06:23:16 and ended at 09:08:06 (9,890 s).
Its steps found the flow stages of the second attempt current, since their
inputs are equal, and ran every check again. 40 of its 42 steps passed.

=============================================  ============  ==========
Step                                           Result        Time
=============================================  ============  ==========
synthesis, reset-crossing check and its test,  passed        22 s
RTL testbench
slice layout, ECO stage, proofs (current)      passed        8 s
slice sign-off, base                           SIGNOFF PASS  4,645 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  4,618 s
top layout, bump check, ECO stage, proofs,     passed        31 s
hand-off (current)
top sign-off, base                             SIGNOFF OPEN  5,121 s
top sign-off, 1.10 GHz revision                SIGNOFF OPEN  5,157 s
own checks and their bad-input tests           14 passed,    79 s
                                               2 failed
top drop with the slices' power, both          passed        58 s
revisions, and its bad-input test
=============================================  ============  ==========

The two failed steps are the four-state reset check of the top at the
placed and the routed netlists. The check waited 400 cycles for every
``l2_ready`` to rise and never wrote the tag-region base, which the
repaired top now waits for::

    RESET_X end: l2_ready 0000 fab_in_ready 1
    reset-x: swamphen_wbu placed FAILED, exit 1

The check now writes the base once ``fab_in_ready`` is high (commit
192f5fe). Run on R28's RTL, placed and routed netlists, it ended with
``l2_ready 1111`` and passed, and its broken variant still failed. The
whole run was not repeated after that commit.

The last lines of the four sign-off runs::

    SIGNOFF PASS wbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wbu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN swamphen_wbu (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN swamphen_wbu_eco (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record

The runs recorded their figures into runs/signoff.csv, so the record check
read N/A. The open rows are the pending ones: the drop that the sign-off
reads with each slice's current at one node ('tool:' rows) and the
unaligned-stream goals of DR-30. The crossings check passed 9 of 9 items at
the top with the corrected entry of the fclk reset.

Figures
-------

The figures of the four runs and of the own checks are listed below.

================================  ===================  ===================
Figure                            wbu_slice            swamphen_wbu
================================  ===================  ===================
setup at 952 ps, sign-off         +53.2 ps             +62.8 ps
setup at 909 ps, sign-off         +31.7 ps             +19.8 ps
hold at FF, sign-off              +9.2 ps              +10.0 ps
power at 952 and 909 ps           62.64 and 64.26 mW   311.31 and 319.30 mW
synthesized cells                 40,947               27,739
cell area                         8,784.9 um2          6,566.8 um2
ECO round                         0 of 55,099          16 of 56,953 (hold
                                                       delay cells sized
                                                       down), +3.9 to
                                                       +13.8 ps at 909 ps
drop, sign-off                    0.37% and 0.34%      7.46% and 7.63%
                                                       ('tool:')
drop, own check (top)             -                    2.12% and 1.26%;
                                                       2.18% and 1.30% at
                                                       909 ps
utilization (own check)           53.75%, missed       29.63% (not bound)
SLVT share (own check)            5.95%                0%
mutants, all and control          96.7% and 90%        96.7% and 95%
coverage, lines and branches      99.3% and 99.3%      99.5% and 99.5%
================================  ===================  ===================

The slice's survivors are 92 and 108 and the top's 1 and 107, which R12,
R16 and R20 judged. Survivor 101 of the top's draw, which R27 left, is
caught by the entries run since commit 5906962, which the run included.
The scan-shift check shifted 16 of 16 slice chains (810 to 811 flip-flops)
and 72 of 72 top chains (up to 987) in the placed and routed netlists.

The unaligned-stream figures moved from 906 and 75 (R26) to 1,117 and 272.
They depend on the random latencies of the simulator: six seeds of the
``unaligned`` run in the other simulator gave the figures below, with the
RTL and testbench of commit 3b1305d and of commit 5906962.

======  =================  =================
Seed    3b1305d            5906962
======  =================  =================
1       1,676 and 297      964 and 576
2       1,051 and 125      550 and 223
3       1,144 and 197      1,660 and 272
4       1,973 and 271      962 and 354
5       393 and 224        1,628 and 247
6       1,313 and 95       1,134 and 218
======  =================  =================

The stall cycles spread alike before and after. The cycles per 32 blocks
lie higher after the repairs (median 260 against 211). The cause was not
found. A return for an open entry now waits while a write-back holds the
staging register, which is one candidate.

Files against the project's build
---------------------------------

The project's checkout built the same RTL and flow. 22 files are equal by
sha256: both levels' synthesized netlists, the routed and ECO DEF, netlists
and parasitics, and the slice's abstracts and Liberty views of both
revisions. In the hand-off, the slice's base and ECO sets are equal apart
from the GDS bytes (the same cells and shapes by KLayout's layout diff) and
the database. The pictures in doc/images were rendered from R28's build by
``make doc-pictures``.

Not run
-------

The whole run was not repeated after the fix of the four-state reset check.
No second or third layout of the slice was tried for its utilization.
