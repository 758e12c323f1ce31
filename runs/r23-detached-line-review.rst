==========================================
R23 Review of the detached-line change
==========================================

DR-29 changed the metadata banks after the plan's review: a miss buffer
that waits for its fill is detached when another key reads its index. The
change had been checked only by the bank's Murphi model and the
testbench written with it, so it was reviewed as the plan was, apart from
its authorship and from only the requirements and the Datasheet's and
Interface document's sections on the banks, the mode link, the fabric
link, the flush and the resets. Five given cases and others were worked
through them, and the review reported eight findings. The design review
(section 6) lists them as DR-33 to DR-40, with the four weaknesses DR-41
to DR-44 that reading the RTL against them showed.

Directed runs
-------------

Each finding and each given case got a directed test in the top-level
testbench, written from the Datasheet apart from the RTL's authorship. They
form three new runs, which the sign-off's bench now lists. The
results on the RTL of commit 0196c36 are below.

==================  ======================================================  =======
Run                 Cases                                                   Result
==================  ======================================================  =======
``detached``        flush at a detached index, fill over another line, two  passed
                    detached lines and a third message, own key after
                    detaching, fill swept over the detaching read, victim
                    from the write-back register, whole line at a detached
                    index with no buffer free
``link_resets``     frst_n and mrst_n alone with a detached line, a fill    failed
                    owed through 16 mrst_n resets, a flush cut by mrst_n,
                    flush and base writes at each fclk edge of mrst_n, a
                    request not yet sent across frst_n
``flush_traffic``   a flush under one-block misses from all four slices     failed
                    to one bank
==================  ======================================================  =======

The two failing runs gave these lines in the sign-off's bench (partial run
on commit 2f6cdea)::

    fail run/test=link_resets: BENCH FAIL 11 errors, after: ERROR mclk 9642 fclk 9178:
      a fill owed through 16 resets of mrst_n alone: the fill requested before the
      resets completed the miss made after them
    fail run/test=flush_traffic: BENCH FAIL 1 errors, after: ERROR mclk 29520 fclk 28103:
      a flush under sustained partial traffic to bank 0 did not end in 24000 cycles
      of traffic

Diagnosis
---------

Three faults were found in the top's RTL.

- The flush controller's state resets with mrst_n, and so does the inbound
  FIFO, which holds complete packets. A flush that mrst_n meets, or a flush
  write whose data beat ``fab_in_`` takes on one of the four fclk edges
  before the reset reaches its ready, is never answered (DR-34). The fabric
  does not see mrst_n and waits for its flush done.
- The bank's read port takes turns between the walker and the messages, but
  a freed miss buffer goes to whichever reads in the cycle it frees. After
  an install the walker cannot read in that cycle, so every buffer went to
  the waiting partial message: 373 of 376 freed buffers in 24,000 cycles
  (DR-35).
- The 4-bit epoch steps at every mrst_n alone, so 16 resets return it to
  the value of a fill still owed (DR-36).

Reading the RTL for these also showed a flush write ignored when it reaches
the controller in the cycle before the previous flush done retires (DR-44).
A scratch copy of the testbench reached that window at a 4 ns mclk in 3 of
6 seeds. The other findings (DR-33, DR-37 to DR-40) the RTL already met;
their documents were worded otherwise.

Fixes
-----

Each change has its reason from a failing run, as the Datasheet's section
22 asks after freeze.

=========  ============================================================  ==========
Commit     Change                                                        Flip-flops
=========  ============================================================  ==========
319e48c    flush owed on fclk, which only frst_n resets; the flush runs  5
           again after the banks' tag walk
4876696    mrst_n alone steps the epoch only once a fill request has     1
           been sent in it; the fabric answers within 3 us and drops
           what it owes at frst_n
7262b6d    a walker refused a buffer is owed the next one unless it      2 a bank
           took the last one, and no message reads while it is owed
0bda8a6    a flush write taken while a flush is owed is dropped, and     1
           one that arrives while a flush runs is run after it
