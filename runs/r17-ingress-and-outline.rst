==========================================
R17 Ingress admission and the wider slice
==========================================

This run changed the ingress of the slice for its placed timing and widened
the slice to meet its utilization target, then took both levels through
routing again. The RTL change has the placed report below as its reason.

Admission path
--------------

The slice's placed report at 952 ps (slow corner, placement parasitics,
ideal clocks) failed on the ingress's ready register, against the -47.6 ps
(5% of the period) allowed at placement::

    u_ingress.ready_q$_DFF_P_/D             878.4  947.8  -69.4 (VIOLATED)
    u_ingress.queue_reserved[4]$_DFF_P_/D   881.3  916.9  -35.7 (VIOLATED)
    u_mode_coalescer.credits[1]$_DFF_P_/D   882.5  899.5  -17.0 (VIOLATED)

``l2_valid`` arrives at 476 ps, the port budget, and became the accept term
in an AND2 that then ran through OA332, OR2, AO331, AOI21 and AND4 into the
register, because the room for the queue, the tag-update FIFO and the
tag-line entries was each worked out after the accept term had joined it.
The ingress now computes, from registers alone, the next ready value and
the next counts of reserved queue entries and tag-update places for a cycle
that accepts a block and for one that does not, and the accept term selects
between them at the end. The mode credit check, which compares the late
block address, joins after the select. The mode coalescer was left as it
was, since its credit registers meet 952 ps at placement.

