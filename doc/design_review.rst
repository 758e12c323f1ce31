==========================
swamphen-wbu Design Review
==========================

1. Review
---------

The plan of swamphen-wbu was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. A second review of the plan
added six cases. Writing the Murphi models added three more, and work on the
RTL found four later ones. Each row gives the failing case, its severity, the
fix now in the Datasheet or the reason for none, and the test or run that
covers it.

Section numbers refer to the Datasheet. Tests are runs of the top-level
testbench (``workload`` and ``test=NAME``). Model runs are those of
``make model`` (Datasheet, section 20). Rows marked *open* are checked only on
the routed layout.

2. First review
---------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-01
     - high
     - Slices 0 and 1 stream from blocks 0 and 32. Both lines map to bank 0,
       so in half of all 32-cycle windows two updates a cycle hit one bank on
       alternating words, and each slice falls to about half rate.
     - A mode coalescer in each slice sends one message for each line, so a
       sequential stream sends one message per 32 blocks (section 8).
     - ``workload`` with a different start offset on each slice,
       ``compressible_stall_cycles`` = 0
   * - DR-02
     - high
     - Two slices miss two lines on one bank index a cycle apart. Both fills
       install and the second overwrites the first unevicted. An update to a
       victim between its eviction and the fill is lost, and a victim held in
       the open word is evicted from a stale macro copy.
     - The new tag is written at miss time marked fill pending. A message for
       a busy buffer's line merges into it. One for its index with another key
       first waited, and now detaches the waiting line (DR-29). The victim is
       taken from the write-back register when it is there (sections 10.2 to
       10.4).
     - Model runs ``metabank_*`` and ``metabank_no_detach``, and
       ``test=metadata`` with two slices alternating lines on one index
   * - DR-03
     - high
     - Raw writes at a 2 KiB stride with 200-cycle reads admit blocks against
       the last free entry, and two of them reach S2 with no entry. A raw
       buffer written twice finds its lines closing and has nowhere to put
       the tags.
     - ``l2_ready`` requires free entries to outnumber the blocks in S0 to S2
       and counts the tag-update FIFO. A block for a closing line takes a new
       entry at once, and only its read waits (sections 4, 7.2).
     - Model run ``tagline``, and ``test=tagline`` with strided raw writes under
       long reads and a raw region written twice
   * - DR-04
     - high
     - Four lockstep compressible streams miss in every bank every 32 cycles.
       With both miss buffers held for fills of about 62 cycles, each slice
       falls to about 0.55 blocks a cycle.
     - A full-mask message installs its line with no fill, and only partial
       lines wait for a fill (section 10.3).
     - ``workload`` with fills after 100 to 300 fclk cycles,
       ``compressible_stall_cycles`` = 0
   * - DR-05
     - high
     - A block is written whole and stored packed, then bytes 0 to 7 are
       written as a partial write, which goes raw. Memory holds 8 new bytes
       over the packed format and the mode says raw.
     - None in the unit, whose requirements send partial writes raw. The rule
       that the L2 sends a partial write only to a block stored raw is stated
       in the Integration Notes, section 2.
     - ``test=partial``: the channel model flags a partial write to a packed
       block, and a violating stimulus shows the flag firing
   * - DR-06
     - high
     - mrst_n falls while the fabric sends a fill. ``fab_in_ready`` stays high
       for a few fclk cycles, a header is taken and dropped, and its data beat
       is read as a header. A registered ``l2_ready`` still accepts a block at
       the first reset edge.
     - Asynchronous-assert, synchronous-release reset synchronizers in both
       domains, readies and valids forced low by the reset, one FIFO entry for
       each packet, and an fclk packet assembler reset only by frst_n
       (sections 3, 12.5).
     - ``test=resets``: mrst_n alone in mid-traffic and mid-packet, frst_n
       alone in mid-traffic, an access in the first cycle after each reset
   * - DR-07
     - high
     - During a flush four evictions wait in the outbound FIFO with their
       lines already clean, and frst_n empties the FIFO. A fill request sent
       again after frst_n makes the fabric return an old copy to a later miss.
     - Packets retire only when the fabric has taken them and are sent again
       in order after frst_n. Fills carry the buffer number and an epoch, and
       stale fills are dropped. A flush marks a line clean only when its
       eviction retires (sections 12.2, 12.3).
     - Model runs ``metabank_reset``, ``metabank_flush_reset`` and
       ``metabank_no_epoch``, and ``test=resets`` with frst_n during a flush and
       during outstanding misses
   * - DR-08
     - high
     - A flush walk finds only the victim at an index whose new line waits in
       a miss buffer, reads a stale copy of the open word and sends flush
       done. A following mrst_n loses those modes.
     - A flush drains the slices' open lines, waits for every miss buffer
       that holds flushed modes, detached or not, and takes the open word
       first at each index (section 13.2).
     - Model runs ``metabank_flush`` and ``metabank_walk_detached``, and
       ``test=config``: flush under traffic, then mrst_n, then the fabric
       memory compared with the reference model
   * - DR-09
     - high
     - A disabled slice's root clock gate stops, and re-enabling never reaches
       its ``cfg_enable`` register behind the same gate. mrst_n cannot reset
       it either.
     - The enable register, drained flag and gate enable are on the ungated
       clock, and the gate is enabled by enable, not drained, reset or
       ``scan_en`` (section 9).
     - ``test=config``: disable and enable a slice in mid-traffic, and mrst_n
       while it is disabled
   * - DR-10
     - medium
     - A base optimized only for 952 ps fails every endpoint with less than
       about 42 ps of slack at 909 ps, which in the 512-bit stages can exceed
       the 4% of instances that the ECO may touch.
     - The base flow places and repairs against 909 ps with SLVT held to
       about 10%, and is signed off at 952 ps (section 18).
     - Placed timing at 909 ps in the run records of the trial netlist, of
       R17 (slice -37.5 ps, top +42.1 ps) and of R19 (slice -36.7 ps, top
       -13.4 ps), and instances touched in each ECO round (212, 0.38%, on
       the top of R10 in R18; none on the tops of R17 and R19), which the
       ECO stage holds to 4%
   * - DR-11
     - medium
     - A sequential raw line has all 128 granules pending after 32 cycles,
       before its read returns. The entry closes and the late return has no
       owner.
     - DRAINING: the entry is reused only after its return has arrived and
       been dropped (section 7.1).
     - Model runs ``tagline`` and ``tagline_no_draining``, and ``workload`` with
       reads returned after 64 to 200 cycles
   * - DR-12
     - high
     - A horizontal cut through a 48.5 um centre column crosses about 1,670
       wires against 1,010 M5 tracks, and 1,146 south pins land in the same
       width.
     - Slice of about 125 x 180 um with a centre column of at least 57 um, a
       south band of at least 15 um holding the tag engine beside its pins,
       and the tag-line macro at the south end of the west column (section
       16.2).
     - Global route of the slice with no overflow and detailed routing with
       no violations (runs R06, R09 and R19); congestion map in the run
       record of R04. The slice's sign-off routing check passes (R09, R19)
   * - DR-13
     - medium
     - The plan's storage at 16 entries is about 12,000 flip-flops and 36,000
       cells for a slice against the requirements' 26,000, and the first
       outline is too small.
     - The first synthesis sets ``TAG_ENTRIES``, the storage is trimmed where
       the function allows, and the outline is sized from the count. The
       ceiling in the limits stays at twice the estimate (sections 17, 21).
     - First synthesis counts of both levels in the run table, with the
       chosen ``TAG_ENTRIES`` and its reason
   * - DR-14
     - high
     - The top region draws at least 27 mW in 50 x 177 um. Scaled from a drop
       of 2.7% at 1.6 W/mm2 with bumps at 50 um, the top alone exceeds a 2.0%
       share, while a slice's own drop is about 0.2%.
     - IR drop shared as 0.5% in the slice and 2.5% in the top, with bumps on
       a 40 um pitch for each rail modelled over their 20 um pads (section
       16.5).
     - Slice 0.42% and 0.35% in the sign-off (R09, with two straps added at
       the mask SRAM); 0.66% on VDD on the wider slice of R17, and 0.44% and
       0.34% with its M5 pairs set 4.488 um inside the logic column (R19,
       commit 300b00f); top 0.77% and 0.84% with the slices drawing nothing,
       after the grid from M5 to M9 was widened (1.11% and 0.88% on the
       final layout, R10). With the slices' power spread over their pins,
       the project's own check reads 1.69% and 1.19% (R10), 2.04% and 1.34%
       on the wider slices (R17), and 2.01% and 1.24% on the layout of R19.
       The sign-off puts each slice's power at one node and reads 7.28% and
       7.60% there (R15), and 7.37% and 7.54% on the layout of R19, which
       stands as a 'tool:' row with the own check in its place
   * - DR-15
     - medium
     - Reserving every third M7 track leaves 192 nm between reserved tracks,
       too little for any M7 strap wider than 32 nm, so the top has no M7
       power.
     - The reserved third is contiguous vertical bands at a pitch of at most
       25 um, with M7 straps between them (section 16.4).
     - Floorplan check in CI of the reserved M7 share and band pitch; the
       top's grid keeps two pairs of M7 straps between the bands and no
       power inside them (33.4% reserved, R10)
   * - DR-16
     - medium
     - The slice's ``mclk`` pin at the middle of its west edge sits behind a
       macro that blocks M2 and M4, and a bank's western macro faces its
       neighbour's blockage with all of its pins.
     - Slice west pins in the north band's part of the edge, and the top's
       data and tag macros in two columns facing a shared logic channel
       (sections 16.2, 16.3).
     - Floorplan check in CI of pin sides, pin access and macro orientation;
       both levels route with no violations, with the macros on their pins'
       M4 tracks and two M4 pitches between stacked top macros (R06, R10,
       R19)
   * - DR-17
     - low
     - With ``TAG_ENTRIES`` = 8 the incompressible figure holds only while
       tag-line reads return within a bounded time.
     - The Datasheet states the read latency that the chosen count supports:
       402 cycles for 16 entries and 266 for the chosen 12 (section 7.6).
       Counting the four entries that ``l2_ready`` keeps free, 8 entries would
       support 130 cycles.
     - ``test=tagline`` with reads returned after 200 cycles
   * - DR-18
     - low
     - Each tag-line write-back drops ``l2_ready`` for one cycle, so a
       compressible stream right after raw traffic can lose a cycle for each
       open entry.
     - Accepted and stated (section 19). The workload measures streams after
       traffic has settled.
     - ``workload``
   * - DR-19
     - low
     - A write-combining register that wrote through on every update would
       need about 36 macro accesses per line against 33 to 34 cycles.
     - The register goes back to the macro only when an update needs another
       word (section 7.4).
     - ``workload``, ``incompressible_cycles_per_32`` at most 34

