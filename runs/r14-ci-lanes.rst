===================================
R14 Continuous integration in lanes
===================================

The CI steps now run in four lanes side by side (the slice's and the top's
partial sign-offs, the slice's flow with its checks, and the top's early
run), each sign-off call writes to its own folder, and coverage joins the
partial sign-offs (commit b08c71b). ``.ci/run`` was run twice on fresh
clones with an empty HOME, without a copy of the locked limits beside them,
so the lock check had nothing to compare.

The table below gives the steps of the second trial (commit 730b544, the
default thread counts, two sign-off runs of another level sharing the
machine). The first trial (commit 212e599, two threads a lane on a busier
machine) also passed every step, in 1,681 s.

======================  ======  ========  ===================================
Step                    Result  Time      Note
======================  ======  ========  ===================================
check-tools             passed  2 s       the four tools, signoff, Verilator,
                                          OpenROAD
utilization-bad         passed  1 s       refuses a floorplan without rows
signoff-design-slice    passed  518 s     coverage 167 s, mutants 514 s
signoff-design-top      passed  850 s     mutants 845 s; goals open on the
                                          unaligned figures, as listed
place-slice             passed  78 s      synthesis through legal placement
equiv-slice             passed  83 s      RTL, synthesized and placed
                                          netlists proved equal
early-slice             passed  519 s     sdc, constrained, exceptions
flow-checks             passed  54 s      floorplan check 15 of 15, and the
                                          planted bad layout fails
early-top               passed  483 s     sdc 21 of 21, constrained 12 of
                                          12, exceptions 2 of 2
======================  ======  ========  ===================================

The whole of CI took 856 s, within the 20 minutes aimed at. The top's
mutant check is the longest lane.
