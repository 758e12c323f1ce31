=============================
R20 Survivors of the new draw
=============================

The sign-off's mutant check on the RTL of commit 136f416 passed its bars at
both levels and left three new survivors: numbers 25 and 108 of the slice's
draw and number 107 of the top's. Each was put by hand into a scratch copy of
the RTL and taken through the nine testbench runs in the simulator and in
Verilator, with every output port traced and compared with the design's
trace. Data, mask and address were compared only in cycles in which their
valid is high. None of the three is caught by a check written from the
specification, so the testbench is unchanged. Survivors 16 and 92 of the
slice's draw are the two that R12 showed to change no output.

Survivor 25 holds ``close_onehot[10]`` at 0 as the condition of
``entry_state[e] <= ENTRY_CLOSING``. In the elaborated RTL that condition
drives four select inputs of entry 10's state logic. One enables the
CLOSING write, and three keep the later writes (MERGED, the release and the
end of DRAINING) out of a closing cycle. Read as the CLOSING write switched
off, the entry stays OPEN or MERGED when it closes and still meets the rule
that closed it, so it is queued for write-back again in every cycle with
queue room (427 times in slice 0 of the entries run, against 18 in the
design). The copies still queued after the first is accepted carry the
words of the next line that takes the entry. The entries run fails on it in
both simulators, at its step with sixteen raw lines in turn::

    ERROR mclk 13532 fclk 12883: interleaved lines: slice 0 tag line 0128000 block 0 granule 0 holds d, expected 6
    BENCH FAIL 177 errors

The run also fails with the mutation on any one of the twelve entries or on
any one slice alone, either in the tags of that step or with blocks left
unaccepted at a later one. It fails as well with the whole branch taken out
of the chain, so that the later writes act in its place.

The draw's mutant passed all nine runs in the sign-off, so it acts on one of
the three other inputs. Each of them lets a later write land in a cycle in
which entry 10 closes, and the later write then wins. None of their
conditions can hold in such a cycle. A return merges only into an OPEN
entry, and the merge keeps that entry out of every closing rule while it
lasts. A release and the end of DRAINING need an entry that is CLOSING or
DRAINING, and neither state can close. In the nine runs the entries of the
four slices closed 3,824 times, never in a cycle in which the same entry
merged, was released or left DRAINING. Copies with each of the three writes
freed passed all nine runs in both simulators, with port traces equal to the
design's.

Survivor 108 drops ``update_reserved == '0`` from the ingress's ``idle``,
which is used only in ``slice_idle`` and so only sets the drained flag of a
disabled slice. A reserved update belongs to a block between its acceptance
and the tag engine's taking its tags. While the block is in S0 to S2 it also
holds a queue place, which keeps ``queue_reserved`` above zero, and while it
waits in the tag-update FIFO the engine's own idle is low. Whenever the
dropped term is false, another term of ``slice_idle`` is therefore false
too. In the nine runs the mutant's ingress flag differed from the design's
in 4,653 cycles, all of them in the entries run, and ``slice_idle`` differed
in none. The copy passed all nine runs in both simulators with port traces
equal to the design's. R07 reached the same conclusion for this term by
reasoning alone.

Survivor 107 holds slice 2's ``u_write_queue.idle`` at 0 in ``slice_idle``,
so the slice never drains and its clock never stops. That is the effect of
the top's survivor 108 in R16, which held the drained flag itself low. The
copy passes all nine runs, but its port traces differ from the design's in
two ways, both in timing. After every mrst_n, slice 2's ``l2_ready`` rises
one cycle before the other slices' (mclk 273 against 274 after the first
reset of every run). The design's slice drains in the first cycle out of
reset, while the top holds ``cfg_enable`` low for the banks' walk, and its
clock stops with the ingress's free-entry count and queue-room flag still at
their reset value of zero. Once enabled it needs one cycle to load them
before ``l2_ready`` can rise, whereas the mutant's running clock has loaded
them already. Slice 2's registers after the first reset show it::

    design  mclk 272 rst_n 1 enable_q 1 drained_q 1 gate 1 free_entries 0 queue_room 0 ready_q 0
    design  mclk 273 rst_n 1 enable_q 1 drained_q 0 gate 1 free_entries 12 queue_room 1 ready_q 0
    mutant  mclk 273 rst_n 1 enable_q 1 drained_q 0 gate 1 free_entries 12 queue_room 1 ready_q 1

Every later difference in the config and resets runs starts at such a reset,
after which the traffic is one cycle apart. A slice that drains after
traffic stops with both registers current, and re-enabling it gives the
same timing in both designs. With the mutation moved to slice 0, which the
config run disables and enables four times in mid-traffic, the traces again
differ only from the resets on.

The second difference is the one that R16 found. In a scratch step of quiet
flushes, flush done came 3 to 5 fclk cycles later with all four slices
disabled (510 and 511 cycles against 506 and 507) and within a cycle
whenever any slice was enabled. The Interface document requires only that
``l2_ready`` rise within 300 mclk cycles after mrst_n and not before the walk
has ended (section 10.1), and it bounds neither a flush nor the answer to
``cfg_flush``. The slice clock is seen at no port, so the mutant stays a
survivor. The earlier ready was not reported in R16, and its survivor 108
shows it too, because it holds the same flag low.

The table below lists the scratch copies and what the nine runs showed in
both simulators.

==============================================  ==========================  ==========================================
Scratch copy                                    Nine runs                   Ports against the design
==============================================  ==========================  ==========================================
25, CLOSING write of entry 10 off               entries fails, 177 errors   differ from the entries run's mclk 3698
25, MERGED write freed in a closing cycle       pass                        equal
25, release write freed in a closing cycle      pass                        equal
25, end of DRAINING freed in a closing cycle    pass                        equal
108, ingress idle without the update term       pass                        equal
107, slice 2's queue idle held at 0             pass                        slice 2's ``l2_ready`` a cycle early after
                                                                            mrst_n
==============================================  ==========================  ==========================================

At commit 136f416 the slice's draw stands at 28 of 30 (all) and, of its 21
control mutants, 18 caught, number 101 found equivalent by the check, and
92 and 108 survived. The top's stands at 29 of 30 and 19 of 20. No test was
added, so a new mutant check should give the same figures.

The testbench and its run list are unchanged, and ``make bench`` takes
11.4 s for the nine runs. The mutant check was not run again. The mutant's
logic in the sign-off's mutated netlist was not traced, so which input
survivor 25 acts on is inferred from the runs and not seen. The conditions
behind survivors 25 and 108 were checked only in the nine runs at seed 1,
and no formal proof was run. Survivor 107's running clock costs power, which
no test sees, and neither its reset timing nor the flush length is checked,
since the specification leaves both free.
