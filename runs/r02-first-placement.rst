===================
R02 First placement
===================

Both levels were placed timing-driven against 909 ps from their first
netlists (slice 37,530 cells at ``TAG_ENTRIES`` = 12, top 24,390 cells with
the slices as placed views), with scan flip-flops swapped in after the
floorplan and chains stitched by location after global placement.

The table below gives the placed figures.

==============  =========================  =============================
Item            wbu_slice                  swamphen_wbu
==============  =========================  =============================
Outline         124.848 x 193.32 um        608.688 x 206.28 um (2.95:1)
Utilization     50.2%                      top region about 62%
Scan chains     16 of 794 to 795           6 mclk of 1,062, 2 fclk of 491
WNS at 952 ps   -52.2 ps                   -644.2 ps
WNS at 909 ps   -61.6 ps                   -664.4 ps
Reg to reg 952  +34.0 ps                   -331.4 ps
Trial overflow  0                          0
==============  =========================  =============================

In the slice, the failing paths run from the ``mrst_n`` pin to the south-edge
outputs that the reset forces low::

    ch_wr_valid (output)    495.0  547.2  -52.2 (VIOLATED)
    ch_tr_valid (output)    495.0  547.0  -52.0 (VIOLATED)
    ch_tret_ready (output)  495.0  546.3  -51.3 (VIOLATED)

The reset forcing acts only when the reset asserts, which is asynchronous,
and on release the forced registers are still low, so these paths are
bounded as asynchronous ones in the constraints instead of taking a 25%
share of the period across 190 um.

In the top, the functional-mode budgets of the scan ports on the east edge
were the worst paths, and the next was a path from the top through slice 3's
``md_valid`` and back into the message queue's count, about 1.2 ns. The
message link is now registered at the top's end as the plan states, and the
scan ports are timed in shift mode, where they carry data.

The first top placement also showed that soft blockages, which only steer
global placement, act as hard ones in legalization: port buffers moved up
to 90 um out of their strips and the trial route overflowed by 3,519
tracks. They are now removed before legalization, which brought the
overflow to 0. The six mclk chains of 1,062 flip-flops exceeded the plan's
size of about 1,000, so the top's eight chains are split as seven for mclk
and one for fclk.
