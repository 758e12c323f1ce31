======================
R26 Release run of 1.0
======================

This run is the release run of release 1.0. It took commit 02c3790 through
``make signoff`` from a fresh clone. That commit changes no input of the
build since commit 42fae60, whose runs/signoff.csv records the 1,164
excepted endpoints of the fixed top's 1.10 GHz layout (R24). All four
whole sign-off runs ended, with the slice at SIGNOFF PASS and the top at
SIGNOFF OPEN on the pending rows only, at both revisions. Release 1.0 is
tagged v1.0 on commit 02c3790.

Release run
-----------

Commit 02c3790 was cloned into /work/release, beside the project's
checkout so that the lock check compares the locked limits. Its build
folder was linked to an empty one, and ``make signoff`` was started at
17:27:57 with the environment that CI gets (``env -i`` with PATH, an empty
HOME, PYTHON_EXE, PDK_ROOT and FLOW_HOME only). The flow ran with its
default of four threads and each sign-off with four jobs.

All 40 steps passed. The run ended at 20:21:17, after 10,400 s
(2 h 53 min). The steps and their times are listed below.

=============================================  ============  ====================
Step                                           Result        Time
=============================================  ============  ====================
synthesis of both levels, RTL testbench        passed        23 s
slice through placement and equivalence        passed        36 s
slice routed to GDS, with its views            passed        227 s
slice ECO stage, its proof and the proof's     passed        83 s
test on a changed gate
slice sign-off, base                           SIGNOFF PASS  4,932 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  5,089 s (beside the
                                                             base)
