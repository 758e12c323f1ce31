===============================================
R30 Top ECO routed against the slice's ECO
===============================================

The top's 1.10 GHz revision failed its sign-off in R29 on 18 routing
violations, a V4 spacing marker and 4 LVS shorts at the slices' north
edge. This run routed the top's ECO against the abstract of the slice's
ECO and took both levels through ``make signoff`` again from a fresh clone
of commit 7c7bfdf.

Cause and fix
-------------

The slice's abstract draws the slice's own wires near its edges exactly,
so that the top can route in the space between them. The slice's ECO
resized 24 cells and routed their nets again, which moved wires along
both edges. The routed top, and with it the top's ECO, held the base
slice's abstract, while the revision's GDS holds the slice's ECO layout.

The top's ECO stage now reads the slice ECO's abstract and timing views
under a name of their own, and swaps the four slices to them once its own
edits are placed (flow/top/eco_block_view.tcl, commit 7c7bfdf). The
router's rules check then names the top nets that break a rule against the
new abstract, and their wires are taken up with those of the changed cells.
After the detailed route the slices take the slice's name again, so that
the DEF and the netlist name the slice's module. The check found these
violations on the routed top::

    violation type: Short
        srcs: net:net13226 inst:u_slice0
        bbox = (101.9110, 199.3320) - (105.6470, 199.3500) on Layer M2
    violation type: Cut Spacing
        srcs: net:net4263 inst:u_slice0
        bbox = (93.1920, 199.7280) - (93.2160, 199.7520) on Layer V4

The table below compares the top's ECO round of R29 and R30.

===============================  ==================  ==================
Figure                           R29                 R30
===============================  ==================  ==================
instances touched                0 of 54,847         0 of 54,847
violations against the slice     not checked         16 on 11 nets
ECO's abstract, before route
nets routed again                0                   11
router violations, after route   0                   0
setup at 909 ps                  +24.5 ps            +24.5 ps
setup at 952 ps                  -                   +47.9 ps
hold at FF                       +8.9 ps             +8.8 ps
===============================  ==================  ==================

Before the whole run, the sign-off's routing and LVS groups alone passed on
the revision in the project's build (6 of 6 and 7 of 7 items).

Run
---

The clone sat in /work/release beside the project's checkout, with its
build folder linked to an empty one and the environment that CI gets
(``env -i`` with PATH, an empty HOME, PYTHON_EXE, PDK_ROOT and FLOW_HOME
only). ``SIGNOFF_ARGS=--record`` recorded the figures into runs/signoff.csv.
It started at 16:10:16.

It ended at 19:14:46 (11,070 s) with all 42 of its steps passed.

=============================================  ============  ==========
Step                                           Result        Time
=============================================  ============  ==========
synthesis, reset-crossing check and its test,  passed        24 s
RTL testbench
slice layout, ECO stage, proofs                passed        345 s
slice sign-off, base                           SIGNOFF PASS  4,687 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  4,698 s
top layout, bump check, ECO stage, proofs,     passed        272 s
hand-off
top sign-off, base                             SIGNOFF OPEN  5,961 s
top sign-off, 1.10 GHz revision                SIGNOFF OPEN  5,771 s
own checks and their bad-input tests           18 passed     89 s
top drop with the slices' power, both          passed        41 s
revisions, and its bad-input test
=============================================  ============  ==========

The last lines of the four sign-off runs::

    SIGNOFF PASS wbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wbu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN swamphen_wbu (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN swamphen_wbu_eco (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record

The top's 1.10 GHz revision now passes its routing (6 of 6), DRC (3 of 3)
and LVS (7 of 7) checks. Both top runs are open only on the rows of
signoff/pending: the sign-off's static drop with each slice's current at
one node, and the throughput goals of unaligned streams (DR-30). The
figures of the run are listed below.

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
coverage, lines and branches    99.35% and 99.31%      99.52% and 99.49%
==============================  =====================  ======================

Every figure but the top revision's equals R29's within 0.1 ps. The
sign-off's drop check is still at version 1.6d and reads the slices as
one node each, as in R10 to R29.

Files against the project's build
---------------------------------

The project's checkout built commit 7c7bfdf beside the run. The netlists
and DEF of both levels' routed and ECO layouts equal R30's by sha256, and
all but the top's ECO DEF equal R29's. The top's ECO netlist equals its
routed netlist, and its DEF, SPEF and abstract differ from the routed
ones, since 11 nets were routed again. A later change of a comment in the slice's settings, rebuilt
from it, left the same files equal.

Weaknesses and what was not run
-------------------------------

- The top's ECO finds the nets to route again from the rules check against
  the swapped abstract. A violation with no net of the top stops the stage
  with an error, and none occurred.
- The swap renames the slice in the session only. The ECO database holds
  the base slice's abstract, as the routed top does, so a later route of
  that database would meet the same shorts. The sign-off reads the slice
  ECO's abstract and GDS, as its configuration names them.
- The testbench cases of R32 came after this run, which used the
  testbench of commit 7c7bfdf.
- The slice's utilization is unchanged at 54.61% (R31).
