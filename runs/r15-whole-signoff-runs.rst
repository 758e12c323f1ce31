=========================
R15 Whole sign-off runs
=========================

The sign-off command was run whole on the slice of run R09 (layout of
commit 2018f13, judged at commit b9e7787), with ``--record`` and five
cores, and beside it on the top of run R10 (commit 8f142fa) with eight.
The slice's run ended in 218 minutes with the slice's first verdict::

    PASS  exceptions   3 of 3 items passed, 13025 s
    PASS  constrained  19 of 19 items passed, 13026 s
    PASS  clocks       10 of 10 items passed, 13026 s
    PASS  sdc          20 of 20 items passed, 13030 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wbu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check had passed within 82 minutes (slack 42 of 42, drc,
lvs, ir, power, gatesim 18 of 18, rtl, equiv, mutants, coverage and the
rest). The constraint audit behind clocks, sdc, constrained and exceptions
took the remaining two and a half hours. It times each of the slice's
1,946 ports in two passes in each mode, and its rate ranged from 9 to
about 80 ports a minute, depending on the port's fan-out. The figures of
the run are in runs/signoff.csv, among them setup +33.2 ps at 952 ps, hold
+9.9 ps, 8,562 um2 of cells and 62.2 mW.

This run's mutant draw left four survivors, 16, 30, 92 and 110. Numbers
16, 92 and 110 are among those that R12 showed to change no output.
Number 30 holds ``ingress_idle`` low in the slice's idle term, the same
term of ``slice_idle`` as the top's survivor 108 (R16), which showed only
as flush timing that the specification leaves free. Number 30 was not
analysed on its own.

The top's whole run was stopped after 44 minutes. All 19 checks that had
ended by then passed (size, structure, design, crossings, rtl, placement,
equiv, parasitics, electrical, slack, corners, bench, grid, coverage,
power, lvs, macros, routing, gatesim and ir). Its constraint audit had
timed 916 of 7,345 ports in its first pass, at 27 ports a minute with the
machine loaded and 37 a minute with the other work paused. At that rate
its 14,690 port passes need more than six hours, which did not fit the
time left for runs. The top's levels row, added for that run, was taken
off the pending list again.

The top's drc ran alone (``--only drc``, six cores, 69 minutes)::

    FAIL  drc          3 of 4 items passed, 4113 s
            fail pending/*: nothing fails under the pending row swamphen_wbu:drc: remove the row
            note: the deck ran on 257 of the die's 1281 windows; --seed draws others
            note: 334079 markers lie in 16 rules that stock blocks break too, and are not judged

The only failing item was the pending row itself, which was then removed.
The sign-off's drc draws 257 of the die's 1,281 windows, so the other
windows have not been run.

Once the slice had passed, the top's levels, power and ir checks were run
on their own (``--only levels,power,ir``), so that each slice counts with
the power of its own run::

    PASS  power        4 of 4 items passed, 502 s
            note: each wbu_slice counts with the 62.21 mW of its own run
    FAIL  ir           0 of 2 items passed, 948 s
            fail drop/VDD: 7.2791 % (at most 2.5), 51 mV at u_slice3 (544.356, 103.14)
            fail drop/VSS: 7.6004 % (at most 2.5), 53.2 mV at u_slice2 (408.948, 103.14)
    PASS  levels       1 of 1 items passed, 0 s

The worst points are the centres of slices 3 and 2. The sign-off puts each
slice's whole current, about 89 mA, at one node there, where the slice
draws it through its supply pins over its whole area. The figures equal
those of the reproduction in R10 (7.26% and 7.62%), so version 1.6d of the
sign-off still does so. The miss stands in signoff/pending as a 'tool:'
row, and the project's own check (``make ir-top``), which spreads each
slice's current over its pins, stands in with 1.69% and 1.19% (R13). The
top's total power is 309.1 mW.

A CI trial from a fresh clone of commit d5e06ec with an empty HOME passed
all 9 steps in 771 s.

Not run: a whole run of the top, and so its audit checks, its levels and
record checks and its verdict.
