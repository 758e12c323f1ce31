===============================
R25 Release run of 1.0, stopped
===============================

This was the second release run of release 1.0. It took commit 42fae60,
whose runs/signoff.csv records the 1,164 excepted endpoints of the fixed
top's 1.10 GHz layout (R24), through ``make signoff``. It ran from a fresh
clone in /work/release, beside the project's checkout. Its build folder was
linked to an empty one, and it had the environment that CI gets. It started
at 11:23 and was stopped at 16:15, before the two top sign-offs had ended.
It therefore gives no verdict for the top, and release 1.0 is not tagged
from it.

Steps that ended
----------------

Every step listed below passed. Times are the step's own.

=============================================  ============  ==========
Step                                           Result        Time
=============================================  ============  ==========
synthesis of both levels, RTL testbench        passed        34 s
slice through placement and equivalence        passed        72 s
slice routed to GDS, with its views            passed        395 s
slice ECO stage, its proof and the proof's     passed        164 s
test on a changed gate
slice sign-off, base                           SIGNOFF PASS  10,151 s
slice sign-off, 1.10 GHz revision              SIGNOFF PASS  9,661 s
top through routing, its bump check, ECO       passed        500 s
stage, proof and hand-off
own checks and their bad-input tests           passed        233 s
=============================================  ============  ==========

The slice's two runs gave the figures of R24:

=====================  ============  ======  ========  ========  ========
Configuration          Verdict       Passed  Setup     Hold      Power
=====================  ============  ======  ========  ========  ========
``wbu_slice``          SIGNOFF PASS  29      +42.9 ps  +10.5 ps  61.93 mW
``wbu_slice_eco``      SIGNOFF PASS  30      +21.4 ps  +10.5 ps  63.59 mW
=====================  ============  ======  ========  ========  ========

Both record checks passed: 22 of 22 and 23 of 23 items. The two ECO
stages touched no instance, and the equivalence check proved each round's
netlist equal to its level's routed netlist.

The slices' sign-offs took nearly twice as long as in R24 (5,345 and
5,543 s). Their constraint audit took 10,127 s of that. Why it was slower
was not found.

Top sign-offs, stopped
----------------------

``swamphen_wbu`` and ``swamphen_wbu_eco`` had each passed every check up
to the gate-level simulation when they were stopped. That includes slack
at 42 of 42 items, power, lvs, equiv and routing. Only their static drop
had ended otherwise: OPEN, as in R24, on the pending 'tool:' rows. The
sign-off, version 1.6d, again put each slice's whole current at one node:

    fail drop/VDD: 7.3716 % (at most 2.5), 51.6 mV at u_slice3 (559.908, 103.14)
    fail drop/VSS: 7.5441 % (at most 2.5), 52.8 mV at u_slice1 (281.508, 103.14)
    (1.10 GHz: 7.5697 % and 7.7467 %)

Their constraint audits (clocks, sdc, constrained and exceptions), drc,
mutants, levels, goals and record had not ended. The record check of the
1.10 GHz top, which failed in R24, was therefore not read. The top's drop
with the slices' power (``make ir-top`` and ``make ir-top-eco``) comes
after the top's sign-offs in ``make signoff``, so it did not run.

Not run
-------

The files of this build were not compared with any other build, because
R24's build was lost when the machine was shut down. The next release run
should start at the beginning of a session, from commit 42fae60 or a later
one that changes no input of the build.
