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
