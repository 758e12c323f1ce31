======================
R24 Release run of 1.0
======================

This run is the release run of release 1.0. It took commit 3845a85, the
head that holds the RTL fixes of the review of the detached-line change
and the top's clock tree rule (R23), through ``make signoff`` from a fresh
clone, and gave the fixed top's 1.10 GHz revision its first whole sign-off
run.

Recorded figures before the run
-------------------------------

The record check compares each run's main figures with runs/signoff.csv
within 2% (2% of the period for a slack). The figures of the top's
1.10 GHz configuration were those of the release candidate's top, whose
cell area of 6,549.8 um2 lies 3% above the fixed top's 6,355.3 um2. A
partial run of that configuration in the project's checkout, on the fixed
top's ECO layout and with ``--record``, renewed the figures of its size,
frozen, placement, routing and slack checks (commit 3845a85)::

    figures: synth_cells=27622 die_area_um2=1.2877e+05 core_area_um2=1.2698e+05
      cell_area_um2=6355.3 wire_length_um=5.5872e+05 power_mw=61.807
      period_ns=0.909 setup_slack_ns=0.008785 hold_slack_ns=0.010103

Its power figure was not kept. The slice's 1.10 GHz run in that build had
ended in SIGNOFF FAIL, so the power check counted each slice by its
Liberty only, and the recorded 316.5 mW stayed in the file. The
constrained and exceptions checks were stopped after 35 minutes of their
constraint audit, and their recorded figures stayed too (47,314 timed and
1,156 excepted endpoints).

Release run
-----------

Commit 3845a85 was cloned into /work/release, beside the project's
checkout so that the lock check compares the locked limits, its build
folder was linked to an empty one, and ``make signoff`` was started with
the environment that CI gets (``env -i`` with PATH, an empty HOME,
PYTHON_EXE, PDK_ROOT and FLOW_HOME only). The flow ran with its default of
four threads and each sign-off with four jobs.

All 40 steps ran in 11,688 s (3 h 15 min), and 39 passed. The top's
1.10 GHz sign-off failed on its record check alone. The steps and their
times are listed below.

=============================================  ============  ====================
Step                                           Result        Time
=============================================  ============  ====================
synthesis of both levels, RTL testbench        passed        27 s
slice through placement and equivalence        passed        39 s
slice routed to GDS, with its views            passed        246 s
slice ECO stage, its proof and the proof's     passed        117 s
test on a changed gate
slice sign-off, base                           SIGNOFF PASS  5,345 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  5,543 s (beside the
                                                             base)
