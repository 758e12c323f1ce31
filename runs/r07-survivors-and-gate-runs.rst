==========================================
R07 Tests for survivors, and random starts
==========================================

The mutants that survived R03 were answered with tests. A new run,
``entries``, fills all twelve tag-line entries of every slice under a
3,000-cycle return, writes sixteen raw lines in turn, rewrites lines while
they close so that new entries land in every position, and checks the idle
close and a stalled queue. Random partial masks now write only the first
or the last byte of a granule, and the metadata run sweeps a fill in bank 3
against a read of its index by another line (commit 751e862). The runs
take about 9 s of the 40 s budget in Verilator.

The table below gives the catch rates before and after (bars 85% and 70%).

============  ================  ================  ================  ================
Level         All, R03          All, R07          Control, R03      Control, R07
============  ================  ================  ================  ================
swamphen_wbu  25 of 30          28 of 30          19 of 20          20 of 20
wbu_slice     24 of 30          28 of 30          13 of 20          17 of 20
============  ================  ================  ================  ================

Of the survivors left, two at the slice (a closing one-hot bit and the
reserved-update term of the ingress idle flag) cannot change an output,
by the reasoning that an entry never closes in the cycle its return merges
and that a reserved update always keeps the tag engine busy. Two only add
a macro read or write of the same data in a cycle, one needs a
write-back acceptance to land in the very cycle that entry 0 is allocated,
and the top's two need skew between synchronizer bits or a rule that
``l2_ready`` is high whenever every condition holds, which the
specification does not state. None is removed by a change to the design.

Gate-level simulation from random starts (the sign-off's ``gatesim``)
failed in two ways. At the top, all 28 runs stopped at the first edge on
slice assertions that judged random state before reset had acted; they
now wait for every stage of the slice's reset (commit a706248, netlists
unchanged). In five runs at both levels the tag region read wrong, but the
fault was in the testbench: Verilator 5.046 evaluates ``A[k]`` of a
conditional expression ``A.exists(k) ? A[k] : d`` before the test and
inserts the key with the array's default, which a random start makes
random. Plain ``if`` statements replaced those reads. With both changes
all 28 runs passed at both levels on the synthesized netlists (scratch
configurations, before the commits; the final netlist's runs need the
routed database and were not run).