3. Second review
----------------

The cases of the second review are listed below. Each held for the plan, and
each fix is in the Datasheet.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - high
     - A partial message misses and its fill request is taken and retired.
       frst_n then changes the epoch, and the old fill is lost or dropped.
       Only unretired packets were sent again, so the buffer waits forever,
       its index blocks other lines, credits run out and ``l2_ready`` stays
       low.
     - After frst_n every miss buffer that still waits for its fill requests
       again with the new epoch, retired or not (section 12.3).
     - Model run ``metabank_resend_some``, and ``test=resets`` with frst_n while
       a fill is outstanding
   * - DR-21
     - high
     - One raw block opens an entry with 4 of 128 granules pending and its
       read takes 150 cycles. The entry closes when idle for 64 cycles and
       writes back a line whose other 124 granules are whatever the macro
       held, over the tags of 31 other blocks.
     - Idle and replacement closing only in MERGED. An OPEN entry closes
       early only with all 128 granules pending (section 7.3).
     - Model run ``tagline_close_open``, and ``test=tagline`` with an isolated raw
       block and a 150-cycle read
   * - DR-22
     - high
     - A disabled slice stops its clock before the last message's credit
       returns, so the credit is lost and after four disables ``l2_ready``
       never rises. An entry still draining sees its return transferred but
       not taken, and later returns match the wrong entries.
     - The drained flag is set only when all four credits are back, every
       entry is FREE and no return is outstanding (section 9).
     - ``test=config`` with five disables and enables under raw traffic
   * - DR-23
     - high
     - Line A is open and newer than the macro. Messages for B, C and A, all
       hits in one bank, arrive in consecutive cycles. A is not yet written
       back when the third message reads it, so A's update is lost, and B's
       write-back has no place to wait.
     - A displaced line waits in a write-back register, which is compared
       with the victim of a miss. A message that needs a read waits until the
       register is empty (section 10.2).
     - Model run ``metabank_no_register``, and ``test=metadata`` with B, C, A
       back to back
   * - DR-24
     - high
     - The fabric takes an eviction's header and holds ``fab_out_ready`` low,
       then mrst_n falls alone. The data beat is lost and the fabric reads the
       next header as line data. Inbound, ``fab_in_ready`` falls between fclk
       edges and a beat can be lost.
     - The fclk side finishes a started outbound packet from a register that
       mrst_n does not clear, and ``fab_in_ready`` sees mrst_n through an fclk
       synchronizer (section 12.5).
     - ``test=resets`` with mrst_n between the beats of an eviction and near
       an fclk edge during an inbound packet
   * - DR-25
     - high
     - During a flush the walker sends dirty line X. A message changes X
       before the eviction retires, and the walker then marks X clean, so a
       later replacement drops the new mode.
     - The clean mark is cancelled by any other tag write at that index after
       the walker's read. A message that only updates the open word leaves the
       mark, because the open word's write-back sets the dirty bit again
       (section 13.2).
     - Model run ``metabank_clean_blind``, and ``test=config`` with a flush under
       traffic and ``fab_out_ready`` held low