top through routing, ECO stage, its proof      passed        296 s (beside the
and the hand-off                                             slice's sign-offs)
top sign-off, base                             SIGNOFF OPEN  5,675 s
top sign-off, 1.10 GHz revision                SIGNOFF FAIL  5,461 s (beside the
                                                             base)
own checks and their bad-input tests           passed        90 s (beside the
                                                             top's sign-offs)
top drop with the slices' power, both          passed        41 s
revisions, and its bad-input test
=============================================  ============  ====================

Verdicts
--------

The four whole runs ended as below. Each top run's levels check read the
slice's run of the same revision in this build and passed.

=====================  ============  ======  ========  ========  =========  ==========================
Configuration          Verdict       Passed  Setup     Hold      Power      Open or failed
=====================  ============  ======  ========  ========  =========  ==========================
``wbu_slice``          SIGNOFF PASS  29      +42.9 ps  +10.5 ps  61.93 mW   -
``wbu_slice_eco``      SIGNOFF PASS  30      +21.4 ps  +10.5 ps  63.59 mW   -
``swamphen_wbu``       SIGNOFF OPEN  28      +32.4 ps  +10.1 ps  307.98 mW  ir ('tool:'), goals (DR-30)
``swamphen_wbu_eco``   SIGNOFF FAIL  28      +8.8 ps   +10.1 ps  316.16 mW  failed: record; open: ir
                                                                            ('tool:'), goals (DR-30)
=====================  ============  ======  ========  ========  =========  ==========================

Setup is at the configuration's period, 952 or 909 ps, with 28.6 ps of
setup uncertainty at both, and slack passed 42 of 42 items in every run.
The lock check passed at every level beside the project's checkout, and
the outline goal read 128,768 um2 for the top and 24,887 um2 for the
slice. The revisions' frozen checks passed 3 of 3, and their
touched-instance goals read 0.

The top's 1.10 GHz run failed on one figure of its record check::

    fail excepted_endpoints: 1164, recorded as 1156 (within 0.02)

The check holds a count of endpoints to the recorded one exactly, not
within 2%. The figure recorded was the release candidate's top, and the
fixed top has 8 more excepted endpoints, as its base run of R23 had
recorded (1,164). The partial run before the release run stopped the
check that would have renewed it, so this failure was made in preparing
the run and says nothing about the layout. Every other recorded figure of
that run lay within its bound, among them the kept power of 316.5 mW
against the 316.16 mW measured and the 47,314 timed endpoints against
47,372.

The open rows are the ones on the pending list. The drop reads 7.37% and
7.54% at the base and 7.57% and 7.75% at 909 ps, at the centres of slices 3
and 1 (559.908, 103.14 and 281.508, 103.14 um), where the sign-off puts
each slice's whole current from its own run, 61.93 and 63.59 mW. The
project's own drop check on the same layouts, which spreads each slice's
current over its supply pins, reads 2.01% and 1.24% at the base
(``make ir-top``) and 2.06% and 1.27% at 909 ps (``make ir-top-eco``)
against 2.5%, at slice 3's and slice 2's pins. ``make ir-top-eco`` now
reads the fixed top's own power table, which it had refused in R23. The
goals are the unaligned streams of DR-30, 906 stall cycles and 75 cycles
per 32 blocks.

The mutant draws left the survivors that R12, R16 and R20 judged: 1 and
107 in the top (96.7% and 95%), and 16, 92 and 108 in the slice (96.7% and
90%). Coverage was 99.7% of lines at both levels, and 99.3% of branches in
the slice and 99.5% in the top. The own checks passed, each with its bad
input failing as it should: flat timing in all four sessions (worst setup
crossing 42.4 ps into slice 0 at SS, worst hold 9.9 ps at FF), the clock
tree, utilization of the slice 52.50%, SLVT 5.04% in the slice and 609
cells (1.41%) in the top, 16 of 16 and 72 of 72 chains shifted in the
placed and routed netlists, and no control output unknown after reset.
The utilization check prints the top's 28.71% as missed, as it did the
release candidate's 29.55%. The top is not a partition, so the target does
not bind it.

Both ECO rounds touched 0 instances (0 of 52,269 in the slice, 0 of 53,854
in the top), and the equivalence check proved each round's netlist equal
to its level's routed netlist. The rounds' figures, at SS for setup and FF
for hold, are those of R22 for the slice and R23 for the top.

================================  ===================  ===================
Figure                            wbu_slice            swamphen_wbu
================================  ===================  ===================
WNS / TNS at 909 ps, before       +17.5 / 0 ps         +13.4 / 0 ps
WNS / TNS at 909 ps, after        +17.5 / 0 ps         +13.4 / 0 ps
WNS / TNS at 952 ps, after        +37.7 / 0 ps         +35.8 / 0 ps
Hold at FF, after                 +10.6 ps             +9.9 ps
Instances touched                 0 of 52,269          0 of 53,854
SLVT share after the round        2,507 of 49,681      609 of 43,072
                                  (5.0%)               (1.4%)
Equivalence with the routed       proved               proved
netlist
================================  ===================  ===================

Files against the build of the figures
--------------------------------------

The build of this run equals the project's build, on which R22 and R23
measured their figures. Compared by sha256 were both levels' synthesized
netlists, routed and ECO DEF, netlists and parasitics, and the routed and
ECO abstracts and Liberty views at three corners (30 files, all equal).
Each level's routed and ECO GDS hold the same cells and shapes as the
project's build (KLayout's layout diff). The sign-off figures of the slice
equal those of R22, and those of the top's base equal those of R23.

``make handoff`` wrote both revisions. Between build/handoff/base and
build/handoff/eco, the DEF, netlist, parasitics, abstract, Liberty and the
two modes' constraints are equal byte for byte at both levels. The GDS of
each level holds the same cells and shapes and differs only in the dates
of its headers, and the databases differ in bytes. The ECO set also holds
``mclk_eco.sdc``.

Top's 1.10 GHz revision recorded
--------------------------------

A whole run of the top's 1.10 GHz configuration with ``--record`` was then
started in the release clone, on the release run's build and against its
slice runs, with an output folder of its own. The machine was shut down
while it ran, after it had passed every check up to the gate-level
simulation, and the run and the release run's build were lost with it. It
wrote no figures.

The count that had failed was then set in runs/signoff.csv to the 1,164
excepted endpoints that this release run measured on the fixed top's ECO
layout, which is also the count that the base top's own recorded run holds
(commit 42fae60). No run of the sign-off wrote that line. The next release
run compares it exactly, so a different count there fails again.

Release 1.0
-----------

Release 1.0 is not tagged from this run, because one of its four whole
runs ended in SIGNOFF FAIL. The layouts, the hand-off and every other
verdict are those that a release would carry. The next release run starts
from commit 42fae60.

Not run
-------

The constrained and exceptions checks of the partial run before the
release run were stopped, so their figures were not renewed then. The
recording run after it did not end (see above). The
'tool:' rows were read again by this run's version of the sign-off
(1.6d), the only one installed, and gave the figures of R22 and R23.
