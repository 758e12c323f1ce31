=============================================
R19 Slice strap inset and whole sign-off runs
=============================================

This run moved the slice's regular M5 strap pairs for its drop, built both
levels again from the floorplan, and ran the sign-off command whole on
both, the slice first with ``--record`` and the top beside it. The flow ran
with its default of four threads throughout. The first whole runs were cut
off by a restart of the machine, which also emptied the build folder; both
levels were then built again from commit c7f7798 and the runs started
again (section "Rebuild" below).

Slice supply straps
-------------------

On the slice of R17 the sign-off's drop check missed on VDD::

    FAIL  ir           1 of 2 items passed, 962 s
            fail drop/VDD: 0.66129 % (at most 0.5), 4.63 mV at u_write_queue.u_mask.u_macro_clock_leaf (118.152, 159.57)

The grid places the regular pairs from the west edge of the logic column,
which is five strap pitches and 4.9 um wide. With the first pair 0.6 um
inside the west edge, the wider slice of R17 left the last 4.4 um inside
the east edge, away from the mask SRAM's clock leaf. The inset of the
pairs (``m5_edge_inset`` in flow/slice/settings.tcl) is now 4.488 um, and
the grid stage reports::

    grid: M5 offset 6.322 um, pairs 4.488 um inside the west cell edge and 0.508 um inside the east

(commit 300b00f). The slice's whole sign-off run below reads 0.44% on VDD
and 0.34% on VSS, against 0.5%. The routed slice is the same as in the
trial that R17 records (909 ps +17.5 ps, 952 ps +37.7 ps, hold +10.6 ps).

The top's input buffers
-----------------------

The first whole run of the new top stopped its power and drop checks and
failed its parasitics check::

    FAIL  parasitics   0 of 3 items passed, 345 s
            fail SS: 1996 of 53813 loaded nets have no or partial parasitics (unrouted or open?): ch_tret_data[0], ch_tret_data[100], ch_tret_data[101], ch_tret_data[103], ch_tret_data[104] and 1991 more
    ERROR power        0 of 1 items passed, 770 s
            error run: the parasitics do not fit the layout (instance input_ch_tret_data\[0\]15912:A not found)

On this top, hold repair put delay cells behind 997 data inputs that run
to the slices' pins (``l2_*`` and ``ch_tret_*``), so the repair stage's
input buffering (R17) gave each of them a buffer, named after its port.
The DEF writes a bus bit's brackets in such a name bare and the parasitics
write them escaped, and the sign-off found the buffer in only one of them.
The buffers are now named with the brackets replaced by underscores
(commit c7f7798), the top was built again from its repair stage with the
same timing, and the whole run was started again.

Results
-------

Setup is the flow's report after extraction at the slow corner, hold is at
the fast corner, and the other rows are the project's own checks on the
routed databases (commit c7f7798).

============================  ========================  ========================
Figure                        Before (R17)              After (R19)
============================  ========================  ========================
slice routed, 952 ps          +28.0 ps                  +37.7 ps
slice routed, 909 ps          +7.8 ps                   +17.5 ps
slice hold                    +10.2 ps                  +10.6 ps
slice cells and taps, routed  52,267                    52,263
slice utilization             52.36%                    52.50%
slice SLVT                    3.5%                      5.04%
top routed, 952 ps            +52.1 ps                  +44.9 ps
top routed, 909 ps            +29.8 ps                  +22.5 ps
top hold                      +9.4 ps                   +4.6 ps
top cells and taps            54,270                    56,412
top SLVT                      3.0%                      1 cell
global route overflow         slice 0, top 1            0 and 0
router violations             0 and 0                   0 and 0
flat setup, func SS           +34.1 ps                  +21.6 ps
flat hold, func FF            +9.4 ps                   +10.3 ps
flat mclk skew, SS            58.4 ps                   64.8 ps
============================  ========================  ========================

The top's worst hold end is now the slice's own ``l2_valid`` pin in slice 0
(+4.6 ps at FF), as the slice's fast view gives it; flat timing reads that
path with margin (the worst flat hold is +10.3 ps, inside a slice). The ECO
stage on this top touches no instance (0 of 56,424). The scan shift
simulation passes 16 of 16 chains in the slice and 72 of 72 in the top, on
the placed and the routed netlists, and the four-state reset check passes
on the RTL, placed and routed netlists of both levels. Each own check's
test on a bad input failed as it should.

The scan and reset checks of the placed top read its netlist with the
placed slice's abstract, which a build of the routed flow alone does not
write, and so stopped. They now read it with the routed slice's abstract,
which the top is placed with (commit 72c735c).

Rebuild
-------

After the restart both levels were built again from commit c7f7798 into an
empty build folder (``make route-slice``, then ``make route-top top-eco
handoff``), and a fresh clone of the same commit was built beside it with
an empty environment, as CI runs. The two builds wrote the same files,
compared by sha256 (first 16 digits):

========================================  ================
File                                      sha256
========================================  ================
wbu_slice final.def                       d4ef61b5fad097ec
wbu_slice final.spef                      c3a8caa6b45d73d8
wbu_slice routed LEF                      c46035618535cc2f
swamphen_wbu final.def (and eco.def)      35850563859488f5
swamphen_wbu final.spef                   f0cefa9288f6b343
swamphen_wbu hand-off netlist             99af1ea4b1dd78f9
========================================  ================