4. Found by model checking
--------------------------

The models of the flush as first written found the cases below (Datasheet,
section 20.3). Each fix is in the Datasheet.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - high
     - The walker reads dirty line X and sends it. A miss on another line
       replaces X before the eviction retires. Only messages for X cancelled
       the clean mark, so the mark writes X's tag over the new line, whose
       modes are then read as X's.
     - Any other tag write at the index cancels the mark (section 13.2).
     - Model run ``metabank_clean_key``, and ``test=metadata`` with a flush, a
       miss on the same index and ``fab_out_ready`` held low
   * - DR-27
     - high
     - Packets wait to be sent and their owners send them in any order. A
       fill request for X passes the victim eviction of X and returns older
       modes, and a victim eviction with X's newer modes can pass the
       walker's older copy.
     - Evictions, the walker's included, are sent in the order they were made
       and ahead of fill requests (section 12.2).
     - Model run ``metabank_evict_any``, and ``test=metadata`` as above with
       ``fab_out_ready`` held low
   * - DR-28
     - high
     - As DR-27, but both evictions are lost in frst_n and their owners send
       them again in the other order.
     - After frst_n the packets that had not retired are sent again from the
       head of the list in their original order (section 12.3).
     - Model run ``metabank_resend_any``, and ``test=resets`` with frst_n
       during a flush under traffic

