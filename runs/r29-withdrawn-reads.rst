=========================================
R29 Withdrawn tag-line reads, laid out
=========================================

An entry of the tag engine that closed before its ``ch_tr_`` read was
issued still offered the read later, and dropped its return. This run
repaired the engine, added the testbench cases that show the fault, laid
both levels out again and took them through ``make signoff`` from a fresh
clone of commit 5c60076.

Cause and repair
----------------

The engine issued reads from its list of entries in opening order whenever
the entry at the issue pointer did not wait and ``ch_tr_`` was free,
whatever state the entry had reached by then. An entry whose read waited
for an older write-back of its line, or behind a read that ``ch_tr_ready``
held, could fill all 128 granules and close first. Its read then went out
before its own write-back had been accepted, against the Interface,
section 6.3, and its return was dropped.

Each place of the opening list now carries a live bit (commit 3869811). An
entry that closes while OPEN with no read issued clears the bit of its
place and may not issue in the cycle it closes. The issue and return
pointers step over dead places. The entry's outstanding-read flag is set at
issue, so a withdrawn entry frees when its write-back is accepted. A dead
place is held until the return pointer passes it, so an update that needs
a new entry waits while all 16 places are held (Datasheet, section 7.2).

Tests
-----

The ``entries`` run holds three new cases on every slice (commit 5c60076).
The lines below are from the simulator.

=====  ============================================  ==========================  =======
Case   Set-up                                        Previous engine             Repaired
=====  ============================================  ==========================  =======
a      line X written whole twice while              read 2 of line 052c000      passes
       ``ch_wr_ready`` is low                        where 1 is allowed
b      X written whole while its read waits behind   read 1 of line 052c800      passes
       Y's, held by ``ch_tr_ready``                  where 0 is allowed
c      X written whole under its own held read       passes                      passes
=====  ============================================  ==========================  =======

Case c guards the other half of the rule, a read already offered stays
offered. A copy of the repaired engine changed to drop a held read when
its entry closes failed it::

    ERROR mclk 58171 fclk 55379: withdrawn read, case c: slice 0 withdrew its
      read of tag line 052d000 in mclk cycle 58171 before ch_tr_ready took it

The read-latency sweep of R27 (``workload`` with ``+tret_latency=L``) gave
33, 34, 34, 35 and 35 cycles per 32 blocks at L = 200, 264, 266, 268 and
270, as before, so Datasheet, section 7.6, holds. The ``unaligned`` run
with seeds 1 to 500 gave 38 to 753 cycles for 32 incompressible blocks and
192 to 2,601 stall cycles, and the previous RTL gave the same two figures
on every seed. Datasheet, section 19, now gives this range in place of one
run's figures.

Layout
------

Synthesis of the slice went from 40,953 to 41,579 cells and from 12,966 to
12,982 flip-flops. The routed slice missed 909 ps by 2.3 ps on the ports
into the ingress registers, where the hold repair had put a buffer on the
shared enable from ``l2_valid``::

    hold12739/Y (HB1xp67_ASAP7_75t_R)    47.9   955.9
    u_ingress.s0_data[235]$_DFFE_PP_/D            1151.0
    slack (VIOLATED)                                -2.1

The ECO stage repaired setup to a zero margin and ended at +1.2 ps, which
the sign-off's timing group read as +0.7 ps. It now aims 5 ps past the
period (commit ab2886a). It resized 24 cells and ended at +5.0 ps, and the
top, at +18.2 ps as routed, was left untouched.

=======================  ==================  ==================
Stage                    wbu_slice           swamphen_wbu
=======================  ==================  ==================
routed, 952 ps           +17.9 ps            +40.6 ps
routed, 909 ps           -2.3 ps             +18.2 ps
hold, routed             +9.8 ps             +9.4 ps
ECO round                24 of 57,112        0 of 54,847
ECO, 909 ps              +5.0 ps             +24.5 ps
router violations        0                   0
=======================  ==================  ==================

The top's ECO revision reads the slice's ECO views, which is why it times
faster than the routed top with no instance touched.

Run
---

The clone sat in /work/release beside the project's checkout, with its
build folder linked to an empty one and the environment that CI gets
(``env -i`` with PATH, an empty HOME, PYTHON_EXE, PDK_ROOT and FLOW_HOME
only). ``SIGNOFF_ARGS=--record`` recorded the figures into runs/signoff.csv.
It started at 12:14:38.

It ended at 15:02:57 (10,099 s) with 41 of its 42 steps passed. The step that failed is
the top's sign-off of the 1.10 GHz revision.

