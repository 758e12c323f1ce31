====================================
R09 Slice supply straps and sign-off
====================================

The routed slice of R06 was taken through the sign-off command whole for
the first time on its current database, and its drop check decided three
changes to the slice's grid. The netlist is the same in every run here
(711114202bbc, unchanged by commit f4a4be9, which moved the package
imports to file scope so that every reader of the sign-off takes them).

The table below gives the runs in order. Timing is the flow's own report
after extraction at the slow corner; hold is at the fast corner.

===  ========  ================================================  ==============================
Run  Commit    Result                                            Change that followed
===  ========  ================================================  ==============================
a    8a06835   M5 straps set just inside the logic column's      one more M5 pair over the
               edges. 909 ps +5.0 ps, 952 ps +17.1 ps, hold      centre of the mask SRAM
               +8.8 ps, 0 violations. Sign-off: every check
               but ir and record passed (drc, lvs, slack,
               gatesim, rtl, equiv, mutants, coverage); ir
               0.59% on VDD and 0.55% on VSS against 0.5%,
               at the mask SRAM's centre
b    eb55361   909 ps +6.2 ps, 952 ps +16.0 ps, hold +5.7 ps,    an M3 strap beside the SRAM's
               0 violations. VDD 0.38%, VSS 0.512% at the        clock leaf
               mask SRAM's clock leaf buffer
c    2018f13   909 ps +5.3 ps, 952 ps +29.4 ps, hold +10.0 ps,   -
               0 violations, overflow 0. Sign-off: ir 0.42%
               (VDD) and 0.35% (VSS)
===  ========  ================================================  ==============================

The drop analysis feeds a macro at its centre. The mask SRAM
(``fakeregfile_128x64``) is 8.36 um wide, narrower than the 10.8 um strap
pitch, and its nearest strap ran 1.7 um from that centre over one M4 rail::

    fail drop/VDD: 0.59071 % (at most 0.5), 4.13 mV at u_write_queue.u_mask.u_macro (120.128, 144.768)

A pair over the centre spreads the current over all of the macro's M4
rails. The next worst point was the SRAM's clock leaf buffer, standing
against the halo 3 um of M1 and M2 rail from the column's last pair::

    fail drop/VSS: 0.51171 % (at most 0.5), 3.58 mV at u_write_queue.u_mask.u_macro_clock_leaf (114.264, 159.84)

A pair of M5 straps at the halo was tried first. Its via stacks stood
beside the SRAM's M4 pins, and detailed routing still had 229 violations
after 14 minutes (against 0 in under 3 minutes otherwise), so that run was
stopped. A single M3 strap there, which needs only one via to each rail,
ties the rails together instead.

The whole sign-off run of run c (folder build/signoff/wbu_slice, started
with --record) gave these lines for the checks that had ended when this
record was written::

    PASS  lock, size, placement, structure, design, grid, lvs, equiv
    PASS  parasitics, electrical, corners, crossings, routing, macros
    PASS  slack        42 of 42 items passed, 921 s
    PASS  bench        12 of 12 items passed, 1914 s
    PASS  rtl          7 of 7 items passed, 1970 s
    PASS  coverage     3 of 3 items passed, 2029 s
    PASS  power        3 of 3 items passed, 2703 s
    PASS  ir           2 of 2 items passed, 3106 s
    PASS  drc          3 of 3 items passed, 3549 s
    PASS  gatesim      18 of 18 items passed, 3590 s
    PASS  mutants      2 of 2 items passed, 3859 s
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)

Its clocks, sdc, constrained and exceptions checks, and with them the
verdict and the record, had not ended after two hours: the sign-off's
constraint audit times each of the slice's 1,946 ports in turn, before and
after the project's SDC, at about 13 ports a minute in each mode. The same
three constraint checks pass in the early run on the placed slice, which CI
runs (R14).

The sign-off's record check fails until a run has written
runs/signoff.csv, which the whole run on run c does. The sign-off of run a
also reported five mutants surviving at the slice (28 of 30 and 17 of 20
caught), answered in R12.