5. Later changes
----------------

The cases below were found after the RTL was written, by the top-level
testbench, by the first placement of the top and by checking the RTL against
the Datasheet. The architecture change of DR-29 was checked in the bank's
Murphi model and by the testbench, and then reviewed as the plan was
(section 6). DR-30 is not yet fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-29
     - high
     - Four sequential streams start in mid-line. A slice's partial first line
       misses and waits 100 to 300 fclk cycles for its fill. Another slice's
       line on the same bank and index waits for that buffer (DR-02), which
       blocks its four-entry queue in the top. Its credits run out,
       ``l2_ready`` falls, and the 16-cycle idle rule then sends partial lines
       that miss again. Streams 48 blocks apart stalled for 3,492 cycles.
     - A message with another key no longer waits for the index. Its read
       detaches the waiting buffer, which keeps its key, mask and modes, merges
       later messages for its key and sends its line as an eviction once the
       fill arrives. Only a partial message waits, and only for a free buffer.
       The flush walker reads again a dirty line found with no free buffer
       instead of waiting before every read (sections 10.4, 13.2).
     - ``test=unaligned`` at offset 48 (0 stall cycles), model runs
       ``metabank_no_detach`` and ``metabank_detached_merge``, and
       ``metabank_index_wait``, which restores the old wait and passes
   * - DR-30
     - high
     - Streams 40 blocks apart put the partial first and last lines of slices
       1 to 3 all in bank 0. With two lines already waiting for fills there, a
       third partial message waits for a free buffer in the bank's input
       register for up to about 330 cycles, and every slice's messages to bank
       0 wait behind it, so the slices run out of credits. Seeds 1 to 3 stall
       for 592 to 1,474 cycles.
     - No fix yet. The fill packet's one-bit buffer field allows two fills in
       flight for each bank, so a fix needs more line storage in each bank,
       with fills matched by key, or messages that can pass one that waits.
       Four buffers with a two-bit field cut the stall to 2 cycles but put
       the top at 36,059 cells, over its ceiling of 33,000, and were not
       taken. Passing does not help, because victims need buffers too.
     - ``test=unaligned`` at offset 40, which fails; trial of four buffers in
       run R11
   * - DR-31
     - high
     - The top's message queues used the slice's ``md_valid`` and ``md_data``
       directly in their count logic. The path leaves the top, passes the
       slice's output gate and comes back to the queue count, about 1.2 ns at
       placement against the ECO period of 909 ps.
     - ``md_valid``, ``md_data`` and ``md_flushed`` enter registers in the top,
       and ``md_credit`` stays registered at both ends. The credit round trip
       grows by one cycle, to ten cycles from one block to the next that can
       use the credit. A sequential stream holds at most two of its four
       credits, so no credit is added (section 8).
     - ``workload``, ``compressible_stall_cycles`` = 0, and flat timing across
       the hierarchy
   * - DR-32
     - high
     - A partial message misses and requests a fill with epoch 0. mrst_n
       asserts alone, and the epoch restarted at 0 with the banks. After the
       reset a miss with the same key takes the same buffer, and the fill
       requested before the reset matches it and installs the old line.
     - The epoch is kept through mrst_n and steps at every reset of either
       domain alone. After both resets, as at power-up, it may take any value,
       because the fabric owes no fill (section 12.3).
     - ``test=resets`` with fills outstanding across mrst_n alone. The stale
       fill carries the fabric's current line there, so a wrong match would not
       show, and no directed test covers the rule yet

