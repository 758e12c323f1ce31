======================================
R31 Slice utilization and hold margin
======================================

The routed slice stands at 54.61% utilization against the specification's
52% (R29). The own check rounds the figure to whole percent, so the slice
would need at most 52.49%, or about 349 um2 less standard-cell area than
R29's 8,999 um2 over 16,479 um2 of core less macros. This run tried the
largest lever of the flow's own settings and read where the area goes.

Where the area goes
-------------------

The routed slice of R29 was counted by instance name and master in its
final DEF. Flip-flops are over half of the standard-cell area and follow
from the RTL.

===========================  =========  ===========
Cells                        Count      Area (um2)
===========================  =========  ===========
flip-flops and named logic   13,794     4,931
synthesized gates            27,514     2,800
hold cells                   6,139      416
clock buffers                1,145      307
setup repair buffers         3,658      274
port buffers                 1,947      136
taps, end caps, load cells   2,909      136
===========================  =========  ===========

The hold repair pads ends by 10 ps beyond the 8 ps hold uncertainty, for
the flat timing that the block might lose at the top. R29's flat timing
read the same hold at FF as the block alone (+9.8 ps), so the margin
looked like the cause of most hold cells.

Attempt
-------

The hold margin was lowered from 10 to 3 ps in a worktree of commit
7c7bfdf (flow/slice/settings.tcl only), and the slice was laid out again
from the same synthesis with four threads.

=========================  ============  ============
Figure                     R29 (10 ps)   R31 (3 ps)
=========================  ============  ============
hold cells                 6,139         6,159
hold cell area             416 um2       418 um2
routed setup, 909 ps       -2.3 ps       -1.0 ps
routed setup, 952 ps       +17.9 ps      +19.2 ps
routed hold, FF            +9.8 ps       +9.4 ps
utilization (own check)    54.61%        54.65%
=========================  ============  ============

The margin changes nothing, because the padding serves ends that miss
outright. After the clock tree, with placement parasitics, 1,719 ends miss
hold. Of these, 492 are the ingress's ``s0_data`` registers fed from
``l2_data``, each below -25 ps under the input budgets and the tree's
insertion delay, and 98 more are the tag engine's ``return_high``
registers fed from ``ch_tret_data``. 625 are macro inputs, whose hold time
is 50 ps, and 125 are scan inputs. The worst path::

    u_rs_encode.out_mask[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)  41.3  236.0
    u_write_queue.u_mask.u_macro/wdata_in[0] (fakeregfile_128x64)   256.2
    library hold time                                          50.0  293.0
    slack (VIOLATED)                                                 -36.8

The global-route stage then pads about 2,800 more cells in either case,
where the routed estimates shift the short paths.

What would be needed
--------------------

Reaching 52% needs about 349 um2 out of the 1,269 um2 of hold cells,
clock buffers, repair buffers and port buffers together. The
port-fed registers could take their hold delay at the top, whose region
is at 28.83%, if the slice's input budgets asked for it, and the port
buffers could be left out where the top drives the pins directly. Both
change the constraints and the layout of both levels, and were not tried.
This is the second attempt at the target, after the outline and capture
register weighed in R27 and R28. The hold margin stays at 10 ps.
