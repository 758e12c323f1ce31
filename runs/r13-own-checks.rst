===================================
R13 Own checks on the routed levels
===================================

The project's own checks measure what the sign-off command does not: timing
across the hierarchy, clock insertion and skew at each level and flat,
utilization, the SLVT share, scan shift through every chain and a
four-state reset. Each is a make target, and each was seen to fail on a bad
input (a 600 ps clock, a SPEF without its clock nets, a floorplan without
rows, every cell turned SLVT, a cut scan link, a register without its
reset). They ran on the slice of commit 2018f13 and the top of commit
8f142fa.

The table below gives flat timing, with the four slices' netlists and
parasitics read under the top (read_spef -path for each copy).

==========  ===========  ==========  ========
Mode        Corner       Setup WNS   Hold WNS
==========  ===========  ==========  ========
func        SS           +23.6 ps    +27.7 ps
func        FF           +240.4 ps   +10.0 ps
shift       SS           +3451.6 ps  +27.7 ps
shift       FF           +4022.7 ps  +10.0 ps
==========  ===========  ==========  ========

The worst setup path across a slice's edge runs out of slice 2 to
``ch_wr_data[1464]`` (+23.6 ps), and the worst hold path into a slice is
+16.9 ps at the fast corner. Inside the slices the worst hold is +10.0 ps,
as at the slice's own level.

The clock tree gave these figures at the slow corner (fast in brackets)::

    wbu_slice mclk     12,709 flip-flops, 341.1 to 367.4 ps, skew 42.3 ps (29.8 ps)
    swamphen_wbu mclk   6,870 flip-flops, 519.4 to 548.5 ps, skew 29.2 ps (22.1 ps)
    swamphen_wbu fclk   1,005 flip-flops, 138.0 to 146.9 ps, skew 8.9 ps (4.7 ps)
    flat mclk          57,706 flip-flops, 519.4 to 562.3 ps, skew 58.9 ps (44.3 ps)

Utilization, counted as standard-cell area with taps over the core less the
macros, is 54.9% in the slice (8,633 um2 of 15,732 um2) against 52%, and
29.2% in the top, which the target does not bind. The SLVT share is 6.4% in
the slice and 1 cell in 44,414 at the top. All 16 chains of the slice and
all 72 chains of the top (16 from each slice and 8 of the top's own, 794 to
983 flip-flops) shift in the routed netlists, and no control output is
unknown after reset in the RTL or the routed netlists of either level.

Two checks were narrowed with a reason. The chain trace accepts the
recorded count of inversions plus an even number, because repair adds
inverter pairs to chains. The reset check no longer samples ``scan_out``,
which shows the last flip-flop of a chain and is read only while shifting.
