=======================================================
R21 Sign-off from a clean checkout and the ECO revision
=======================================================

This run took ``make signoff`` end to end from a clean checkout, and gave
the 1.10 GHz revision of each level a sign-off configuration of its own and
a whole run. The layouts are those of R19. The flow ran with its default of
four threads, and each sign-off with four jobs.

Clean checkout
--------------

Commit 786c148 was cloned into a new folder, its build folder was linked to
an empty one, and ``make signoff`` was started there with the environment
that CI gets (``env -i`` with PATH, an empty HOME, PYTHON_EXE, PDK_ROOT and
FLOW_HOME only). In that commit the top's layout runs beside the slice's
sign-off, and the own checks beside the top's sign-off. The steps and their
times are listed below. All 33 steps passed, in 12,587 s (3.5 hours).

=========================================  ==========  ==================
Step                                       Result      Time
=========================================  ==========  ==================
synthesis of both levels, RTL testbench    passed      25 s
slice through placement and equivalence    passed      57 s
slice routed to GDS, with its views        passed      300 s
slice sign-off, whole                      SIGNOFF     6,894 s
                                           PASS
top through routing, ECO and hand-off      passed      286 s (beside the
                                                       slice's sign-off)
top sign-off, whole                        SIGNOFF     5,284 s
                                           OPEN
own checks and their bad-input tests       passed      71 s (beside the
                                                       top's sign-off)
top drop with the slices' power            passed      27 s
=========================================  ==========  ==================

The clean build wrote the same files as the build of R19, byte for byte:
both levels' routed DEF, parasitics and netlists, the slice's routed
abstract and Liberty views, and the top's ECO DEF (sha256 compared). The
slice's run is the one of R19 to its last figure (setup +42.9 ps, hold
+10.5 ps, 61.93 mW, drop 0.442% and 0.343%), and its record check passed
22 of 22 figures against runs/signoff.csv. Its lock check had nothing to
compare in the clone, which has no locked copy of the limits beside it, and
so reads N/A. The lock check passes in the project's own checkout (the
whole runs of the ECO revision below).

The top's whole run ended in SIGNOFF OPEN: 27 checks passed, and the only
open ones are the drop under its 'tool:' row (7.37% and 7.54%) and the two
goals of unaligned streams (906 stall cycles, 75 cycles per 32 blocks),
each matched by its row in signoff/pending. Its levels check read the
slice's run on this build as PASS, and its record check passed against the
figures of R19 (setup +48.0 ps, hold +4.3 ps, 308.3 mW). The mutant draws
left the survivors that R12, R16 and R20 describe: 1 and 107 in the top
(96.7% and 95%), and 16, 92 and 108 in the slice (96.7% and 90%). The own
drop check read 2.01% and 1.24% against 2.5%, and failed each of its bad
inputs as it should.

The own checks gave the figures of R19: utilization of the slice 52.50%,
SLVT 5.04% in the slice and one cell in the top, 16 of 16 and 72 of 72
chains shifted in the placed and routed netlists, and no control output
unknown after reset. Flat timing passed in all four sessions (worst hold
crossing into a slice 21.7 ps at FF in shift mode). The utilization check
prints the top's 29.55% against 52% as missed, as in R13. The top is not a
partition, so the target does not bind it (specification, section 17.2).

The 1.10 GHz revision
---------------------

The base configurations of both levels were split into a shared part and
the revision's own part, and each level got a second configuration for its
ECO revision (``signoff/wbu_slice_eco.toml``, ``signoff/swamphen_wbu_eco.toml``,
commit 22af99a). They include the same locked limits and add a tighter
mclk period of 0.909 ns, a frozen table, and a goal of at most 4% of
instances touched. The top's revision reads the ECO stage's layout
(``eco.def``, ``eco.gds``), and names the slice's revision run as the one
that the levels check reads.

The locked limits fix mclk's setup uncertainty at 28.6 ps, which is 3% of
952 ps. The revision's constraints add ``constraints/mclk_eco.sdc``, which
keeps that figure at 909 ps, 1.3 ps more than 3% of the period. The sdc
check then passed every item at 909 ps (20 in the slice, 21 in the top).

On R19 the ECO stage touched no instance::

    eco: 0 of 56424 instances touched (0.00%): 0 changed or new, 0 removed

    before  worst slack max 22.5   tns max 0.0   worst slack min 4.6
    after   worst slack max 22.5   tns max 0.0   worst slack min 4.6

so its DEF equals the routed top's byte for byte. The frozen check refuses
such a start::

    ERROR frozen       0 of 1 items passed, 18 s
            error run: frozen.start is the final layout itself

