==============================================
R32 Full opening list and close by replacement
==============================================

No testbench run held all 16 places of the tag engine's opening list, and
none closed an entry by replacement, the one branch of the engine that
coverage missed besides a default (R28, R29). Two directed cases now reach
both on every slice, at the end of the ``entries`` run (commit fc5154d).
The RTL is unchanged.

Cases
-----

A full list needs withdrawn reads. Line A's read is taken and its return
held back for 3,000 cycles, line B's read is offered and held by
``ch_tr_ready``, and lines C to P are written whole behind it. Each of them
closes with every granule pending, withdraws its read and keeps its place
until the return pointer passes it (Datasheet, section 7.2). Six raw blocks
of lines Q and R follow.

A close by replacement needs a block admitted while another block that
needs an entry is past S2. Eleven holder lines take one raw block each and
merge their returns within a few cycles. Line X then takes the last free
entry, and line Y, admitted in the next cycles against the free count that
X has not yet used, finds none and closes the holder idle longest.

The checks are listed below.

=================  ============================================================
Case               Checks
=================  ============================================================
full list          ``l2_ready`` low for 50 cycles with a block offered while
                   every place is held; Q's read offered only after A's
                   return is taken and R's only after B's; lines C to P
                   written back once with no read offered or taken; every
                   tag line in the channel model's memory
replacement        the holders written back idle longest first; line 0 read
                   and written back twice, its second read after its first
                   write-back; every tag line in the channel model's memory
=================  ============================================================

Each check failed on a changed copy of the tag engine, run in the
simulator with the new cases.

=====================================  ===========================================
Changed engine                         First failure
=====================================  ===========================================
room in the list always given          slice 0 l2_ready 1 with 0 blocks offered,
                                       expected low while every place is held
a withdrawn place kept live            slice 0 requested tag line 052e00e after 2
                                       reads of it, with 1 of its write-backs
                                       accepted
victim chosen by index                 slice 0 wrote its tag lines back in the
                                       order '{2, 1, 3, ...}, expected the
                                       holders 0 to 10 first and in turn
victim freed without its write-back    slice 0 requested tag line 052e800 after 2
                                       reads of it, with 1 of its write-backs
                                       accepted
=====================================  ===========================================

A copy of the engine with a message on each condition showed both reached
on every slice: the full list for about 2,500 cycles, and two replacements
a slice, the second for line 0 written again, whose write-back came 48
cycles after its block, short of the 64 idle cycles.

Sign-off groups
---------------

``make bench`` passed all 12 runs. The sign-off's bench, coverage and
mutant groups ran on both levels at commit fc5154d, and all passed.

=========================  ==================  ==================
Figure                     R29                 R32
=========================  ==================  ==================
slice lines, branches      99.4%, 99.3%        99.68%, 99.66%
top lines, branches        99.5%, 99.5%        99.68%, 99.66%
slice mutants, control     93.3%, 85%          96.7%, 85%
top mutants, control       96.7%, 95%          96.7%, 95%
=========================  ==================  ==================

The only branches left uncovered are the defaults of two case statements
(wbu_tag_engine.sv and wbu_config.sv). The slice's survivor 14, the reset
value of a place's live bit, is now caught. Survivors 18, 92, 107 and 110
of the slice and 1 and 107 of the top remain, as judged in R12, R16, R20
and R29.

Weaknesses
----------

- While every place was held, each slice accepted five raw blocks whose
  updates waited, four in the tag-update FIFO and one in the engine's
  register behind it. Datasheet, section 7.1, described only the FIFO and
  now states the register too.
- The replacement case relies on the ingress admitting Y against a free
  count that X has not yet used. A stricter ingress would make Y wait for
  an idle close, and the write-back order would still pass, so only the
  48-cycle note and coverage show that replacement took place.
- A victim must have merged its return. Reads are issued and returned in
  opening order, so an OPEN entry is never idle longest while a later one
  is MERGED, and no case tests that part of the rule.
- The full-list case assumes 16 places, as the Datasheet gives for 12
  entries.
- These figures come from the sign-off groups alone. The whole run R30 was
  of commit 7c7bfdf, before these cases.