The GDS files of both levels differ only in the dates of their library and
cell headers: with those fields cleared, the two builds' files hash alike.
The routed and extracted figures are those of the table above, to the
tenth of a picosecond, and the own checks, run again on this build, gave
the same figures: utilization 52.50%, SLVT 5.04% and one cell, flat setup
+21.6 ps (func, SS), flat hold +10.3 ps (func, FF), flat mclk skew 64.8 ps
at SS, scan shift and four-state reset passing, and each check's test on a
bad input failing as it should. Placed (``make placed-timing``), the slice
reads -16.5 ps at 952 ps and -36.7 ps at 909 ps, and the top +36.8 ps and
-13.4 ps, inside the 5% (47.6 ps) that placement is allowed.

Sign-off runs
-------------

The slice's whole run (five cores, ``--record``) ended in 129 minutes::

    PASS  ir           2 of 2 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 2623 s
    PASS  sdc          20 of 20 items passed, 7747 s
    SIGNOFF PASS wbu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures went to runs/signoff.csv: setup +42.9 ps at 952 ps (``l2_valid``
to the ingress's data register), hold +10.5 ps at FF, 61.93 mW on the
workload at TT, drop 0.442% on VDD and 0.343% on VSS, 28 of 30 mutants and
18 of 20 control mutants caught, and 99.7% of lines and 99.3% of branches
covered. The drc deck ran on 52 of the slice's 260 windows.

The top's whole run beside it (eight cores) passed 27 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail wbu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL swamphen_wbu (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run had not ended when the top's started, so the top's power
and drop checks counted each slice by its Liberty alone (60.6 mW for the
whole die, drop 0.84% and 1.14%), and the levels check found no passing
run of the slice. With the slice's run ended, the top's levels, power and
drop checks were run on their own (``--only levels,power,ir``, own output
folder)::

    PASS  power        4 of 4 items passed, 244 s
            note: each wbu_slice counts with the 61.93 mW of its own run
    OPEN  ir           0 of 2 items passed, 499 s
            fail drop/VDD: 7.3716 % (at most 2.5), 51.6 mV at u_slice3 (559.908, 103.14) [open: tool: ...]
            fail drop/VSS: 7.5441 % (at most 2.5), 52.8 mV at u_slice1 (281.508, 103.14) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s

The die draws 308.3 mW. The drop is read at the centres of slices 3 and 1,
where the sign-off puts each slice's whole current, as in R15, and stays
under the 'tool:' row of signoff/pending. The project's own check
(``make ir-top``), which spreads each slice's current from its own run over
its supply pins, reads 2.01% on VDD and 1.24% on VSS against 2.5%, and its
test on a bad input fails as it should. In the top's run setup is +48.0 ps
at 952 ps (``l2_addr[8]`` into slice 0, timed by the slice's Liberty),
hold +4.3 ps at FF (``l2_valid`` into slice 0), 29 of 30 mutants and 19 of
20 control mutants are caught, and the drc deck ran on 265 of the die's
1,323 windows.

A second whole run of the top (eight cores, ``--record``), started after
the slice's had passed, ended in 129 minutes with every check passed except
the two on the pending list::

    PASS  power        4 of 4 items passed, 645 s
            note: each wbu_slice counts with the 61.93 mW of its own run
    OPEN  ir           0 of 2 items passed, 932 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF OPEN swamphen_wbu (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, in runs/signoff.csv, equal those of the first run and of the
separate power run (308.3 mW, drop 7.37% and 7.54%). The goals are the
unaligned streams of DR-30 (906 stall cycles, 75 cycles per 32 blocks).

The constraint audit behind clocks, sdc, constrained and exceptions, which
times every port in two passes in each mode, took most of both runs. The
slice's other checks had ended after 44 minutes and the top's after 51, and
the audit's tables grew by 16 to 320 ports a minute during the runs, against
27 to 37 for the top in R15.

The sign-off's drc deck runs on a draw of windows. Two more draws of the
slice (``--only drc --seed 11`` and ``--seed 12``, 52 of 260 windows each)
and one of the top (``--seed 11``, 265 of 1,323 windows) passed, as the
whole runs' draws did. The overlap between the draws was not counted, so
the share of the layouts that the deck has run on is not known.

Timing at 909 ps
----------------

The sign-off configurations now take the mclk period and the top's database
as variables, with 952 ps and the routed top unless set (commit ea0e29f),
and ``make signoff-909`` runs the slack check alone at 909 ps on the slice
and on the top's ECO database::

    PASS  slack        42 of 42 items passed, 490 s
    figures: period_ns=0.909 setup_slack_ns=0.022729 hold_slack_ns=0.010526
    PASS  slack        42 of 42 items passed, 408 s
    figures: period_ns=0.909 setup_slack_ns=0.025637 hold_slack_ns=0.004274

The first pair is the slice's, the second the top's. The setup uncertainty
there is 3% of 909 ps (27.3 ps), as the requirements give it, which is under
the 28.6 ps that the limits fix for 952 ps, so the sdc check was not run at
this period. These are partial runs and sign nothing off. The whole runs
above read the configurations before that commit, which only adds the two
variables with defaults equal to the values they replace.

CI trials from fresh clones with an empty HOME passed 9 of 9 steps on
commit b5368db (792 s) and on commit ee141e7 (739 s).
