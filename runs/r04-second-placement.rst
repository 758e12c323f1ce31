====================
R04 Second placement
====================

Both levels were placed again from commit 2a940f3 (slice 38,135 cells and
12,709 flip-flops, top 28,468 cells and 7,882 flip-flops), with the slice's
reset synchronized inside the slice, the mode link registered at the top's
end and loaded every cycle, the top's scan ports cut in functional mode,
the fabric FIFO's full flag computed ahead of the push, and the top's
chains split seven for mclk and one for fclk.

The table below compares the placed slow-corner figures with R02.

==================================  ===========  ===========
Item                                R02          R04
==================================  ===========  ===========
wbu_slice WNS at 952 ps             -52.2 ps     -21.2 ps
wbu_slice TNS at 952 ps             -170 ps      -53 ps
wbu_slice WNS at 909 ps             -61.6 ps     -41.4 ps
swamphen_wbu WNS at 952 ps          -644.2 ps    -84.2 ps
swamphen_wbu TNS at 952 ps          -42,240 ps   -28,944 ps
swamphen_wbu WNS at 909 ps          -664.4 ps    -125.9 ps
Top chains                          6 + 2        7 + 1, longest 982
Floorplan check, top                17 of 18     18 of 18
==================================  ===========  ===========

The slice is within 5% of the 952 ps period (47.6 ps). Its worst paths are
the credit and admission registers::

    u_mode_coalescer.credits[1]$_DFF_P_/D  882.4  903.6  -21.2 (VIOLATED)
    u_ingress.ready_q$_DFF_P_/D            881.5  893.0  -11.5 (VIOLATED)

The top is not. Its worst paths are the mode credit from the top region to
slice 3, about 450 um with placement's slew buffers, and the fabric's
inbound FIFO, whose write enables follow ``fab_in_valid`` 500 ps into the
cycle and fan out to 129 flip-flops an entry::

    u_slice3/md_credit                           760.3  844.5  -84.2 (VIOLATED)
    u_fabric_port.u_in_fifo.storage[3][112]/D    938.3 1001.8  -63.5 (VIOLATED)
    u_md_queue0.head_line_low[0]/D               891.6  939.6  -48.1 (VIOLATED)

The credit path wants the repeaters in the channels that the plan places,
and the fabric input wants a register stage behind the pins with a ready
that allows for it. Neither was made in this run.
