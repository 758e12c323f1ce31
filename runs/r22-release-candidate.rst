=============================================
R22 Release candidate run and the ECO stages
=============================================

This run gave the slice an ECO stage of its own, took the release
candidate through ``make signoff`` from a fresh clone, and ran the slice's
base sign-off again in the project's checkout with the locked limits that
now hold the outline.

ECO stage at both levels
------------------------

Each level's 1.10 GHz database is now what its ECO stage writes from the
routed database (``make slice-eco``, ``make top-eco``, one script for both
levels, commit 0196c36). The stage reads the routed database and its
parasitics, times the level at 952 and 909 ps, repairs setup and then hold
only where an end misses at 909 ps, legalizes with every cell that it keeps
locked, routes again only the nets of changed cells, fills and extracts.
The top's round times the slices by the views of the slice's round, and
the revision sign-offs and the hand-off read each round's files.

A cell counts as touched when it is new, has another master or has moved,
and a removed cell counts too. Fill cells are left out. Each round's
netlist is proved equal to its level's routed netlist by the equivalence
check (``make equiv-eco``), besides the sign-off's frozen check, and the
proof was seen to fail on a copy with one AND2 turned into an OR2
(``make equiv-eco-bad``). The table gives the one round at each level in
this run, at SS for setup and FF for hold.

================================  ===================  ===================
Figure                            wbu_slice            swamphen_wbu
================================  ===================  ===================
WNS / TNS at 909 ps, before       +17.5 / 0 ps         +22.5 / 0 ps
WNS / TNS at 909 ps, after        +17.5 / 0 ps         +22.5 / 0 ps
WNS / TNS at 952 ps, after        +37.7 / 0 ps         +44.9 / 0 ps
Hold at FF, after                 +10.6 ps             +4.6 ps
Instances touched                 0 of 52,269          0 of 56,424
                                  (allowance 2,090)    (allowance 2,256)
SLVT share after the round        2,507 of 49,681      1 of 45,642
                                  (5.0%)               (0.0%)
Equivalence with the routed       proved (exit 0)      proved (exit 0)
netlist
================================  ===================  ===================

Neither round touched an instance, so each round's DEF and netlist are the
routed level's files byte for byte, and with them the floorplan, macros,
pins and clock tree. The frozen check compares netlists only (ports, logic
and clock tree, 3 of 3 at each level). The stage holds the rest by what it
runs: it starts from the routed database, runs no floorplan, pin, macro or
clock tree command, and locks every cell that it does not change.

Release candidate run
---------------------

Commit 0196c36 was cloned into /work/release, beside the project's
checkout so that the lock check compares the locked limits, its build
folder was linked to an empty one, and ``make signoff`` was started with
the environment that CI gets (``env -i`` with PATH, an empty HOME,
PYTHON_EXE, PDK_ROOT and FLOW_HOME only). It rebuilt both levels to GDS,
both ECO stages and the hand-off, ran the sign-off command on all four
configurations and the own checks with their bad-input tests. The flow ran
with its default of four threads, and each sign-off with four jobs.

All 40 steps passed, in 12,068 s (3 h 21 min). The steps and their
times are listed below.

=============================================  ============  ====================
Step                                           Result        Time
=============================================  ============  ====================
synthesis of both levels, RTL testbench        passed        19 s
slice through placement and equivalence        passed        40 s
slice routed to GDS, with its views            passed        226 s
slice ECO stage, its proof and the proof's     passed        127 s
test on a changed gate
slice sign-off, base                           SIGNOFF PASS  5,743 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  5,289 s (beside the
                                                             base)