fb74630    documents only: the wording of DR-33, DR-37 to DR-43          -
=========  ============================================================  ==========

The top then synthesizes to 27,634 cells of its own (27,484 before, against
a ceiling of 33,000), with 15 more flip-flops, and its synthesized netlist is
proved equal to the RTL. The bank model takes the buffer turns and the
full-mask read at a detached index. ``make model`` passed every run that
must pass and failed every run that must fail, for its listed reason.

=============================  ==========  ============
Model run                      States      Before
=============================  ==========  ============
``tagline``                    3,700,798   3,700,798
``metabank_flush``             6,404,563   6,124,272
``metabank_reset``             2,273,102   2,182,174
``metabank_flush_reset``       10,021,172  9,620,616
``metabank_index_wait``        1,088,618   1,088,618
=============================  ==========  ============

With the fixes all 12 runs of the testbench pass (commit 9e4a09d), and
``link_resets`` and ``resets`` pass with seeds 1 to 10. The testbench then
also judged what the Interface document now promises:

- a base write that mrst_n empties from the port is lost, and one whose
  data beat waits for ``fab_in_ready`` is in force after the reset;
- the mclk ports are low 1 ps after each mclk edge of mrst_n and 1 ps after
  its assertion, where before a reset that fell on an mclk edge was read
  too early (seed 8);
- the fabric model drops the fills it owes at frst_n in every run and fails
  a run in which it would answer later than 3 us;
- a flush written again at once on each flush done, with the done behind up
  to eight held fill requests and mclk slowed up to four times, gets exactly
  one flush done each time (5 of 12 rounds failed on the RTL before
  0bda8a6);
- 16 mrst_n pulses back to back while a fill is owed step the epoch once,
  and the old fill does not complete the new miss.

Each new check was seen to fail on a bad input: a wrong expectation, a
wrong stimulus, or the RTL before its fix.

The top's layout with the fixes
-------------------------------

The top was laid out again from the fixed RTL on the same flow (commit
13eb74b), and detailed routing did not close: 22,205 violations at the
first pass and 7,200 after seven rounds, all in x = 80 to 160 um above
y = 199.8 um, the port strip over slice 0. Extraction then refused the
layout::

    [ERROR RCX-0577] 1634 faults of the layout; no parasitics are kept.

The cause was in the clock tree stage. It delays the slices' clock by up
to half the gap between setup and hold into them, and it read hold at the
slow corner only::

    clock tree: into the slices setup 8.8 ps and hold 42.2 ps, output ports setup ...
    u_slice0 clocked 28.4 ps later by 1 buffers

At the fast corner, which binds hold, that buffer left ``l2_valid[0]`` into
slice 0 at -8.4 ps. Hold repair then turned the input buffers of about
1,800 slice pins into delay cells (96.6 ps at SS each), and the repair on
the global routes, which started at -65.2 ps (TNS -1,047.5 ps), added 5,404
buffers. About 1,190 of them sat on the mode-link lengths in the 5.4 um
strip above slice 0, which grew from 1,828 to 3,027 cells and reached 183%
of its routing room. The netlist change only moved the figures past that
point. The stage now reads both corners and takes hold into the slices at
the worse of the two (commit a9eb815), so on this netlist the slices get no
delay buffer. The tree itself is the same.

==========================================  =====================  ===================
Stage (909 ps at SS)                        Before a9eb815         After
==========================================  =====================  ===================
Clock tree, delay into the slices           28 to 31 ps            none
Repair stage, WNS / TNS                     -39.7 / -201.3 ps      -3.0 / -3.0 ps
Global route before repair, WNS / TNS       -65.2 / -1,047.5 ps    -27.2 / -87.0 ps
Repair on the global routes, buffers added  5,404 and 1,338 hold   0 and 2,037 hold
Cells in the strip over slice 0             3,027                  1,226
Detailed route, violations                  7,200 left             4,025 to 0
Routed and extracted, WNS at 909 / 952 ps   not extracted          +13.4 / +35.8 ps
Hold at FF                                  -                      +9.9 ps
==========================================  =====================  ===================

