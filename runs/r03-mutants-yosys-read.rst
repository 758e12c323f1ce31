===========================================
R03 Mutant flow reads a mode update wrongly
===========================================

The first mutant run of both levels judged no mutant. With no mutant on,
the design as the sign-off's mutant flow reads it (Yosys, then Verilator)
failed the workload run with 3,968 metadata errors, slice 0's modes reading
0 where 3 was expected. The RTL passed every run in Verilator and in the
four-state simulator, and the synthesized netlist passed the same run.

The cause was the mode coalescer's update of one block's field in the open
line, a part-select at a variable offset::

    work_modes[2*s2_block +: 2] = s2_mode;

Yosys reads it correctly, but writes it back as a select that starts at a
negative offset (``s2_mode[$signed(-2*block) +: 64]``), and Verilator reads
such a select as offset zero. Every block but block 0 of a line therefore
lost its mode in that flow. A ten-line test gave the same result for offsets
-2, -4 and -6. The field now enters through a shifted mask, which Yosys
proves equal to the old module (560 points), and the written Verilog holds no
negative select. Seven reads of the tag engine that could index past entry
11 at ``TAG_ENTRIES`` = 12 now read views padded with zeros, so every tool
reads the same value (commit 52aa269).

The mutant check then judged both levels (run from commit 52aa269 with the
uncommitted top changes of R05 in the tree).

The table below gives the catch rates against the bars.

============  ===================  ==================  ==========================
Level         All (bar 85%)        Control (bar 70%)   Result
============  ===================  ==================  ==========================
swamphen_wbu  25 of 30 (83.3%)     19 of 20 (95%)      fails the first bar
wbu_slice     24 of 30 (80%)       13 of 20 (65%)      fails both bars
============  ===================  ==================  ==========================

Most survivors sit on tag-line entries 6 to 11, which the runs seldom fill,
on a granule written only by its last byte, and on credits held short. They
are answered with better tests, not with changes to the design. The
behaviour of the negative select is a fault of the flow's simulator path, so
the RTL avoids the construct.