top through routing, ECO stage, its proof      passed        369 s (beside the
and the hand-off                                             slice's sign-offs)
top sign-off, base                             SIGNOFF OPEN  5,818 s
top sign-off, 1.10 GHz revision                SIGNOFF OPEN  5,865 s (beside the
                                                             base)
own checks and their bad-input tests           passed        104 s (beside the
                                                             top's sign-offs)
top drop with the slices' power, both          passed        48 s
revisions, and its bad-input test
=============================================  ============  ====================

Verdicts
--------

The four whole runs ended as below. Each top run's levels check read the
slice's run of the same revision in this build and passed.

=====================  ============  ======  ========  ========  ========  ==========================
Configuration          Verdict       Passed  Setup     Hold      Power     Open
=====================  ============  ======  ========  ========  ========  ==========================
``wbu_slice``          SIGNOFF PASS  29      +42.9 ps  +10.5 ps  61.93 mW  -
``wbu_slice_eco``      SIGNOFF PASS  30      +21.4 ps  +10.5 ps  63.59 mW  -
``swamphen_wbu``       SIGNOFF OPEN  28      +48.0 ps  +4.3 ps   308.3 mW  ir ('tool:'), goals (DR-30)
``swamphen_wbu_eco``   SIGNOFF OPEN  29      +24.3 ps  +4.3 ps   316.5 mW  ir ('tool:'), goals (DR-30)
=====================  ============  ======  ========  ========  ========  ==========================

Setup is at the configuration's period, 952 or 909 ps, with 28.6 ps of
setup uncertainty at both. Slack passed 42 of 42 items in every run, and
the record check passed against runs/signoff.csv in every run (22 or 23
figures). The lock check passed at every level: beside the project's
checkout it compared both locked limit files, and the outline goal read
128,768 um2 for the top and 24,887 um2 for the slice. The revisions'
frozen checks passed 3 of 3 and their touched-instance goals read 0.

The open rows are the ones on the pending list. The drop reads 7.37% and
7.54% at the base and 7.57% and 7.75% at 909 ps, at the centres of slices 3
and 1 (559.908, 103.14 and 281.508, 103.14 um), where the sign-off puts
each slice's whole current from its own run, 61.93 and 63.59 mW. That is
the model that the reproduction in R10 showed, and version 1.6d reads the
figures of R19 and R21 to the last digit. The own drop check on the same
layouts, which spreads each slice's current over its supply pins, reads
2.01% and 1.24% at the base (``make ir-top``) and 2.06% and 1.27% at
909 ps (``make ir-top-eco``) against 2.5%, at slice 3's and slice 2's pins.
The goals are the unaligned streams of DR-30: 906 stall cycles and 75
cycles per 32 blocks.

The mutant draws left the survivors that R12, R16 and R20 judged: 1 and
107 in the top (96.7% and 95%), and 16, 92 and 108 in the slice (96.7% and
90%). Coverage was 99.7% of lines and 99.3% of branches at both levels. The
own checks gave the figures of R21: utilization of the slice 52.50%, SLVT
5.04% in the slice and one cell in the top, 16 of 16 and 72 of 72 chains
shifted in the placed and routed netlists, no control output unknown after
reset, flat timing in all four sessions (worst hold crossing into a slice
16.0 ps at FF), and each failed its bad input as it should.

Files against the build of the figures
--------------------------------------

The build of this run equals the build of R19, on which the project's
checkout measured the figures of R21, byte for byte. Compared by sha256
were the slice's routed and ECO DEF, netlist and parasitics, its routed and
ECO abstract and Liberty views at three corners and its synthesized
netlist (15 files against the project's build), and the top's routed DEF,
netlist, parasitics, abstract and Liberty views, ECO DEF, netlist and
parasitics and synthesized netlist against the clean build of R21 (13
files, the top's ECO views being new since). The sign-off figures of every
configuration equal those of R21.

``make handoff`` wrote both revisions. Between build/handoff/base and
build/handoff/eco, the DEF, netlist, parasitics, abstract, Liberty and the
two modes' constraints are equal byte for byte at both levels. The GDS of
each level holds the same cells and shapes (compared with KLayout's
layout diff) and differs only in the dates of its headers, and the
databases differ in bytes while their DEF is equal. The ECO set also holds
``mclk_eco.sdc``.

Slice in the project's checkout
-------------------------------

The slice's base configuration was also run whole in the project's
checkout, with the locked limits beside it and ``--record``, on the build
of R19. It ended in SIGNOFF PASS with 28 checks passed, setup +42.9 ps,
hold +10.5 ps, 61.93 mW and a drop of 0.44% and 0.34%, and wrote its 20
figures to runs/signoff.csv. The lock check passed 2 of 2 files, and the
outline goal read 24,887 um2 against 24,870 to 24,900.

Not run
-------

The commits after 0196c36 were not part of this run. They add the
directed runs and the RTL fixes of the review of the detached-line change
and the top's new clock tree rule (R23). So the design at the head of the
repository has not been through ``make signoff`` from a clean checkout, and
the release run of release 1.0 is still to come. The 'tool:' row was read
again by this run's version of the sign-off (1.6d), the only one installed.
