==============
R10 Top to GDS
==============

``swamphen_wbu`` was taken from placement through the clock tree, repair,
routing, fill and the GDS merge with the routed slices (commit 780d4a5), and
then through the sign-off command, which decided three changes. Timing is
the flow's report after extraction at the slow corner; hold is at the fast
corner.

The mode links of slices 1 to 3 (``md_``, ``cfg_`` and the slices' reset)
cross up to 450 um of slices. Placement's repair buffered them from its own
wire estimate and pulled the buffers into the port strips (-737 ps). They
now get 810 fixed BUFx8 repeaters in the channels, placed by the pins stage,
and their wires are left to the router, which takes 88% of them on M6.
Placed timing is read on trial global routes, so that those wires carry
their real layers::

    u_slice3/md_credit      R04 -84.2 ps    routed, 952 ps +311.5 ps

The tree is balanced to the slices' clock-pin insertion delays from their
routed views (279 to 345 ps at SS), and the eight SRAMs' clock pins join the
register tree after it is built. Global-route repair no longer fixes slew
on the nets into the slices, where it had spent the port budget and raised
SLVT to 13%.

The table below gives the runs in order.

===  ========  ================================================  ==============================
Run  Commit    Result                                            Change that followed
===  ========  ================================================  ==============================
a    780d4a5   routed, 0 violations, overflow 0. 952 ps +42.1    the two crossings listed
               ps, 909 ps +19.1 ps, hold +10.4 ps, on the        (8787922); RTL of 165cbf6
               netlist before 165cbf6. Sign-off without the end
               of its drc: 65 unlisted crossings, 61 lvs
               shorts, ir 4.20% and 4.60% against 2.5%, about
               24,500 drc markers in 36 of 257 windows
b    b08c71b   952 ps +32.5 ps, 909 ps +8.3 ps, hold +6.4 ps.    grid widened from M5 to M9,
               Sign-off without drc: crossings pass, 48 lvs      bump points generated, slice
               shorts, ir 4.21% and 4.58%; every check that had  edge drawn into the abstract
               ended passed (clocks, sdc, constrained and
               exceptions had not ended when the run was
               stopped)
c    8f142fa   952 ps +14.6 ps, 909 ps -10.3 ps (TNS -70.7 ps),  -
               hold +10.1 ps, 0 violations, overflow 0
===  ========  ================================================  ==============================

The lvs shorts were the slice's own wiring in its 0.54 um edge strip, which
the abstract left open: pin wiring on M2 to M5 (about 8,900 shapes), some
830 shapes of other nets and the supply straps. The top routed over them,
for example ``cfg_tag_base[2]`` onto an M2 stub of the slice at x = 0.189
um. The abstract now draws that metal as blockage and adds each pin's own
wiring to the pin. Cutting the wiring at the core edge, or blocking all of
it, left one and nine end-of-line markers at the pins. The abstract was
also an input of the floorplan stage alone, so a new abstract did not
reach routing; every top stage now depends on it.

The drop came from the west top region, where the eight SRAMs (5.96 mW
each in the sign-off) and most of the top's logic sit, about 4 W/mm2. Every
step from the bumps to M5 was thin. The grid now has M5 at 0.312 um on a
5.4 um pitch, M6 at 0.544 um on 5.4 um, two pairs of M7 straps in each gap
between the reserved bands, and M8 and M9 at 1.8 um on 10 and 8 um, with two
M9 straps of each rail under every bump pad. With the slices at 0 W the
drop was 0.77% (VDD) and 0.84% (VSS) on the grid's first build, and the
sign-off reads 1.11% and 0.88% on the layout of 8f142fa. The new grid cost about 7 to 9 ps of
setup and 2 to 4 ps of hold in a like-for-like build, which with the new
abstract leaves 909 ps short by 10.3 ps at ``ch_wr_mask`` outputs.

The sign-off's drc runs 257 windows at the top, at 8 to 10 minutes a
window with five jobs, about five hours. A run on commit 8f142fa's layout
was stopped after ten windows, in which every marker but GCUT.AUX.1 (9)
and M4.W.5 (6) falls under rules that the sign-off leaves to the kit's
stock list. Those two sit at the same x in every window, at the window's
edge, and a clip of the same place run through the kit's deck was clean.
Whether the sign-off counts them is not known until a whole drc run ends.

The sign-off ran on run c's layout with every group but drc (folder
build/lead/so_top2). The checks that had ended when this record was
written all passed::

    PASS  size, structure, design, placement, grid, equiv, rtl, crossings
    PASS  lvs          7 of 7 items passed, 1279 s
    PASS  coverage, bench, parasitics, electrical, corners, power, routing
    PASS  slack        42 of 42 items passed, 1605 s
    PASS  macros       15 of 15 items passed, 1883 s
    PASS  gatesim      18 of 18 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  mutants      2 of 2 items passed, 2688 s

Its clocks, sdc, constrained and exceptions checks had not ended: the
constraint audit times each of the top's 7,345 ports in turn, before and
after the project's SDC, at about 40 ports a minute, so it needs about six
hours. The same constraint checks
pass in the early run on the synthesized top, which CI runs (R14). The
levels, goals and record checks were not run, because the slice's whole
run has not ended.

The sign-off's drop solver puts a hardened slice's whole current at one
node at the slice's centre, which the top reaches only over the slice's
0.12 um M5 pin straps: a reproduction of that model read 7.26% (VDD) and
7.62% (VSS) with each slice at 62.4 mW. The project's own check (``make
ir-top``, commit of this record) draws each slice's power at the 468
crossings a rail of the top's M6 straps with the slice's pins, shared by
the slice's own power map, and reads 1.69% and 1.19% against 2.5%, worst at
the east pins of ``u_slice3``. With the slices at 0 W it reads 1.14% and
1.02%, against the sign-off's 1.11% and 0.88%. Not started: the 909 ps ECO.