Every register keeps its name and its value in every cycle. The
synthesized netlist of the new RTL was proved equal to the RTL before the
change (the project's equivalence job with that RTL as reference, exit 0),
and to the new RTL (``make equiv-slice``, with the placed netlist against
it register by register). Netlists of the old and the new RTL, from the
same synthesis script, were also proved equal register by register (exit
0). The same job against a copy of the old RTL whose queue room used one
entry less ended without a proof (exit 2), so the check sees such a
difference. ``make bench`` passed all nine runs (``compressible_stall_cycles``
0, ``incompressible_cycles_per_32`` 33).

Placed in the old outline, the new netlist gave +1.7 ps at 952 ps (TNS 0)
and -28.2 ps at 909 ps (TNS -135.4 ps). In the final outline the paths from
``l2_valid`` keep a wide margin. The worst path into ``ready_q`` now starts
at ``l2_addr`` and runs through the mode line's key compare and the credit
check, within the allowance at both periods::

    l2_valid to u_ingress.ready_q            952 ps  +84.3 ps   909 ps  +64.1 ps
    any start to u_ingress.ready_q           952 ps  -17.3 ps   909 ps  -37.5 ps
    any start to u_mode_coalescer.credits[2] 952 ps   +3.1 ps   909 ps  -17.1 ps

Outline
-------

The slice routed at 54.9% (8,633 um2 of cells and taps over 15,732 um2 of
core less macros, run R09). The utilization check takes a figure that
rounds to 52% as met. The new netlist has 102 cells fewer (38,033) and
placed in 7,970 um2, so with the 4.2 points that routing added in R09,
128.736 um (nine steps of 0.432 um) was predicted at 52.4%.

Four routes followed, each from the new netlist. The foot is the relief
region at the foot of the west macro column, 10 um on each side of its pin
edge and up to 5 um above its lowest macro, and its figure is the density
after hold repair.

===  =========  ==========  ==================================================
Run  Width      Foot cap    Result
===  =========  ==========  ==================================================
a    128.736    45%         the second placement after hold repair was kept
                            ("the fullest tracks at 128% for 134%") and
                            filled the foot to 38% (26% in R09); global
                            route's tightest area was beside the tag-line
                            macro's lowest pins, and detailed routing left
                            44 violations after 15 rounds, so extraction
                            refused the layout
b    129.168    45%         the same second placement, foot at 33%; stopped
                            at 247 violations after nine rounds, all in the
                            same corner
c    129.168    30%         the second placement was put back, foot at 19%;
                            0 violations, overflow 0, 52.23%; both levels
                            passed the sign-off's slack and electrical, the
                            slice its drc and the top its lvs, and the top's
                            drop check read 2.04% (VDD)
d    128.736    30%         the second placement was put back, foot at 20%;
                            0 violations, overflow 0, 52.36%
===  =========  ==========  ==================================================

The density cap at the foot of each macro column is now 30%. It binds
global placement alone, since the detailed placement stage removes it:
the foot left global placement at 13 to 14% (19% at 45%, 21% in R09), the
second placement was put back in runs c and d, and the foot stayed at 19
to 20% after hold repair. The cap therefore does not bound the second
placement itself, which can still fill that corner on a later netlist.

Run d is the least width that meets the target: at 128.304 um the same
cells would read 52.62%. Its routed DEF came out the same, byte for byte,
in two builds from separate folders. The logic column is 61.156 um, the
top's die is 624.24 x 206.28 um (3.03:1), and the bumps were generated
again from the top's new grid (75 for each rail, as before).

Results
-------

The table below compares both levels before and after (run d). Placed
slack uses placement parasitics and ideal clocks, routed setup is the
flow's report after extraction at the slow corner, hold is at the fast
corner, and the own checks are those of R13.

============================  ========================  ========================
Figure                        Before (R09, R10, R13)    After (R17)
============================  ========================  ========================
slice outline                 124.848 x 193.32 um       128.736 x 193.32 um
slice placed, 952 ps          -69.4 ps (TNS -231.2)     -17.3 ps (TNS -17.3)
slice placed, 909 ps          -89.6 ps (TNS -634.1)     -37.5 ps (TNS -215.9)
slice routed, 952 ps          +29.4 ps                  +28.0 ps
slice routed, 909 ps          +5.3 ps                   +7.8 ps
slice hold                    +10.0 ps                  +10.2 ps
slice cells, synthesized      38,135                    38,033
slice cells and taps, routed  52,106                    52,267
slice utilization             54.9%                     52.4%
slice SLVT                    6.4%                      3.5%
die                           608.688 x 206.28 um       624.24 x 206.28 um
aspect ratio                  2.95 : 1                  3.03 : 1
top routed, 952 ps            +14.6 ps                  +51.4 ps
top routed, 909 ps            -10.3 ps                  +26.6 ps
top hold                      +10.1 ps                  +9.3 ps
top cells and taps            55,812                    54,270
top utilization               29.2%                     28.7%
top SLVT                      1 cell                    3.1%
flat setup, func SS           +23.6 ps                  +33.6 ps
flat hold, func FF            +10.0 ps                  +9.3 ps
flat mclk skew, SS            58.9 ps                   57.8 ps
============================  ========================  ========================

Both levels routed with overflow 0 and no router violation, and every
routed TNS is 0. The top meets 909 ps in the router's report without the
ECO stage: the ``ch_wr_mask`` outputs that missed by 10.3 ps in R10 no
longer bind, and the worst path ends at an address pin of the metadata
tag SRAM (+26.6 ps). Its hold of +9.3 ps, at a scan input of the md queue
of slice 1 (``u_md_queue1.entry[0][113]``), lies 0.7 ps inside the flow's
10 ps margin, and flat timing reads the same figure there. Flat timing
passes in both modes at both corners.

The project's drop check at the top (``make ir-top``), with each slice's
power of 61.7 mW from a sign-off power run of the new slice spread over its
pins, reads 2.04% (VDD) and 1.34% (VSS) against 2.5%. The worst VDD point
lies in slice 3 near its east edge (614.80, 148.23), where the slice's last
M5 strap pair now stands 4.4 um inside the edge.

The sign-off command, run on each level with the groups named, gave::

    wbu_slice     PASS  electrical   13 of 13 items passed
                  PASS  slack        42 of 42 items passed
                  PASS  drc          3 of 3 items passed
                  figures: period_ns=0.952 setup_slack_ns=0.032525 hold_slack_ns=0.010322
    swamphen_wbu  PASS  lvs          7 of 7 items passed
                  FAIL  electrical   12 of 13 items passed
                          fail port_buffers: 1 ports meet logic with no buffer or pad between: frst_n
                  PASS  slack        42 of 42 items passed

Timing repair on the top had taken out the buffer of ``frst_n``, which
drives only the clears of the fclk reset synchronizers (present at detailed
placement, gone after repair). The top's repair stage now puts a buffer on
every input that reaches logic bare after repair (commit 7e162ad), and the
top was built again from its floorplan with the flow's default of four
threads. Only ``frst_n`` took one. That top reads +52.1 ps at 952 ps,
+29.8 ps at 909 ps and +9.4 ps of hold, with no router violation, and its
placement is unchanged (+70.2 ps at 952 ps and +42.1 ps at 909 ps placed).
Its global route ended with one track of overflow on one gcell edge, which
detailed routing resolved. The ECO stage, run on it, touched no instance.
Flat timing on it passes in both modes at both corners (func SS setup
+34.1 ps, func FF hold +9.4 ps), and the flat mclk skew is 58.4 ps at SS.
The sign-off's electrical and slack checks, run on that top, gave::

    PASS  electrical   13 of 13 items passed, 532 s
    PASS  slack        42 of 42 items passed, 532 s
    figures: period_ns=0.952 setup_slack_ns=0.051156 hold_slack_ns=0.009039

The floorplan check that CI runs on the placed slice held placement to
52% within 3 points, which no width that meets 52% after routing can
reach, since routing adds about four points. It failed on the new outline
at 48.4%, and now holds the placed slice to 48% within 3 points.

The sign-off's drop check on the new slice misses on VDD::

    FAIL  ir           1 of 2 items passed, 962 s
            fail drop/VDD: 0.66129 % (at most 0.5), 4.63 mV at u_write_queue.u_mask.u_macro_clock_leaf (118.152, 159.57)

The slice's M5 grid places its regular pairs from the west edge of the
logic column, so the last pair now stands 4.4 um inside the east edge (0.5
um before), farther from the clock leaf, which the extra pair over the mask
SRAM's centre and the M3 strap beside the leaf, both placed by query, do
not make up for. That is the likely cause. In a trial outside the
repository, an inset of the regular pairs of 4.488 um in place of 0.600 um
(``m5_edge_inset``) put them back where they stood against the mask SRAM in
R09. The drop then read 0.442% (VDD, worst point now at the west edge) and
0.343% (VSS), and the slice routed clean (909 ps +17.5 ps, 952 ps
+37.7 ps, hold +10.6 ps), but its utilization rose to 52.50%, which the
check takes as 52% by 0.004 points. That change needs a new pass of both
levels and was not taken. The miss
stands in signoff/pending. The whole sign-off of either level and the
top's drc were not run on these layouts.
