================================
R08 Continuous integration trial
================================

``.ci/run`` was run on a fresh clone of commit bc682b2 with an empty HOME
and ``CI=true``, beside a copy of the locked limits, while other work
shared the machine. It took 31 minutes. The table below gives each step.

=======================  ======  ==========================================
Step                     Result  Note
=======================  ======  ==========================================
check-tools              passed  the four tools, signoff, Verilator, OpenROAD
signoff-design-slice     passed  lock, design, bench; mutants 93.3% and 85%
                                 (488 s)
signoff-design-top       passed  mutants passed (650 s); goals open on the
                                 unaligned figures, as listed
place-slice              passed  synthesis through legal placement with scan
equiv-slice              passed  RTL to synthesized netlist, then to the
                                 placed netlist, both proved
early                    failed  top: 64 scan inputs had no input delay in
                                 ``func`` mode
flow-checks              passed  15 of 15, and the planted bad layout fails
=======================  ======  ==========================================

The early run at the top failed because the functional-mode constraints
had dropped the scan ports' delays when their paths were cut, and the
sign-off wants a delay on every input. The delays are back, with the paths
still cut in ``func`` mode (constraints of the top, commit after bc682b2).
The mutant checks take most of the time, which is over the 20 minutes
aimed at.