6. Review of the detached-line change
-------------------------------------

DR-29 changed the architecture after the plan's review, so it was reviewed
in the same way, apart from its authorship and from only the requirements
and the Datasheet's and Interface document's sections on the metadata
banks, the mode link, the fabric link, the flush and the resets. The
review worked five given cases and its own through them step by step,
with concrete keys, indexes, buffers and epochs, and stopped at its faults.
Each case then got a directed test, written from the Datasheet apart from
the RTL's authorship, and the RTL was read against each finding. The
findings are listed below. Three of them failed their tests on the RTL of
commit 0196c36 and were fixed at their cause (section 22 of the Datasheet
lists the changes). Every test below passes on the fixed RTL, with which
the top was laid out again (run R23) and signed off in the release runs
(runs R24 and R26).

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-33
     - high
     - Two lines wait for fills in bank 0, one of them detached by a whole
       line LB that is now the open word. A whole line LC then reads the
       detached line's index with no buffer free, as the full-mask rule of
       section 10.2 reads, and its victim LB needs a buffer to be evicted.
     - None in the RTL, which applies the full-mask rule only to buffers
       that still hold their index: LC waits until a buffer frees, then
       evicts LB. Section 10.2 is worded so.
     - ``test=detached`` (whole line at a detached index), passes
   * - DR-34
     - high
     - mrst_n asserts alone while a flush waits for a detached line's fill,
       or while ``fab_in_`` takes the data beat of a flush write. The flush
       state resets, or the inbound FIFO is emptied with the complete
       packet, and no flush done is ever sent, while the fabric, which does
       not see mrst_n, waits for it.
     - The fabric port keeps a flush owed on fclk, which mrst_n does not
       reset, and the flush controller runs the flush again after the banks'
       tag walk (sections 12.5 and 13.2, commit 319e48c). Base and enables
       writes that the reset empties are lost, as the Interface document now
       says.
     - ``test=link_resets`` (flush cut by mrst_n, writes at each fclk edge of
       mrst_n); failed before the fix
   * - DR-35
     - high
     - All four slices send one-block misses to bank 0 while a flush's walker
       finds a dirty line with both miss buffers busy. Turns on the read port
       do not give the walker a buffer: each freed buffer goes to the partial
       message that waits for it, and the flush was not done after 24,000
       cycles of traffic.
     - The walker, refused a buffer, is owed the next one that frees unless
       it took the last one, and no message reads while it is owed (section
       10.2, commit 7262b6d). The bank model takes the same rule. The flush
       then ends 3,355 cycles after its write under the same traffic.
     - ``test=flush_traffic``, failed before the fix; model runs
       ``metabank_flush`` and ``metabank_flush_reset``
   * - DR-36
     - high
     - A partial miss requests a fill, which the fabric holds. mrst_n asserts
       alone 16 times, and the 4-bit epoch returns to its value. A later miss
       takes the same buffer, and the old fill matches it and installs the
       old line over modes evicted in between.
     - mrst_n alone steps the epoch only once a fill request has been sent in
       it (section 12.3, commit 4876696). The Integration Notes bound the
       fabric's fill latency at 3 us and have it drop the fills that it owes
       at frst_n, which the testbench's fabric model now checks.
     - ``test=link_resets`` (16 pulses back to back while a fill is owed);
       failed before the fix
   * - DR-37
     - medium
     - A fill for a waiting buffer reaches the bank in the cycle in which a
       message with another key reads the buffer's index. The Datasheet and
       the Interface document disagree on whether the fill waits, and one
       reading both installs and detaches the buffer.
     - None in the RTL: a fill offered at the index stops the read and is
       installed first, and one that arrives while the read resolves waits,
       and is then sent as an eviction. The documents now say so.
     - ``test=detached`` (fill swept over the cycles around the read),
       passes
   * - DR-38
     - medium
     - A fill request is made, cannot be sent because ``fab_out_`` is held,
       and frst_n alone then steps the epoch. The request could leave with
       the old epoch and its fill be dropped, leaving the buffer waiting.
     - None in the RTL, which writes the epoch into a packet when it is
       loaded for sending and again when it is sent again. Section 12.3
       says so.
     - ``test=link_resets`` (request not sent across frst_n), passes
   * - DR-39
     - medium
     - A miss takes the line in the write-back register as its victim. If
       the register's macro write still followed, a stale copy of the line
       would sit at the index under the miss's tag.
     - None in the RTL, which empties the register without a write. Section
       10.3 says so.
     - ``test=detached`` (victim from the write-back register), passes
   * - DR-40
     - low
     - Section 10.2 said that a line waiting for its fill never makes a
       message with another key wait, while a partial message does wait for
       a free buffer when two waiting lines hold both.
     - Section 10.2 reworded.
     - ``test=detached`` (two detached lines and a third message), passes