=============================================  ============  ==========
Step                                           Result        Time
=============================================  ============  ==========
synthesis, reset-crossing check and its test,  passed        21 s
RTL testbench
slice layout, ECO stage, proofs                passed        263 s
slice sign-off, base                           SIGNOFF PASS  4,565 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  4,365 s
top layout, bump check, ECO stage, proofs,     passed        254 s
hand-off
top sign-off, base                             SIGNOFF OPEN  5,210 s
top sign-off, 1.10 GHz revision                SIGNOFF FAIL  5,119 s
own checks and their bad-input tests           16 passed     83 s
top drop with the slices' power, both          passed        40 s
revisions, and its bad-input test
=============================================  ============  ==========

The last lines of the four sign-off runs::

    SIGNOFF PASS wbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wbu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN swamphen_wbu (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL swamphen_wbu_eco (not signed off): 25 passed; failed: routing, drc, lvs; open: ir, goals; not applicable: antenna, rebuilt, faults, record

The top's revision failed where its routes meet the slices' north edge::

    rules/Short/M2 9: _08157_ and inst:u_slice0 at 114.759 199.530 um, ...
    rules/Short/M4 5: inst:u_slice0 and net13203 at 91.092 199.740 um, ...
    rule/V4.S.1-2-3 1 of 'Min. spacing between V4 : 33nm' at (93.20, 199.74)
    shorts 4 shorts: _08157_ to net13203 to net13226 to net13246, ...

The slice's abstract draws its wires near the edges exactly, so that the
top can route over the space they leave. The slice's ECO resized 24 cells
and routed their nets again, and its abstract changed along the edges (the
two LEF files differ in 754 lines, with 205 changed rectangles near the
north edge and 449 near the south edge). The top's ECO stage touched nothing and kept the routes that
it made against the base abstract, and the revision's GDS holds the
slice's ECO layout, so 18 routing violations and 4 LVS shorts appear over
slices 0 to 3. In R26 and R28 the slice's ECO touched no instance, which
is why no earlier run met this. Either the slice's ECO must keep out of the
edge space that the base abstract leaves open, or the top's ECO must route
again against the slice's ECO abstract. Neither was done in this run.

The sign-off runs recorded their figures into runs/signoff.csv, including
those of the failed revision, which are the figures of its layout.

==============================  =====================  ======================
Figure                          wbu_slice              swamphen_wbu
==============================  =====================  ======================
setup at 952 ps, sign-off       +18.6 ps               +33.8 ps
setup at 909 ps, sign-off       +4.3 ps                +16.5 ps
hold at FF, sign-off            +9.4 ps                +9.5 ps and +9.0 ps
power at 952 and 909 ps         62.81 and 64.43 mW     311.83 and 319.85 mW
synthesized cells, sign-off     41,573                 27,739
drop, sign-off                  0.46% and 0.34%;       7.48% and 7.65%;
                                0.48% and 0.35%        7.67% and 7.85%
                                at 909 ps              at 909 ps ('tool:')
drop, own check (top)           -                      2.11% and 1.38%;
                                                       2.17% and 1.42% at
                                                       909 ps
utilization (own check)         54.61%, missed         28.83% (not bound)
SLVT share (own check)          4.98%                  2.71%
scan chains shifted             16 of 16               72 of 72
mutants, all and control        93.3% and 85%          96.7% and 95%
coverage, lines and branches    99.4% and 99.3%        99.5% and 99.5%
==============================  =====================  ======================

The slice's draw changed with the RTL. Its survivors are 18, 92 and 107,
which are 16, 92 and 108 of R28's draw, and two new ones:

- 14 holds the reset value of a place's live bit at 1. Every place is
  written when an entry takes it, before either pointer reads it, so the
  mutant changes no signal that the engine uses.
- 110 holds a drained, disabled slice's clock gate open. The slice's logic
  then runs on without work, which changes its power only.

The top's survivors are 1 and 107, as in R28.

Files against the project's build
---------------------------------

The project's checkout built the same RTL and flow beside the run. The
netlists and DEF of both levels' routed and ECO layouts are equal by
sha256. The slice's routed GDS differs in its bytes.

Weaknesses and what was not run
-------------------------------

- The closing of an entry cannot be seen at the ports. Each case infers it
  from 32 full-mask blocks and a wait.
- Case c's return is dropped while the entry is CLOSING. These cases do
  not drop one while the entry is DRAINING, which other runs reach.
- A full list of 16 places, which makes an update wait, is not reached by
  any testbench run. Nor is a close by replacement (wbu_tag_engine.sv,
  line 525), which coverage also misses, as in R28.
- The four slices run the cases in lockstep.
- No second layout of the slice was tried for its utilization.