The frozen table of each revision therefore starts from the base's routed
netlist (``final.v``) and keeps ports, logic and the clock tree. Both
passed 3 of 3 items. Pins and outline are not compared from a netlist;
the ECO stage does not run the scripts that place them.

Three runs of the slice's revision were needed:

- The first failed power, because the workload ran mclk at 952 ps against
  a mode signed off at 909 ps, and the drop check could not run without
  power. The revision's workload now passes ``+period_ns=0.909`` ahead of
  the sign-off's own (commit 772e66c).
- The second passed 28 checks and failed only the goal, whose formula named
  ``cells_moved``, a figure that a netlist start does not give. The goal
  now counts added, removed and resized cells (commit dd12eb2); a partial
  run of frozen, placement and goals then read 0 and passed.
- The third passed 29 checks and failed the record check, because the
  first had written the revision's figures to runs/signoff.csv before the
  goal's figure existed::

      FAIL  record       21 of 22 items passed, 0 s
              fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_touched_share

  The partial run above was then repeated with ``--record`` and wrote that
  figure (0). The whole run was not repeated after it.

The top's revision ran whole once, with ``--record``, beside the slice's
third run. It passed 27 checks, is open on the drop and the two goals of
unaligned streams under their rows, and failed the levels check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail wbu_slice: build/signoff/wbu_slice_eco/report.json says FAIL

It ended after 88 minutes, 18 minutes before the slice's third run, which
failed its record check as well. The top's revision has therefore not had a
whole run that ended after the slice's revision passed, and the levels
check was not run on its own afterwards.

The own drop check of the revision (``make ir-top-eco``, commit 25d24eb)
reads the ECO's power and the slice's revision run (63.6 mW a slice) and
gives 2.06% on VDD and 1.27% on VSS against 2.5%. The sign-off's drop
check, with each slice's current at one node, reads 7.57% and 7.75%.

The two revisions' figures are listed below.

==============================  ====================  ====================
Figure                          Base, 952 ps          ECO, 909 ps
==============================  ====================  ====================
slice, verdict                  SIGNOFF PASS          29 passed, record
                                                      failed (see above)
slice setup, hold               +42.9 ps, +10.5 ps    +21.4 ps, +10.5 ps
slice power, drop               61.93 mW, 0.44% and   63.59 mW, 0.46% and
                                0.34%                 0.36%
top, verdict                    SIGNOFF OPEN          27 passed, open ir and
                                                      goals, levels failed
top setup, hold                 +48.0 ps, +4.3 ps     +24.3 ps, +4.3 ps
top power                       308.3 mW              316.5 mW
top drop, sign-off              7.37% and 7.54%       7.57% and 7.75%
top drop, own check             2.01% and 1.24%       2.06% and 1.27%
instances touched by the ECO    -                     0 (frozen 3 of 3)
sdc, slice and top              20 of 20, 21 of 21    20 of 20, 21 of 21
==============================  ====================  ====================

The setup figures at 909 ps include the base's 28.6 ps of uncertainty, so
they read 1.3 ps under the slack check at 3% of 909 ps in R19 (slice +22.7
ps, top's ECO database +25.6 ps).

Top drop, tried again
---------------------

The drop check of the top was run again on version 1.6d (``--only
levels,power,ir``), and read what R19 read::

    fail drop/VDD: 7.3716 % (at most 2.5), 51.6 mV at u_slice3 (559.908, 103.14)
    fail drop/VSS: 7.5441 % (at most 2.5), 52.8 mV at u_slice1 (281.508, 103.14)

The row stays under its 'tool:' reason, and ``make ir-top`` stands in.

Hand-off
--------

``make handoff`` now writes both revisions, each level with its routed
database (ODB and DEF), GDS, abstract, Liberty at each corner, netlist,
parasitics and constraints (commit 5c798ff). The top's ECO views are
written from the ECO's database, one corner a session. On R19 they equal
the base's views byte for byte.

CI
--

A clone of commit 25d24eb ran ``.ci/run`` with an empty HOME and the
environment above: 9 of 9 steps passed in 517 s.

Not run
-------

The commits after 786c148 (the revisions' configurations, the new hand-off
and this record) were not taken through ``make signoff`` from a clean
checkout. The revisions' runs above were made in the project's checkout on
the build of R19, which the clean build equals file for file. Neither
revision has a whole run that ended in PASS or OPEN: the slice's needs a
run after its recorded figure, and the top's a run after that one.