The five given cases below were found to hold, each with its directed
test, all of which pass.

============================================  ====================================
Case                                          Covered by
============================================  ====================================
a flush reaches the index of a detached line  ``test=detached`` (flush at a
                                              detached index)
frst_n alone while a detached line's fill     ``test=link_resets`` (frst_n with a
is in flight                                  detached line)
mrst_n alone while a detached line's fill     ``test=link_resets`` (mrst_n with a
is in flight                                  detached line)
a fill for a detached line whose index now    ``test=detached`` (fill over
holds another key, dirty or clean             another line)
a message for the detached line's own key,    ``test=detached`` (own key after
and the order of its eviction                 detaching)
============================================  ====================================

Reading the RTL against these findings showed four more weaknesses, listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 8 55 30

   * - ID
     - Severity
     - Weakness
     - Disposition
   * - DR-41
     - low
     - A miss writes its tag with the dirty bit set, where section 10.3 says
       that a whole line's tag is written clean. No port shows the
       difference, because the line is written back or evicted before the
       index is read again.
     - Section 10.3 states what the RTL does (commit fb74630).
   * - DR-42
     - medium
     - frst_n alone empties complete packets waiting in the inbound FIFO,
       configuration writes among them, while the configuration registers
       keep their values. Interface section 10.2 names only half-received
       packets.
     - Interface section 10.2 states it, and the Integration Notes have the
       fabric repeat its configuration writes after frst_n (commit fb74630).
   * - DR-43
     - low
     - After frst_n the RTL sends again a fill request whose buffer no longer
       waits, and the bank takes its fill without a change; section 12.3 said
       such a request is dropped.
     - Section 12.3 states what the RTL does, and section 20.5 the model's
       other rule (commit fb74630).
   * - DR-44
     - medium
     - A flush write that reaches the configuration block in the cycle before
       the previous flush done retires is ignored, and never gets its flush
       done. The window is one mclk cycle behind a fabric that answers flush
       done at once.
     - The fabric port drops a flush write taken while a flush is owed, which
       that flush's done answers, and the controller runs a write that
       arrives while a flush runs after it (section 13.2, commit 0bda8a6).
       ``test=link_resets`` writes flush at once on each flush done, behind a
       pile of retirements with mclk slowed, and failed before the fix.


