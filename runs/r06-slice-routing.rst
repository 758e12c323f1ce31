======================
R06 First routed slice
======================

``wbu_slice`` was taken from placement through the clock tree, timing
repair, global and detailed routing, antenna repair, fill and the GDS
merge, in five runs that each decided something. Figures are at 909 ps
(the repair period) unless stated, at the slow corner; hold is the worse of
SS and FF.

The table below gives the runs in order.

===  ============  =================================================  ================================
Run  Netlist       Result                                             Change that followed
===  ============  =================================================  ================================
a    e35f10266ff1  SRAM clock pins joined to leaves that fed clock    SRAMs hang on register leaves,
                   gates: SRAM clock 278.6 ps against registers up    each with its own BUFx8 at its
                   to 417.8 ps                                        pins (356 to 414 ps)
b    e35f10266ff1  2,814 macro pins without access point: the pins    macros drop to the next y that
                   lay 0.036 um off the M4 tracks                     puts their pins on M4 tracks
c    e35f10266ff1  WNS -155.7 ps at global route: hold buffers        hold cells freed for hold repair
                   (HB1xp67) drove SRAM write data 46.8 um apart at   alone, two rounds of electrical
                   786 ps of slew                                     and hold repair
d    05bee5df523a  first GDS and a whole sign-off run: the mask       one list of clock pins for each
                   SRAM's rclk left open by the flow, 1 DRC marker    macro, detailed routing from M2
                   (V0.M1.AUX.3), reset reaching 127 clock-gate
                   enables
e    ba0a3ef814a8  detailed route stopped at 25 to 31 violations      global placement capped at 45%
                   after 21 minutes, 159 of 188 markers at the foot   density within 10 um of each
                   of the west column (rows 73 to 82% full)           column's pin edge at its foot
f    711114202bbc  routed with 0 violations, see below                -
===  ============  =================================================  ================================

Run f, the current one, gave these figures::

    8_clock_tree   latency 359-372 ps, skew 13.3 ps, register clock slew 32.8 ps
    9_repair       WNS +0.3, hold +10.0, SLVT 4.1%
    10_global_rt   WNS +12.3, hold +10.4, overflow 0, SLVT 7.1%
    11_detail_rt   0 violations in 260 s
    final (RCX)    909 ps: WNS +17.7, TNS 0, hold +10.1; 952 ps: WNS +43.7

Cells and macros cover 70% of the core (16,762 um2) after the tree and the
hold buffers, most of which sit on scan inputs. The whole sign-off run of
run d also failed gate-level simulation of the synthesized netlist from
random start states (tag-line granules wrong in five runs) and the RTL
check (the check's reader stopped at a package import in a module header);
both are being worked on and are listed. The sign-off command has not yet
been run whole on run f.