The top then has 53,854 instances and 6,666.5 um2 of standard cells (R19:
56,424 and 6,861 um2), and SLVT is 609 cells (1.4%, one cell in R19).
Placed, it meets 952 ps by +49.2 ps and 909 ps by +27.7 ps. The ECO stage
touched 0 of 53,854 instances, and the equivalence checks of the placed
netlist against the RTL and of the ECO netlist against the routed one
passed. The slice's files are unchanged.

The top's base configuration was then run whole in the project's checkout,
with the locked limits beside it and ``--record``, against the slice's run
of R22 in the same checkout (commit 144174d, build of a9eb815). It ended in
SIGNOFF OPEN with 27 checks passed, open only on the rows of
signoff/pending::

    OPEN  ir           0 of 2 items passed, 1202 s
            fail drop/VDD: 7.3716 % (at most 2.5), 51.6 mV at u_slice3 (559.908, 103.14) [open: tool: ...
            fail drop/VSS: 7.5441 % (at most 2.5), 52.8 mV at u_slice1 (281.508, 103.14) [open: tool: ...
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN swamphen_wbu (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

All 12 bench runs passed, and so did the crossing check with the new
synchronizer, levels, coverage and the mutant draw, whose survivors are
the same two as before (1 and 107). The figures against the release
candidate's top are below.

===========================  ==================  ==============
Figure                       Release candidate   R23
===========================  ==================  ==============
Setup at 952 ps              +48.0 ps            +32.4 ps
Hold                         +4.3 ps             +10.1 ps
Power                        308.3 mW            308.0 mW
Cell area                    6,549.8 um2         6,355.3 um2
Synthesized cells            27,472              27,622
Drop, sign-off (VDD / VSS)   7.37% / 7.54%       7.37% / 7.54%
Drop, own check              2.01% / 1.24%       2.01% / 1.24%
===========================  ==================  ==============

The drop is the 'tool:' row's: the worst nodes are slices 3 and 1 at their
centres, where the sign-off puts each slice's whole 61.93 mW, as the
reproduction in R10 showed. The project's own check on the same layout,
which spreads each slice's current over its supply pins
(``make ir-top``), reads 2.01% at slice 3's pins and 1.24% at slice 2's
against 2.5%. The goals are the unaligned streams of DR-30, 906 stall
cycles and 75 cycles per 32 blocks, as before.

A partial run of the top's 1.10 GHz configuration on the same layout (its
ECO stage touched nothing) checked frozen, slack, corners and electrical,
and passed all four. Slack at 909 ps with 28.6 ps of setup uncertainty is
+8.8 ps, against +24.3 ps for the release candidate's top, and hold is
+10.1 ps. Its other checks were not run.

The own checks ran on the same build, each with its test on a bad input,
and passed: flat timing in all four sessions (worst setup crossing 42.4 ps
at SS, worst hold 9.9 ps at FF), the clock tree, SLVT 609 of 43,171 cells
(1.41%) in the top, 72 of 72 chains shifted in the placed and routed
netlists (lengths 794 to 985), and no control output unknown after reset.
The bench coverage of the top was 99.7% of lines and 99.5% of branches.

CI trials from fresh clones with an empty HOME passed all 9 steps on
commit 144174d (590 s) and on commit 4562210 (579 s). The mutant draws of
both levels in them left the same survivors as before.

Not run
-------

The own drop check at 909 ps (``make ir-top-eco``) refuses this layout,
because the power table that it reads is that of the release candidate's
top::

    IR_TOP cannot run: the power table and the layout differ: 172988 rows name no instance ...

It needs a whole run of the fixed top's 1.10 GHz revision, which has not
been made. The fixed top's 1.10 GHz revision has had no whole sign-off run, and the
commits after 0196c36 have not been through ``make signoff`` from a clean
checkout.