7. Faults found after release 1.0
---------------------------------

The cases below were found in the RTL of release 1.0 by working the
Interface document's rules through it. The repairs change what the ports
show after mrst_n and add registers to the tag engine and the top's reset
paths. They were checked by the tests below and by the whole sign-off run
R28, and not by a separate review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - DR-45
     - high
     - A tag-line return is offered with other bits until ``ch_tret_ready``
       rises, or withdrawn and offered again. The engine merged
       ``ch_tret_data`` while ready was low and wrote those bits into the
       tag region.
     - Ready rises from a register while a read is outstanding, and the line
       is captured only in its transfer cycle (Datasheet, section 7.6).
     - ``test=tagline`` (cases a and b), offers changed while ready is low
       in every run, R27
   * - DR-46
     - high
     - mrst_n alone, then raw traffic from the first cycle of ``l2_ready``.
       The registers had returned to base 0, so the first blocks of each
       slice wrote their tags into ordinary data at the bottom of the
       channel's space. Power-up had the same window.
     - No slice is enabled before the fabric's base write after mrst_n
       (Interface, section 9.4).
     - ``test=resets`` (mrst_n of 2 to 8 cycles, and power-up with the
       base write held back), R27
   * - DR-47
     - high
     - A reset lands at a clock edge while a packet is pushed into a fabric
       FIFO. The asynchronously asserted reset fed the push, so the slot's
       storage and the Gray pointer could see it on different sides of the
       edge and publish a partly written packet.
     - The top's logic resets from a registered copy of each domain's
       synchronized reset, and only the port's ready and valid take the
       synchronizer's output (Datasheet, section 3).
     - ``make reset-crossing``, which failed on 1,873 registers before the
       repair, R27
   * - DR-48
     - low
     - The sign-off's crossing entry for the fclk reset into mclk described
       an asynchronous reset of an mclk synchronizer, where the RTL takes
       the reset, inverted, as data into ``u_sync_fclk_reset``.
     - The entry names that synchronizer under its scheme.
     - sign-off crossings check, R28
