===========================
R18 The top's ECO to 909 ps
===========================

The ECO stage (``flow/top/eco.tcl``, ``make top-eco``) took the routed top
of R10 (run c), which met 952 ps and missed 909 ps, to the final period.
It reads the routed top's database and parasitics and nothing earlier,
changes cells, routes again, fills, extracts and writes its own database,
DEF, netlist, parasitics and GDS (``eco.*``). Timing below is the stage's
report after extraction at the slow corner, and hold is at the fast corner.

Every one of the 20 ends that missed 909 ps was a ``ch_wr_data`` output of
slices 2 and 3. Each of these paths leaves the slice through three or four
delay cells and then the port buffer::

    u_slice2/ch_wr_data[440] (wbu_slice)       476.8   681.2 v
    hold18408/Y (HB4xp67_ASAP7_75t_R)          103.7   784.9 v
    hold19981/Y (HB2xp67_ASAP7_75t_R)           61.1   846.1 v
    hold20956/Y (HB3xp67_ASAP7_75t_R)           81.0   927.1 v
    output10386/Y (BUFx2_ASAP7_75t_R)           61.5   988.6 v
    ch_wr_data[1464] (output)   979.9  989.7   -9.9 (VIOLATED)

The delay cells were put in by the hold repair on the global routes, which
read +5.8 ps of hold at FF on this path against its margin of 10 ps. After
detailed routing and extraction the failing paths hold 118 to 125 ps at FF
and 277 to 291 ps at SS. On the path above the three cells add 82 ps at FF
and 246 ps at SS, where 4.2 ps was missing.

The ECO gives back part of that padding and changes nothing else. On each
path with less than 15 ps of setup at SS, the largest delay cell is
replaced by HB1xp67 of the same threshold voltage, and is restored if any
end behind it would keep less than the hold margin of 10 ps at either
corner. One round replaced 212 cells (164 HB3xp67, 44 HB4xp67 and 4
HB2xp67, all RVT), no replacement was restored, and no path needed a
second round. The stage's setup and hold repairs run only where ends still
miss, and neither ran. Every other cell was locked for the legalizer, and
no cell moved. The 424 nets of the replaced cells lost their wires and
were routed again on new guides. 334 of them came out with other wiring,
and no other net changed. The router ended with no violation.

The routed top's own report reads the constraints before the parasitics,
so the register nearest the mean clock arrival, from which the port
budgets count, is chosen before the extracted clock wires are in. The ECO
reads the parasitics first, as the sign-off does. That reads the routed
top at 909 ps as -9.9 ps (TNS -62.7 ps) rather than -10.3 ps (TNS
-70.7 ps), and leaves 952 ps at +14.6 ps::

    before  worst slack max -9.9    tns max -62.7   worst slack min 10.1
    after   worst slack max 15.0    tns max 0.0     worst slack min 10.1
    952 ps  worst slack max 39.5    tns max 0.0     worst slack min 10.1

The table below compares the routed top with the ECO.

=========================  ===========================  ================
Figure                     Routed top (R10 c)           ECO
=========================  ===========================  ================
Setup at 909 ps (SS)       -9.9 ps, TNS -62.7 ps        +15.0 ps, TNS 0
Setup at 952 ps (SS)       +14.6 ps                     +39.5 ps
Hold at FF, 909 / 952 ps   +10.1 / +10.1 ps             +10.1 / +10.1 ps
Router violations          0                            0
Cells changed              -                            212 of 55,824
                                                        (0.38%)
SLVT share                 975 of 45,041 (2.2%)         unchanged
Standard-cell area         6,725.8 um2                  6,719.1 um2
Run time                   -                            under 80 s, GDS
                                                        under 60 s
=========================  ===========================  ================

The ECO's netlist was proved equal to the synthesized top, register by
register with scan shift held off, in 7 s. The project's equivalence job
for a netlist of the top named one key twice and read the slice's view from
a path relative to its work folder, so this proof ran from a corrected copy
of the job; both faults are mended in commit b231d2f, after which ``make
equiv-top`` proved the placed top equal in 50 s. Two more runs of the stage
on the same routed top wrote the same DEF, netlist and parasitics. The
sign-off was run on the ECO's layout at 909 ps with slack, electrical and
lvs only, from a copy of the top's configuration whose files are the
ECO's::

    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  electrical   13 of 13 items passed, 1171 s
    PASS  slack        42 of 42 items passed, 1172 s
    figures: period_ns=0.909 setup_slack_ns=0.023494 hold_slack_ns=0.01004
    SIGNOFF PARTIAL swamphen_wbu (not signed off): 3 passed

Its worst setup end is ``u_slice2/l2_valid``, an input into a slice, which
the ECO did not touch; shift mode has +3.56 ns of setup and +10.0 ps of
hold. An earlier attempt of the same run lost its timing session to the
machine's memory limit and was repeated.

Not run: drc, the frozen-layout check, the rest of the sign-off, and a
sign-off configuration of the ECO, which is not written yet. Its constraints
at 909 ps must keep the base's setup uncertainty of 28.6 ps, which is more
than 3% of 909 ps, because a limit can be tightened and never loosened.

The sign-off times the paths to the ports far more kindly than the router
does. Both count an output's budget from the clock at one reference
register, but OpenROAD's timer, which the sign-off runs, takes that
register's late arrival for the setup check and the router takes its early
one, about 73 ps apart at SS. With the routed top's own parasitics,
OpenROAD reads +56.2 ps at ``ch_wr_data[1464]`` at 909 ps where the router
reads -9.9 ps. A rerun of the sign-off's timing session on R10's layout and
parasitics at 909 ps reads +23.5 ps, the same ``l2_valid`` end as above, so
by the sign-off's measure the routed top met 909 ps before the ECO. The ECO
keeps to the router's figure, the more pessimistic of the two.