top through routing, its bump check and its    passed        268 s (beside the
bad-input test, ECO stage, proof and the                     slice's sign-offs)
hand-off
top sign-off, base                             SIGNOFF OPEN  4,909 s
top sign-off, 1.10 GHz revision                SIGNOFF OPEN  4,749 s (beside the
                                                             base)
own checks and their bad-input tests           passed        86 s (beside the
                                                             top's sign-offs)
top drop with the slices' power, both          passed        38 s
revisions, and its bad-input test
=============================================  ============  ====================

The slices' sign-offs took 4,932 and 5,089 s, as in R24 (5,345 and
5,543 s), and not the 9,661 to 10,151 s of R25. Their constraint audit,
one process of one thread for each mode, ran from about 17:43 to 19:00.
Why it took longer in R25 was not found.

Verdicts
--------

The four whole runs ended as below. Each top run's levels check read the
slice's run of the same revision in this build and passed.

=====================  ============  ======  ========  ========  =========  ==========================
Configuration          Verdict       Passed  Setup     Hold      Power      Open
=====================  ============  ======  ========  ========  =========  ==========================
``wbu_slice``          SIGNOFF PASS  29      +42.9 ps  +10.5 ps  61.93 mW   -
``wbu_slice_eco``      SIGNOFF PASS  30      +21.4 ps  +10.5 ps  63.59 mW   -
``swamphen_wbu``       SIGNOFF OPEN  28      +32.4 ps  +10.1 ps  307.98 mW  ir ('tool:'), goals (DR-30)
``swamphen_wbu_eco``   SIGNOFF OPEN  29      +8.8 ps   +10.1 ps  316.16 mW  ir ('tool:'), goals (DR-30)
=====================  ============  ======  ========  ========  =========  ==========================

The last lines of the four runs::

    SIGNOFF PASS wbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wbu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN swamphen_wbu (not signed off): 28 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN swamphen_wbu_eco (not signed off): 29 passed; open: ir, goals; not applicable: antenna, rebuilt, faults

Setup is at the configuration's period, 952 or 909 ps, with 28.6 ps of
setup uncertainty at both, and slack passed 42 of 42 items in every run.
The lock check passed in every run beside the project's checkout. The
record checks passed 22 of 22 (base) and 23 of 23 (1.10 GHz revision)
items at both levels, the top's 1,164 excepted endpoints among them. The
revisions' frozen checks passed 3 of 3, and their touched-instance goals
read 0. The top runs passed 4 of 6 (base) and 5 of 7 (revision) goals.

The open rows are the ones on the pending list, with the figures of R24.
The sign-off's version is 1.6d, the only one installed, so the 'tool:'
rows were tried again and gave::

    fail drop/VDD: 7.3716 % (at most 2.5), 51.6 mV at u_slice3 (559.908, 103.14)
    fail drop/VSS: 7.5441 % (at most 2.5), 52.8 mV at u_slice1 (281.508, 103.14)
    1.10 GHz revision: 7.5697 % and 7.7467 %, 54.2 mV at u_slice1 for VSS

The project's own drop check on the same layouts, which spreads each
slice's current over its supply pins, reads 2.01% and 1.24% at the base
(``make ir-top``) and 2.06% and 1.27% at 909 ps (``make ir-top-eco``)
against 2.5%. Its bad-input test failed as it should on a cut grid, on
feed points off the die and on 624 mW slices. The goals are the unaligned
streams of DR-30, 906 stall cycles and 75 cycles per 32 blocks.

The mutant draws left the survivors that R12, R16 and R20 judged: 1 and
107 in the top (96.7% and 95%), and 16, 92 and 108 in the slice (96.7% and
90%). Coverage was 99.7% of lines at both levels, and 99.3% of branches in
the slice and 99.5% in the top. The own checks passed, and each bad input
failed as it should. Their figures are those of R24: utilization of the
slice 52.50%, SLVT 5.04% in the slice and 609 cells (1.41%) in the top,
and 16 of 16 and 72 of 72 chains shifted in the placed and routed
netlists. The utilization check prints the top's 28.71% as missed. The top
is not a partition, so the target does not bind it.

ECO rounds
----------

Both ECO rounds touched 0 instances (0 of 52,269 in the slice, 0 of 53,854
in the top; the top's round cut 0 delay cells). The equivalence check
proved each round's netlist equal to its level's routed netlist, register
by register, and failed as it should on the netlist with one changed gate.
The figures are those of the stages' reports, at SS for setup and FF for
hold.

================================  ===================  ===================
Figure                            wbu_slice            swamphen_wbu
================================  ===================  ===================
WNS / TNS at 909 ps, after        +17.5 / 0 ps         +13.4 / 0 ps
WNS / TNS at 952 ps, after        +37.7 / 0 ps         +35.8 / 0 ps
Hold at FF, after                 +10.6 ps             +9.9 ps
Instances touched                 0 of 52,269          0 of 53,854
SLVT share after the round        2,507 of 49,681      609 of 43,072
                                  (5.0%)               (1.4%)
Equivalence with the routed       proved               proved
netlist
================================  ===================  ===================

Files against the project's build
---------------------------------

The README's figures before this run came from R24, whose build was lost
with the machine. The project's checkout was therefore built again at the
same commit, through ``make route-slice slice-eco route-top top-eco
handoff`` with the same environment, and its files were compared with the
release run's:

- 30 files equal by sha256: both levels' synthesized netlists, the routed
  and ECO DEF, netlists and parasitics, and the routed and ECO abstracts
  and Liberty views at three corners. The comparison was seen to fail on
  a DEF with one added line.
- The four GDS files (each level, routed and ECO) hold the same cells and
  shapes in both builds (KLayout's layout diff, which reported a
  difference when given the slice against the top).
- The five pictures in doc/images, rendered again from the project's build
  by ``make doc-pictures``, equal the committed ones pixel for pixel. Only
  their metadata differ, so they were not committed again.

The sign-off figures of all four runs equal R24's, from setup, hold and
power down to the cell, endpoint and wire counts that the record check
holds.

``make handoff`` wrote both revisions. Between build/handoff/base and
build/handoff/eco, the DEF, netlist, parasitics, abstract, Liberty and the
two modes' constraints are equal byte for byte at both levels. The GDS and
the databases differ in bytes. The ECO set also holds ``mclk_eco.sdc``.

Not run
-------

The 'tool:' rows have no other version of the sign-off to try. The
slowness of R25's constraint audit was not reproduced and its cause is not
known.
