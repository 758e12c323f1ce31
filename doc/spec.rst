======================
swamphen-wbu Datasheet
======================

1. Design
---------

swamphen-wbu is the writeback unit of one HBM3E front end of a GPU. The GPU
carries 32 of these units, and each unit serves four HBM3E channels. The unit
takes 64-byte write blocks from four L2 slices and sends them to the four
channel controllers. A full block that fits one of the compressed encodings is
packed with its memory tags inline and protected by a Reed-Solomon code. Every
other block is written raw, and its tags are merged into a tag line of the
tag region in memory. The 2-bit mode of every block is recorded in a
mode-metadata cache in the top, which fills from and evicts to the fabric.

The unit is built in ASAP7 as two levels: four identical channel slices and a
shared top. The requirements estimate about 115,000 cells and 32 SRAM macros as
placed, and section 17 derives the sizes from the design. The table below lists
what each part contains.

================  =====  ===============================================================
Part              Count  Contents
================  =====  ===============================================================
Channel slice     4      fit detector, packer, RS encoder, write data queue,
                         tag-region engine, mode coalescer
Top               1      four mode-metadata banks, 4x4 crossbar, fabric link,
                         configuration registers, port buffers, reset synchronizers
================  =====  ===============================================================

Every port, packet and register format, and the outcome wherever requests
meet, are given in the Interface document. The neighbours' obligations are in
the Integration Notes.

2. Levels, clocks and modes
---------------------------

The names below are used in the RTL, the constraints, the sign-off
configurations and the limit files.

================  ======================  ==========================================
Item              Name                    Notes
================  ======================  ==========================================
Top level         ``swamphen_wbu``        top module
Partition         ``wbu_slice``           hardened once, placed as ``u_slice0`` to
                                          ``u_slice3``
Memory clock      ``mclk``                1.05 GHz at base, 1.10 GHz after the ECO
Fabric clock      ``fclk``                1.0 GHz, asynchronous to mclk
Resets            ``mrst_n``, ``frst_n``  active low, one for each clock domain
Functional mode   ``func``                main mode, also the mode for power
Scan shift mode   ``shift``               both clocks at 100 MHz, ``scan_en`` = 1
Sizing parameter  ``TAG_ENTRIES``         tag-line entries per slice, in ``wbu_pkg``
================  ======================  ==========================================

``TAG_ENTRIES`` is 12, set at the first synthesis (section 21) from the 16
that were planned. The requirements accept 8 to 32. The entry count moves the
slice size more than any other choice (about 700 cells for each entry).
Section 7.6 gives the tag-line read latency that each entry count supports.

The RTL, netlist function, floorplan, macros, pins and clock tree are frozen
before the 1.10 GHz ECO. The ECO may resize, swap Vt, buffer and move cells on
at most 4% of the instances of each level, so every pipeline stage is designed
for the ECO period (section 18).

3. Resets
---------

Each reset input passes through a ``wbu_reset_sync`` (two non-scan flip-flops,
asynchronous assertion, release on the clock) in each domain that it resets.
Logic behind the synchronizers uses synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. It resets from a registered copy of its
domain's synchronized reset, so that a reset which lands at a clock edge
reaches every register, the fabric FIFOs' storage and pointers among them, on
the same edge. Only the forcing of the ports takes the synchronizer's output
directly. Every input ready and output valid of an
mclk port is forced low directly by the asserted reset, so no port accepts a
transfer in the cycle that a reset starts. The fabric port is the exception:
its ready and valid are driven by fclk logic, which sees mrst_n only through an
fclk synchronizer, so that a reset of the mclk domain can never cut a beat
(section 12.5). The slice receives ``mrst_n`` already synchronized by the top.

The configuration registers and the base-written flag reset with mrst_n
(Interface, section 9.4). What each reset does on its own,
as seen at the ports, is specified in the Interface document, section 10.

4. Slice pipeline
-----------------

A block is accepted when ``l2_valid`` and ``l2_ready`` are both high on a rising
mclk edge. Acceptance is decided by credits, so the pipeline from acceptance to
the write data queue never stalls. ``l2_ready`` comes from a register and is
high only while every condition below holds:

- the write data queue has room for every block in flight plus one tag-line
  write-back;
- a mode-link credit is free for a block that opens a new mode line;
- the tag-update FIFO has room for every block in flight;
- the free tag-line entries outnumber the blocks in S0 to S2 (a block is known
  to be raw only at S2);
- ``cfg_enable`` is high and the slice is not in reset.

The stages below each fit the ECO period of 909 ps at the slow corner with OCV
and uncertainty.

=======  ==================================================================
Stage    Work
=======  ==================================================================
S0       input register (data, mask, tags, address), mode-line key compare
S1       detector: zero and repeat compares, base-delta subtractions,
         per-lane range checks
S2       detector: fit flags reduced, smallest encoding chosen (raw when
         the mask is not all ones), mode to the coalescer, raw tags to the
         tag-update FIFO
S3       packer: header, tags and payload placed by encoding
S4, S5   RS encoder: check bytes as XOR trees, split over two stages
S6       write into the write data queue
S7       queue macro read
S8       two-entry output buffer
S9       ``ch_wr_`` output register
=======  ==================================================================

Cycle 0 is the cycle in which ``l2_valid`` and ``l2_ready`` are high, and
``ch_wr_valid`` is first high in cycle 9 for a compressible block when the
queue is empty and ``ch_wr_ready`` is high. The limit is 12 cycles, because the
channel's write-drain scheduler assumes it.

5. Encodings and packed format
------------------------------

Only full writes (mask all ones) are tested for a fit. The encodings are tested
in parallel and the smallest payload wins. The table gives each encoding in
order of preference. Its code and the byte layout of a packed block are given
in the Interface document, section 5.

=============================  =============  ==========
Encoding                       Payload bytes  Mode
=============================  =============  ==========
zero block                     0              zero
one 8-byte value repeated      8              repeat
8-byte base, 1-byte deltas     16             base-delta
4-byte base, 1-byte deltas     20             base-delta
8-byte base, 2-byte deltas     24             base-delta
4-byte base, 2-byte deltas     36             base-delta
8-byte base, 4-byte deltas     40             base-delta
none, or a partial write       raw 64         raw
=============================  =============  ==========

The base is the block's first word of the base width. Each delta is a word
minus the base, modulo the word width, and must fit the delta width as a signed
value. A delta is kept for every word, the first one included. A zero block is
encoded as zero, never as a repeat. Every payload is at most 40 bytes, so every
encoding that applies fits the 56-byte limit of the requirements.

A packed block carries a 2-byte header, the four tags, the payload padded with
zeros and four check bytes. The code is a shortened RS(255,251) over GF(2^8)
with field polynomial 0x11D (alpha = 2) and generator
g(x) = (x - alpha^0)(x - alpha^1)(x - alpha^2)(x - alpha^3), so a block with two
byte errors can be corrected. The 60 bytes before the check bytes are the
message, byte 0 being the coefficient of highest degree, and the check bytes
are the remainder of m(x) x^4 divided by g(x).

A raw block is written as received, with its mask, and its tags go to the tag
region (section 7).

6. Write data queue
-------------------

The queue holds 128 entries bound for ``ch_wr_``. Entry k lives in bank k mod 2
at word k div 2. A bank is two 64x256 macros side by side, holding data bits
255:0 and 511:256. The two-port 128x64 macro holds each entry's byte mask on
its own write and read ports. The 26-bit address and a one-bit kind (block or
tag-line write-back) are held in clock-gated registers, 27 bits for each entry.

Writes have priority. A read that meets a write in the same bank waits one
cycle, after which the occupancy is odd and the two banks stay apart. The
two-entry output buffer keeps ``ch_wr_valid`` steady through that cycle.
Entries leave in the order they entered, so blocks leave a slice in acceptance
order.

7. Tag-region engine
--------------------

7.1 Entries
~~~~~~~~~~~

The engine holds ``TAG_ENTRIES`` entries. An entry holds a 26-bit line address,
a 128-bit pending-granule mask, its state, and two words of the tag-line macro
(one 64x256 macro, two words for each entry, so 32 entries at most). The line
address and the line layout are given in the Interface document, section 6. A
raw block updates a granule's tag only where its mask writes at least one byte
of that granule. A raw block whose mask is all zero does not reach the engine.

Raw tags from S2 enter a four-entry tag-update FIFO. Behind it, the engine holds
the update that it applies in a register, and applies it in the first cycle in
which it can join an entry or take a free one. Up to five updates therefore wait
while none can. The entry states are listed below.

===========  ==================================================  ==============================================
State        Meaning                                             Leaves when
===========  ==================================================  ==============================================
FREE         unused                                              an update for a line with no open entry
                                                                 takes it (to OPEN)
OPEN         read requested or waiting to be requested,          its return is merged (to MERGED), or all 128
             return not merged                                   granules are pending (to CLOSING)
MERGED       return merged                                       it closes (to CLOSING)
CLOSING      line queued for write-back                          the write-back is accepted on ``ch_wr_``
                                                                 (to DRAINING if its return is still
                                                                 outstanding, else to FREE)
DRAINING     closed before its return                            the return arrives and is dropped (to FREE)
===========  ==================================================  ==============================================

7.2 Updates and reads
~~~~~~~~~~~~~~~~~~~~~

An update whose line matches an OPEN or MERGED entry joins it: each granule it
writes becomes pending with the new tag, a newer tag replacing an older pending
one. An update for any other line takes a FREE entry, including a line whose
entry is CLOSING or DRAINING. A new entry's ``ch_tr_`` read waits while any
entry of the same line is CLOSING, so that every earlier write-back of that
line has been accepted on ``ch_wr_`` before the read is requested. The channel
completes a read after every write that it accepted earlier (Integration Notes,
section 3), so the return holds those write-backs.

Waiting reads may be requested in any order. The engine keeps a FIFO of the
entries with a read outstanding, in request order, and matches each return to
its head. A return for an OPEN entry fills every granule that is not pending
and the merged line is written into the macro. A return for a CLOSING or
DRAINING entry is dropped. An entry that reaches CLOSING before its read has
been requested withdraws the read, which is then never offered on ``ch_tr_``.
The engine lists the entries in 16 places in the order they opened. A place is
held until its entry's return is taken or, for a withdrawn read, until every
earlier return is taken, and an update that needs a new entry waits while all
16 places are held.

7.3 Closing
~~~~~~~~~~~

An entry closes in three cases:

- all 128 granules are pending, in OPEN or MERGED, and no merge is needed;
- it is MERGED and has been idle for 64 cycles;
- it is MERGED, idle longest, and a new line needs an entry while none is FREE.

An OPEN entry whose granules are not all pending never closes before its return
is merged, because the rest of its line is not yet known. Closing reads the
entry's two words and queues the whole line as a write with mask all ones to
the line address. That write takes one queue slot, for which the ingress holds
``l2_ready`` low for one cycle.

7.4 Write-combining register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit register holds the macro word last updated and goes back to the macro
only when an update needs another word, so updates in sequence need no macro
access. A return merge and a closing read take the register's word in place of
the macro's when it holds one of the entry's words, because the macro's copy is
older.

7.5 Drained
~~~~~~~~~~~

The engine is drained when every entry is FREE. A FREE entry has no read
outstanding, so no return is then owed to the slice (section 9).

7.6 Supported read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sequential incompressible stream opens a new line every 34 cycles (32 blocks
and two lost slots, section 19). Its entry is taken when the first block's tags
reach the engine, requests its read one cycle later and closes when the last
block makes all 128 granules pending, about 40 cycles after it was taken.
``ch_tret_ready`` is already high when the return is offered, so the return is
taken in the cycle of its offer, and an entry that closed before it stays
DRAINING until then. An entry is therefore held for T = max(40, L + 6) cycles,
where L counts the cycles from the one in which ``ch_tr_`` accepted the read to
the first one in which ``ch_tret_valid`` is high. At full rate S0 to S2 hold
three blocks, so ``l2_ready`` needs four free entries, and the stream keeps
full rate while ceil(T / 34) entries are no more than ``TAG_ENTRIES`` - 4.

The read latency that each entry count keeps at full rate is listed below. The
figure for 12 entries was measured (run R27), and the others follow from T.

=============  ==================  ================================
TAG_ENTRIES    Entries for lines   Read latency L kept at full rate
=============  ==================  ================================
16 (planned)   12                  up to 402 cycles
12 (chosen)    8                   up to 266 cycles
8              4                   up to 130 cycles
=============  ==================  ================================

R27 ran the testbench's ``workload`` run, four aligned sequential
incompressible streams, with every return offered exactly L cycles after its
read was accepted. It measured 34 cycles for 32 blocks at L = 264 and 266, and
35 at L = 268 and 270. With 12 entries, tag-line reads that return within 266
mclk cycles therefore keep the incompressible figure of section 19. That is
253 ns at 1.05 GHz and 242 ns at 1.10 GHz, and covers the 64 to 200 cycles that
the channel is specified to take.

8. Mode coalescer and mode link
-------------------------------

The slice keeps one open mode line: a 23-bit metadata key, a 32-bit written
mask and 64 bits of modes. A block whose key matches merges into it. A block
with another key, 16 cycles without a block for the line, a drain or
``cfg_flush`` sends the open line over ``md_`` as one message and opens the
next. Keys are compared at S0, so a block that opens a new line takes a credit
at acceptance, and the old line's message leaves at S2 once its last mode is
known. A sequential stream sends one full-mask message for every 32 blocks.

The slice starts with four credits after reset, takes one for each ``md_valid``
and gets one back for each ``md_credit`` pulse. The top returns a credit when a
bank takes the message from that slice's four-entry queue. The link is
registered at both ends: ``md_valid``, ``md_data`` and ``md_flushed`` enter
registers in the top, and ``md_credit`` leaves one. A credit taken by a block in
cycle 0 comes back in time for a block accepted in cycle 10 when the message's
bank is free, so random traffic, which opens a line with every block, is limited
to four blocks in ten cycles. After a burst of four, such traffic sustains one
block in three cycles, because the open line holds one credit. A sequential
stream holds two credits at most (its open line and the message of the line
before), so the other two cover a message that waits about 64 cycles at its
bank. Full rate is promised only for
sequential streams. On ``cfg_flush`` the slice sends its open line once the
modes of every block accepted up to that cycle are in it, then pulses
``md_flushed``.

9. Slice enable
---------------

When ``cfg_enable`` falls, the slice stops accepting, finishes every block in
flight, closes every tag-line entry, drains the queue and sends its open mode
line. The drained flag is set only when all four mode credits are back, every
tag-line entry is FREE and no tag-line return is outstanding. The root clock
gate then stops the slice clock. The ``cfg_`` input registers, the drained flag,
the flush answer and the gate enable stay on the ungated clock. The gate is
enabled by ``cfg_enable``, by a slice that has not drained, by reset and by
``scan_en``. When ``cfg_enable`` rises the clock restarts and acceptance
resumes. A slice leaves reset disabled. The top holds ``cfg_enable`` low until
the banks' tag walk has ended (section 10.1) and the fabric has written the
tag-region base since mrst_n (Interface, section 9.4), so ``l2_ready`` stays
low until then. A change of ``cfg_tag_base`` applies to raw blocks accepted
afterwards. Open entries keep their line address.

10. Metadata banks
------------------

10.1 Storage
~~~~~~~~~~~~

The top holds four banks. Each is a direct-mapped cache of 256 lines with one
256x64 data macro (a line holds the 2-bit modes of 32 blocks) and one 256x32 tag
macro. Both macros are single-port. The key, bank, index and tag of a message
and the tag word format are given in the Interface document, section 8.

A bank keeps the line that it last updated in an open-word register. A line
moved out of the open word waits in a write-back register until it is written
to the macros. Each bank has two miss buffers. After mrst_n each bank writes
its 256 tag entries invalid before it takes a message.

10.2 Bank cycle
~~~~~~~~~~~~~~~

A bank is a two-stage pipeline. In stage A it takes one message, chosen round
robin among the four slice queues, and either merges it or reads the data and
tag macros at its index. In stage B, one cycle later, it resolves that read.
The macro ports go to one user in each cycle, in this order:

1. the tag write of a miss resolved in stage B;
2. one of the write of the write-back register (data, and tag with the dirty
   bit set), the install of a fill and the clean mark of the flush walker, in
   an order that the design may choose;
3. the flush walker's read or a message's read, by turns, and only while the
   write-back register is empty.

The bank model checks every order left free above, and none of them loses or
reorders modes. The walker and the messages must still take turns, or a flush
under traffic either stops the traffic or never ends. Turns on the read port
are not enough on their own. Under sustained partial misses both miss buffers
stay busy, and a buffer that frees would always go to the partial message that
waits for it. The walker and the messages therefore also take miss buffers by
turns. A walker that reads a dirty line with no buffer free is owed the next
one, unless the last buffer allocated went to the walker, and no message reads
while the walker is owed a buffer. At a dirty line the walker thus waits at
most for the release of the two buffers that were busy when it was first
refused there.

A message in stage A is handled as follows:

- its key matches the open word, after the merge of stage B in the same cycle:
  it merges into the open word under its mask (the one-cycle bypass, so
  back-to-back updates to one line never stall);
- its key matches a miss buffer waiting for its fill, detached or not
  (section 10.4): it merges into the buffer. In a cycle in which that buffer's
  fill could be taken, either the message or the fill waits one cycle, and the
  design may choose which;
- otherwise it reads the macros and moves the open word, if any, into the
  write-back register.

A message that needs a read waits while any of these holds:

- the write-back register holds a line, or the ports go to another user;
- no miss buffer is free, unless the message has a full mask and its index
  holds another key's line that waits for its fill and has not been detached,
  because such a read finds no victim;
- a fill is offered in that cycle for a buffer that waits at its index and has
  not been detached. The fill is taken and installed first, so that the read
  finds the installed line as its victim;
- the walker is owed a miss buffer.

A line that waits for its fill never holds its index against a message with
another key. Such a message waits only for the conditions above, and one with a
full mask needs no free buffer. Because a read waits until the write-back
register is empty, no read ever returns a line older than the register's copy.
The register is compared only with the victim of the miss that moved it there.

10.3 Hits and misses
~~~~~~~~~~~~~~~~~~~~

A hit merges the message into the line read and makes it the open word. A miss
writes the new tag, valid and dirty, into the tag macro at once. A message
with a full mask installs its line as the open word with no fill. A partial
message takes a free miss buffer, writes its tag marked fill pending and
requests a fill. The victim is the valid line at the index. Its modes come
from the write-back register when it is there, and it is evicted if it is
dirty or came from that register. A miss with a dirty victim takes a miss
buffer even with a full mask, because the buffer owns the eviction until it
retires.

The dirty bit of a full-mask install cannot be seen. Its line is always
written back dirty from the write-back register or evicted from it, and no
read reaches its index while the line is in the open word or that register.

When the victim comes from the write-back register, the register is emptied
as the miss resolves. If the register's write took the ports in that same
cycle, the miss's tag write replaces its tag in the next cycle, before any
read can reach the index.

When a fill arrives for a waiting buffer, the fields that no message wrote take
the fill's values and the line is installed dirty. A miss buffer retires when
its line is installed and every packet it sent has retired (section 12.2). A
buffer whose fill arrives drops a fill request that it has not yet sent.

10.4 Detached lines
~~~~~~~~~~~~~~~~~~~

A message with another key at an index whose line waits for its fill takes the
index at once. Its read finds the fill-pending tag and resolves as a miss with
no victim. The waiting buffer is detached: its line leaves the arrays, and the
buffer keeps its key, mask and modes and goes on waiting. The new message then
installs its line as the open word when its mask is full, or takes a free miss
buffer and requests its own fill when it is partial. A fill for a waiting
buffer that has not been detached waits while a read of its index resolves,
because that read detaches the buffer, so that the buffer never installs and
detaches in the same cycle.

A message whose key matches a detached buffer merges into it, as for any
waiting buffer. When the detached buffer's fill arrives, the fields that no
message wrote take the fill's values, and the result is sent as an eviction
instead of being installed. The eviction uses the buffer's victim slot, so the
fill waits until the buffer's own victim eviction, if any, has retired. The
buffer retires when that eviction retires. From the cycle in which the fill is
taken, a message for that key is an ordinary miss, and its fill request leaves
after the eviction because evictions go ahead of fill requests (section 12.2).
A detached buffer stays busy for the flush (section 13.2) and requests its fill
again after a link reset like any waiting buffer (section 12.3).

Two miss buffers hold at most two lines that wait for fills. A partial message
that finds both busy waits for one in the bank's input register, and every
slice's messages to that bank wait behind it.

11. Crossbar
------------

Each slice has a four-entry message queue in the top, filled from the slice's
``md_`` register. Each bank takes one message per cycle from the queues whose
head maps to it, round robin among the four slices. A slice's messages reach
their banks in the order the slice sent them. The order among slices is free.
A credit goes back to the slice on ``md_credit`` when a bank takes its message
from the queue.

12. Fabric link
---------------

12.1 Crossing
~~~~~~~~~~~~~

The fabric port carries packets of 64-bit beats on fclk. Each direction crosses
between the clocks through an eight-entry asynchronous FIFO with Gray pointers,
one whole packet (two beats and a beat count) to an entry. The packet types and
fields are given in the Interface document, section 9.

An inbound beat is registered straight behind the pins, in the packet
assembler's header register and in the FIFO entry that follows the published
ones. Both load in every cycle in which they are free, and only one flip-flop
samples ``fab_in_valid``. The assembler and the write pointer act on the beat
in the next fclk cycle, so no write enable waits for a port input.
``fab_in_ready`` comes from a register and is high only while the FIFO, as the
fclk side sees it, has a free entry for a beat taken in the next cycle besides
one for the beat that may be taken in the current cycle. At most eight packets
wait in the FIFO and a ninth in the mclk output register.

The signals that cross between mclk and fclk are listed below. Every
synchronizer is a ``wbu_sync`` or a ``wbu_reset_sync``, and the constraints
bound each path into the first stage of a ``wbu_sync`` by one mclk period with
no hold check.

===================================  ============  ==============================================
Signal                               Direction     Scheme
===================================  ============  ==============================================
``mrst_n``, ``frst_n``               into both     reset synchronizer in each domain (section 3)
fclk reset, as a level               fclk to mclk  two-flop synchronizer (section 12.3)
FIFO write and free pointers         both          Gray code, two-flop synchronizer
clearing handshake                   both          levels held until answered, two-flop
                                                   synchronizer
FIFO words                           both          read only under the synchronized write pointer
flush-owed bit                       fclk to mclk  level, two-flop synchronizer (section 12.5)
===================================  ============  ==============================================

12.2 Retiring and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every outbound packet enters a list on the mclk side when it is sent, and is
retired from the list only when the synchronized read pointer shows that
``fab_out_`` accepted it. Its owner (a miss buffer or the flush done register)
keeps what it needs to send it again until then. Evictions, the flush walker's
included, are sent in the order they were made and ahead of any fill request.
The fabric processes outbound packets in order, so a fill request follows every
earlier eviction of the same line, and an older copy of a line never follows a
newer one.

12.3 Epoch and replay
~~~~~~~~~~~~~~~~~~~~~

A 4-bit epoch counter in the mclk domain increments when the mclk side sees that
the fclk side was reset. It also increments when mrst_n asserts alone, but
only if a fill request has been loaded for sending since the epoch last
changed, because no fill of the current epoch is owed otherwise. The epoch is
kept through mrst_n, so a fill requested before a reset of either domain does
not match a miss made after it. After both resets the epoch may take any
value, because the fabric owes no fill.

The epoch comes back to a value after 16 steps, and every fill of that value
must have arrived by then. The fabric drops the fills that it owes when
frst_n asserts (Interface, section 9.3), so only steps by mrst_n alone count.
Each of them needs a fill request in the epoch before it, and a request needs
the tag walk after the last reset and a new miss, about 270 mclk cycles from
the release of mrst_n. Sixteen steps and the new miss that an old fill could
complete take at least about 4,300 mclk cycles, or 3.9 us at 909 ps, longer
than the 3 us within which the fabric answers a fill request. Without the
condition on a loaded request, mrst_n pulses of about four cycles each would
wrap the epoch in about 64 cycles.

After a reset of the fclk side, the list is sent again from its head, in its
original order and before any new packet, with every packet that had not
retired. A fill request carries the epoch in force when it is loaded for
sending, so it goes again with the new epoch. It goes again even when its
buffer has installed its line meanwhile, and the buffer then takes the
answering fill with no install, which costs it one fill round trip. Every miss
buffer still waiting for a fill whose request had already retired, detached or
not, requests again with the new epoch. A fill whose bank, buffer, epoch or key
matches no waiting miss buffer is dropped.

12.4 Flush walker and the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush walker's evictions are held in miss buffers. A dirty line's eviction
takes a free miss buffer until it has retired and the line has been marked
clean, and a dirty line found with no buffer free is read again later. The
ordered sending and replay of sections 12.2 and 12.3 keep an older walker copy
from reaching the fabric after a newer victim eviction of the same line (section
20.3).

12.5 mrst_n and the fabric port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fclk side finishes every outbound packet that it offers when mrst_n asserts
or starts before it sees the FIFOs' clear, from fclk registers that mrst_n does
not clear. The fclk packet
assembler completes a half-received inbound packet after mrst_n ends. A fill
that it delivers then, or that the fabric answers later to a request made before
mrst_n, carries an older epoch (section 12.3) and is dropped. A packet whose
last beat is taken in the fclk cycle before the fclk side sees the FIFOs' clear
is emptied with them, as one taken a cycle earlier would be. ``fab_in_ready`` is
driven by fclk logic that sees mrst_n through an fclk synchronizer, assertion
included, so it changes only on fclk edges. frst_n forces ``fab_in_ready`` and
``fab_out_valid`` low through the fclk reset synchronizer.

The fabric does not share mrst_n, so a flush write must still be answered when
mrst_n empties it from the FIFO or ends its flush. The fclk side sets a
flush-owed bit in the cycle after it takes a flush write's data beat, whether
or not the FIFO keeps the packet, and clears it when a flush done beat is
accepted on ``fab_out_``. A flush write taken while the bit is set is dropped
and leaves the bit as it is (section 13.2). A set and a clear in one cycle
leave it set. Only frst_n resets the bit. The flush controller reads it through
a ``wbu_sync`` in the first cycle after mrst_n in which every bank has walked
its tags, and then runs one flush if it is set (section 13.2). No flush write
can set the bit that late, because ``fab_in_ready`` falls a few fclk cycles
after the assertion and rises only after that cycle. A flush done beat that was
offered before the reset can still clear the bit at any time. If the fabric
takes it only as the walk ends, the bit can still read as set, and a second
flush done follows.

13. Configuration and flush
---------------------------

13.1 Registers
~~~~~~~~~~~~~~

Configuration writes arrive as packets on ``fab_in_``. The registers are the
tag-region base, the slice enables and flush (Interface, section 9.4). The top
sends the base and the enables to each slice on ``cfg_tag_base`` and
``cfg_enable``, registered at both ends. The time a write takes to reach the
slices is bounded in the Interface document, section 9.4.

13.2 Flush
~~~~~~~~~~

A write to the flush register starts a flush, and traffic continues during
it. A flush write is ignored while a flush is owed to the fabric, from the
data beat of the write that started it to the acceptance of its flush done on
``fab_out_``, because that flush done answers it. The fabric port drops such a
write as it takes it, by the flush-owed bit of section 12.5. The flush
controller runs every flush write that reaches it. One that arrives while a
flush runs, which happens only when its data beat came just after that
flush's flush done or after frst_n, starts a new flush once the running one
has ended. The flush runs these steps:

1. It pulses ``cfg_flush`` to every slice and waits for all four ``md_flushed``
   answers and for every message queued before them to be taken by a bank.
2. It waits until each miss buffer that was busy at that point, or that a
   message taken before it takes as the message resolves, has retired. A
   detached buffer counts as busy until its eviction has retired.
3. The walker visits every index of every bank. At each index it first moves
   the open word to the write-back register if the open word is at that index
   and waits for the register to be written. It then reads the line. A line
   that waits for its fill is passed over, because every buffer that held
   flushed modes retired in step 2. A dirty line takes a free miss buffer for
   its eviction. When every buffer is busy the walker reads that index again
   later, so that lines that need no buffer are never held up, and it is owed
   the next buffer that frees (section 10.2).
4. When a walker eviction retires, the walker marks the line clean with a tag
   write, but only if no other tag write at that index (a miss, a write-back
   of the open word or a fill) took place after the walker's read. A message
   that only updates the line in the open word does not cancel the mark,
   because the open word's write-back sets the dirty bit again.
5. After the last index has been read, every eviction made so far has entered
   the outbound list and every walker eviction has retired and been marked,
   the top sends flush done. No buffer that holds flushed modes is busy then,
   detached or not. Buffers that later traffic took may be.

Flush done is sent after the modes of every block accepted before the slices
saw ``cfg_flush`` have reached the fabric, possibly replaced there by newer
modes of the same blocks.

A flush ends however much traffic continues. When the fabric answers fills
within the bound of the Interface document, section 9.3, and takes outbound
beats as they are offered, a miss buffer retires within about 3.1 us of being
taken. The buffer turns of section 10.2 then keep the walker's wait at a dirty
line within that time. In one bank, step 1 waits for at most 20 messages (four
queued from each slice and each slice's open line), each for at most one
buffer's life, step 2 waits for one buffer's life, and step 3 reads 256 indexes
and waits at most one buffer's life at each. A flush therefore ends within
about 1 ms even when every line is dirty and both buffers of every bank stay
busy.

mrst_n ends a running flush with the rest of the mclk logic, and it can empty
a flush write from the fabric port before the write reaches the flush
controller. In both cases the flush-owed bit of section 12.5 is still set
after the reset, and the controller runs one flush once the banks have walked
their tags, so the fabric still receives one flush done. The modes that the
first flush was to save were lost with the reset.

14. Scan and clock gating
-------------------------

The modes are ``func`` and ``shift``. Every functional flip-flop is a scan
flip-flop, except the synchronizers' and reset synchronizers' flip-flops. Chains
are built for each clock domain and level, at most about 1,000 flip-flops each,
and never end on a synchronizer's first stage. A slice has 16 chains. The top
has 8 of its own, 6 on mclk and 2 on fclk, so ``scan_in`` and ``scan_out`` are
72 bits wide. The top passes each slice's chains straight to its bits of
``scan_out``. Its own bits 64 to 71 are tied low in the RTL and are joined to
the top's chains when the layout stitches them. ``scan_en`` drives the test
enable of every clock gate, so every clock runs during shift. SRAMs, clock
gates, synchronizers and reset synchronizers sit behind the wrappers
``wbu_sram_*``, ``wbu_clock_gate``, ``wbu_sync`` and ``wbu_reset_sync``.

15. Memories
------------

The memories are the kit's, placed as hard macros behind wrappers. The project
writes its own behavioural models of them, because the kit's are empty stubs or
have other ports. The table lists them.

====================  ==========  ===================  ===============  ====
Use                   Count       Kit macro            Size (um)        Pins
====================  ==========  ===================  ===============  ====
write data queue      4 / slice   fakeram7_64x256      33.25 x 46.80    523
tag-line buffer       1 / slice   fakeram7_64x256      33.25 x 46.80    523
byte masks, 2-port    1 / slice   fakeregfile_128x64   8.36 x 33.60     212
metadata data         1 / bank    fakeram_256x64       16.72 x 42.00    141
metadata tags         1 / bank    fakeram7_256x32      8.36 x 42.00     77
====================  ==========  ===================  ===============  ====

There are 24 macros in the slices and 8 in the top, 32 in all. Every macro has
its pins on its west edge in R0, on M4, and blocks M1 to M4. Its Liberty is a
single typical view, so SRAM timing carries a 10% derate and every SRAM timing
figure is an estimate. Every SRAM input needs room for a few hold buffers near
its pins.

16. Floorplan and clocking
--------------------------

16.1 Outline
~~~~~~~~~~~~

The die is a rectangle of about 3:1, fixed at RTL freeze. The first estimate is
570 x 190 um. It is refined from the first synthesis so that each partition's
final standard-cell utilization is 52% (standard-cell area with taps, without
fill and decap, over the core area less the macros). From west to east it holds
the top region, about 60 um wide, then slices 0 to 3, each 125 um wide. The
three channels between slices take the rest of the width, about 3 um each at
the first estimate and never more than 12 um. Strips of about 5 um along the
north and south edges hold the top's port buffers, so the height is 180 um of
slice and two strips.

16.2 Slice
~~~~~~~~~~

A slice (first estimate 125 x 180 um) is placed R0 and abuts both strips, so
the die's L2 pins sit directly over the slice's north pins and the channel pins
over its south pins. Two macro columns run along its west and east edges with
their pins facing a central logic column at least 57 um wide. The macro
placement is listed below, from north to south.

===============  =============  ===================================================
Column           Orientation    Macros, north to south
===============  =============  ===================================================
west             MY             queue bank 0 low, queue bank 1 low, tag-line macro
east             R0             mask macro, queue bank 0 high, queue bank 1 high
===============  =============  ===================================================

A full-width band of about 30 um along the north edge holds the input register
and the detector. A full-width band of at least 15 um along the south edge
holds the output registers and the tag engine beside the ``ch_tret_`` and
``ch_tr_`` pins. The packer, RS encoder and queue control fill the central
column. The slice's west pins (``md_``, ``cfg_``, ``scan_``, ``mclk``,
``mrst_n``) sit in the north band's part of the west edge, which no macro
covers.

16.3 Top region
~~~~~~~~~~~~~~~

From west to east the top region holds the fabric link next to the west pins, a
column of the four metadata data macros (MY, pins east), a logic channel with
the bank logic, message queues and crossbar, and a column of the four tag
macros (R0, pins west) against slice 0. The mode links from slices 1 to 3 run
west on M6 over the slices, with repeaters in the channels.

16.4 Routing layers
~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M5 and the top routes M1 to M7. The M7 bands that the
unit keeps free for the chip's crossbar (Integration Notes, section 7) are made
by routing obstructions. The first estimate is an 8 um band every 24 um, which
is 125 of the 375 M7 tracks of each pitch. The top's M7 power straps lie between
the bands.

16.5 Power grids
~~~~~~~~~~~~~~~~

The slice grid has M1 and M2 rails and M3 and M5 straps, with its power pins on
M5. The top grid has M6, M7, M8 and M9 straps and connects to the slice grids
on M5. The top is fed from the power bumps assumed in the Integration Notes,
section 7. The drops of the two grids add, so the IR-drop limit is shared
between them (section 17.4). Macro power for IR drop is 4 mW for each 64x256
macro and 3 mW for each other macro, the requirements' estimates at 1.10 GHz.

16.6 Clocking
~~~~~~~~~~~~~

The pin positions are given in the Integration Notes, section 4. The mclk tree
is balanced from the mclk pin, on the north edge between slices 1 and 2, to the
four slice clock pins and to the top's own mclk registers. Inside a slice the
clock enters at its west pin and passes the slice's root clock gate (section 9).
fclk reaches only the fabric link. Each port
budget (section 17.3) is counted from the mean clock arrival at the port
registers, so skew at the port registers is held with the insertion delay.

17. Budgets
-----------

17.1 Flip-flops and cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section are estimates and are checked at the first
synthesis. The slice's storage, counted from the plan above at 16 entries, is
listed below.

===========================================================================================  ==========
Slice storage                                                                                Flip-flops
===========================================================================================  ==========
S0 to S5 pipeline registers (block, mask, tags, address, fit flags and partial check bytes)  3,800
queue sideband registers (128 x 27)                                                          3,456
queue control, output buffer (2 x 603), ``ch_wr_`` register                                  1,850
tag-line entries (16 x 165)                                                                  2,640
write-combining register, tag-update FIFO                                                    447
return order, ``ch_tr_`` and ``ch_tret_`` registers                                          604
mode coalescer, ``md_`` register, credits                                                    245
configuration inputs and control                                                             100
**total**                                                                                    **13,140**
===========================================================================================  ==========

The top's own storage is listed below.

==============================================================================================  ==========
Top storage                                                                                     Flip-flops
==============================================================================================  ==========
slice message queues (4 x 4 x 117) and ``md_`` inputs (4 x 118)                                 2,340
banks (4 x about 900: stage B, open word, write-back register, two miss buffers, walker marks)  3,600
fabric link (two 8 x 130 FIFOs, pointers, beat registers, assembler, registers)                 2,400
``cfg_`` outputs and credit returns                                                             120
**total**                                                                                       **8,460**
==============================================================================================  ==========

The sizes that follow from these counts are compared with the requirements'
estimates below. Logic cells other than flip-flops are the plan's estimate, and
the limits give twice the requirements' estimate as the planned cells, of
which the sign-off's size check allows 1.5 times.

===========================  ============  ============  =============
Item                         Slice         Top (own)     Whole
===========================  ============  ============  =============
requirements' cell estimate  26,000        11,000        115,000
flip-flops counted here      13,140        8,460
cells from this count        about 36,000  about 14,000  about 165,000
cells in the limits          52,000        22,000
size check's ceiling (1.5x)  78,000        33,000
macros                       6             8             32
===========================  ============  ============  =============

Both levels stay under their ceilings. The slice's count is about 40% over the
requirements' estimate, so ``TAG_ENTRIES`` is set and the storage trimmed
wherever the function allows at the first synthesis, before the planned size is
corrected. The top's mclk flip-flops (about 7,100) would need 8 mclk chains of
at most about 1,000, so the top's chain count is checked at the first synthesis
as well.

17.2 Area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice area is derived below from the kit's cell sizes. A scan flip-flop
(SDFHx1, 1.35 x 0.27 um) takes 0.365 um2, and other cells are taken at a mean
of 0.10 um2 (a 2-input NAND is 0.058 um2 and a 2-input XOR 0.131 um2). A halo of
2 um is kept around each macro.

==========================================  =============
Slice area item                             um2
==========================================  =============
outline 125 x 180                           22,500
five 64x256 macros and the mask macro       8,061
macro halos                                 about 1,500
core left for cells                         12,939
at 52% utilization                          6,728
13,140 scan flip-flops                      4,796
23,000 other cells                          2,300
taps and clock gates                        about 150
**cells needed**                            **7,246**
==========================================  =============

At the counted storage the slice is about 7% short of 52% in 125 x 180 um,
and it fits with room at the requirements' 26,000 cells. The outline is
therefore fixed from the first synthesis count. The top is not a partition, so
the 52% target does not bind it. At the counted storage its region of 60 x 180
um runs at about 62%.

17.3 Port budgets
~~~~~~~~~~~~~~~~~

Each port budget is an input or output delay at the stated share of its clock's
period. Partition pins take the top's port budget plus 5% of the period for the
top's buffer and wire. The figures are given at the base and ECO periods.

===========================  ========  ========  ===============  ===============
Interface                    Clock     Share     At 952 ps        At 909 ps
===========================  ========  ========  ===============  ===============
``l2_`` top port             mclk      45%       428 ps           409 ps
``l2_`` slice pin            mclk      50%       476 ps           455 ps
``ch_`` top port             mclk      40%       381 ps           364 ps
``ch_`` slice pin            mclk      45%       428 ps           409 ps
``md_``, ``cfg_`` slice pin  mclk      60%       571 ps           545 ps
``fab_`` top port            fclk      50%       500 ps           500 ps
===========================  ========  ========  ===============  ===============

The fabric budget is a share of the fclk period of 1,000 ps. ``md_`` and
``cfg_`` are registered at both ends. Their slice pins take 60% of the period
for the top's wire of up to 450 um to the farthest slice, and the slice keeps
40% between its pins and the registers beside them. The fabric FIFOs' Gray
pointers are bounded by a maximum delay of one mclk period with their hold
checks removed, and every crossing is listed with its scheme in section 12.1
and in the constraints.

17.4 IR drop and Vt
~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% for each rail is split as 0.5% inside a slice and
2.5% from the bumps to the slice pins (3.5 mV and 17.5 mV at 0.70 V). SLVT cells
are at most 32% of the cells of each level. The base flow holds SLVT to about
10%, so the ECO has the rest of the SLVT room. LVT is unrestricted.

18. Timing targets
------------------

Setup is met at SS, 0.63 V, 100 C with 5% OCV. Hold is met at SS and FF. The
table gives the targets of both revisions.

==========================  ==================  ==================
Item                        Base                ECO
==========================  ==================  ==================
mclk                        1.05 GHz (952 ps)   1.10 GHz (909 ps)
repair target of the flow   909 ps              909 ps
fclk                        1.0 GHz (1,000 ps)  1.0 GHz (1,000 ps)
scan shift                  100 MHz             100 MHz
setup uncertainty, mclk     28.6 ps (3%)        28.6 ps (3.1%)
setup uncertainty, fclk     30 ps (3%)          30 ps (3%)
hold uncertainty            8 ps                8 ps
SLVT share                  about 10%           at most 32%
==========================  ==================  ==================

A base optimized only for 952 ps would leave every endpoint with less than
about 42 ps of slack failing at 909 ps, which in the 512-bit stages could exceed
the 4% of instances that the ECO may touch. The base flow therefore places and
repairs against 909 ps and is signed off at 952 ps.

The ECO revision is signed off with the base's 28.6 ps of mclk setup
uncertainty, 1.3 ps more than 3% of its own period, because the limits that
both revisions share fix that figure. The flow repairs with 3% of the period it
is given, 27.3 ps at 909 ps.

19. Latency and throughput
--------------------------

The latency and throughput figures are listed below. The testbench's workload
measures the last two.

=================================================  ==========  ==========
Figure                                             Design      Limit
=================================================  ==========  ==========
compressible block, ``ch_wr_valid`` (section 4)    cycle 9     cycle 12
metadata bank, same-line update to next update     1 cycle     1 cycle
sequential compressible stream, stall cycles       0           0
sequential incompressible stream, cycles per 32    34          34
=================================================  ==========  ==========

A sequential incompressible stream loses at most two cycles in every 32 blocks:
one queue slot for the tag-line write-back and one slot at the line change. Each
tag-line write-back drops ``l2_ready`` for one cycle, so a compressible stream
that follows raw traffic can lose up to one cycle for each entry that is still
open. The workload measures streams after traffic has settled.

Streams that start in mid-line on several slices at once are not yet held to
these figures. Their first and last lines are partial and need fills, and
when more than two of them wait for fills in one bank, messages to that bank
wait for a free miss buffer (section 10.4, Design Review DR-30). A stream's
partial first line also has its tag-line return merged while the stream runs,
which can cost an incompressible stream a few cycles in that line's window.

The testbench's ``unaligned`` run measures such streams with the workload
below. Latencies are drawn at random in the ranges given.

=========  ===============================================================
Item       Workload
=========  ===============================================================
streams    on every slice at once, 512 sequential compressible blocks and
           then 512 sequential incompressible blocks
offsets    slice s starts 48 x s blocks past a line boundary, then in a
           second pass 40 x s blocks
L2         offers a block in every cycle
channel    takes every write at once and offers each tag line 64 to 200
           mclk cycles after it accepts the read request
fabric     answers each fill 100 to 300 fclk cycles (100 to 300 ns) after
           it takes the fill request, and takes every outbound beat at once
=========  ===============================================================

No figure is promised for such streams. With mclk at 952 ps, 500 runs of this
workload with seeds 1 to 500 of the testbench (run R29) took 38 to 753 cycles
for 32 incompressible blocks, the worst window of 32 accepted blocks in either
pass, and stalled the compressible streams for 192 to 2,601 cycles, summed over
both passes and all four slices. The rate falls as the fill latency grows, up
to the bound of 3 us (Interface, section 9.3), because each partial line holds
a miss buffer until its fill arrives.

20. Model checking
------------------

20.1 Models
~~~~~~~~~~~

The tag-line protocol and the metadata bank pipeline with the fabric link are
model-checked in Murphi (``make model``). Each model is checked for ownership,
data, order and deadlock at the smallest size at which requests collide, and
each earlier rule that a review or the models themselves found faulty is
checked again with that rule put back, and must fail. The runs and their state
counts are listed below.

==========================  =========================================  =======  ==========
Run                         Size                                       Result   States
==========================  =========================================  =======  ==========
tagline                     2 entries, 3 lines of 2 granules,          pass     3,700,798
                            4 raw blocks
metabank_flush              1 bank, 2 indexes, 3 keys from 2 slices,   pass     6,404,563
                            2 fields, 3 messages, 1 flush
metabank_reset              as above, 1 link reset, no flush           pass     2,273,102
metabank_flush_reset        as above with 1 slice, 1 flush and         pass     10,021,172
                            1 link reset
metabank_index_wait         as metabank_reset, with the earlier        pass     1,088,618
                            index wait
==========================  =========================================  =======  ==========

A full ``make model`` took about 13 minutes on three threads, and no run took
more than four minutes.

The tag-line model has the engine's entries and their states, the read order
FIFO, the write data queue's write-backs and a channel that completes a read
after the writes it accepted earlier and may also let later writes in. A message
that a state does not expect is an error. It checks that a line has at most one
open or merged entry, that no return is owed once every entry is free, that
every granule written ends in memory with its last tag, and that the engine
always drains.

The bank model steps the bank cycle by cycle with its tag and data arrays, open
word, write-back register, both miss buffers and the port order of section
10.2, and has the outbound list with retirement, ordered sending and replay, the
epoch, frst_n at any step and the flush walker with messages racing its
evictions. A read of another key detaches a waiting buffer, whose fill then
becomes an eviction (section 10.4). A full-mask message reads with no buffer
free at an index that another key's waiting line holds, and the walker and
the messages take miss buffers by turns (section 10.2). It checks that the
open word and the write-back register hold the line at their index, that a
fill-pending tag exists exactly while a buffer that holds the index waits for
it, that a detached line is in neither the arrays, the open word nor the
write-back register, that flush done follows the flushed modes into the
fabric, that every key ends with its last modes, and that the bank always
drains. The two
runs with a flush and with a reset prove that the bank always drains. The run
with both, whose state space is too large for that proof within five minutes,
is checked for deadlock only.

The run ``metabank_index_wait`` puts back the earlier rule that a message
waits while another key's line waits for its fill at its index. That rule was
safe but slow (Design Review, DR-29), so the run must pass. It reaches the
same states as the model did before detaching was added.

20.2 Earlier rules
~~~~~~~~~~~~~~~~~~

Each rule in the table is put back in a run of its own, which must fail.

=========================  ========================================================  ===============================
Run                        Rule put back                                             Failure found
=========================  ========================================================  ===============================
tagline_close_open         an OPEN entry closes when idle                            tags of other blocks lost
tagline_read_early         a read for a CLOSING line goes at once                    older tags written over newer
tagline_no_draining        an entry is freed when its write-back is accepted         return owed to a free entry
tagline_join_closing       an update joins a CLOSING entry                           update lost
metabank_no_register       reads go ahead of the open word's write-back              dirty victim dropped
metabank_no_detach         a busy index is taken without detaching its buffer        fill installed over a new line
metabank_no_epoch          fills carry no epoch check                                stale fill installed
metabank_resend_some       only unretired requests are sent again                    miss buffer waits forever
metabank_clean_blind       a line is marked clean when its eviction retires          tag written over a new line
metabank_clean_key         only a message for the same line cancels the clean mark   tag written over a new line
metabank_evict_any         owners send evictions and fill requests in any order      fill returns older modes
metabank_resend_any        owners send again in any order after a link reset         fabric ends with older modes
metabank_detached_merge    a message for a detached buffer's key misses              one line in two places
metabank_walk_detached     the walker passes a detached buffer at its index          flush done ahead of flushed modes
=========================  ========================================================  ===============================

The last two rows are not earlier rules but alternatives that writing the
detach rule had to decide.

20.3 Findings
~~~~~~~~~~~~~

The models found three faults in the flush and link rules as first written,
and each is fixed in section 12 or 13.2:

- Cancelling the clean mark only for a message to the same line is not enough.
  A miss that replaces the line after the walker's read gets its tag overwritten
  by the clean mark, and the bank then holds the new line's modes under the old
  tag. Any other tag write at the index now cancels the mark.
- When owners send their packets in any order, a fill request can pass the
  eviction of the same line and return older modes, and the walker's eviction
  of a line can pass a victim eviction with newer modes. Evictions now leave
  in the order they were made and ahead of fill requests.
- When owners send again in any order after a link reset, the same fault
  appears. The packets that had not retired are now sent again in their
  original order.

20.4 Decisions
~~~~~~~~~~~~~~

Writing the models fixed these points, which the sections above state:

- A read waits while any entry of its line is CLOSING, waiting reads go in any
  order, and a read not yet requested is withdrawn when its entry closes (7.2).
- The bank's port order with its free choices, the tag dirty bit written with
  the write-back register, a full-mask install with the line in the open
  word, and a fill and a message for its buffer never acting in the same
  cycle (10.2, 10.3).
- A miss buffer owns its victim eviction and retires when every packet it sent
  has retired. Only a buffer waiting for its fill holds its index, until
  another key's read detaches it. A miss with a dirty victim takes a buffer
  even with a full mask, and the walker's evictions are held in miss buffers
  (10.2, 10.3, 12.4).
- A read of another key detaches a waiting buffer when it resolves, and the
  buffer's fill waits while that read resolves. A message for a detached
  buffer's key merges into it until the fill is taken, and the fill waits for
  the buffer's victim slot, which the line's eviction then uses (10.4).
- A dirty line that the walker finds with every buffer busy is read again
  (13.2).
- A buffer whose fill arrives drops a fill request that it has not yet sent
  (10.3).
- The flush waits only for the miss buffers busy when the slices have drained,
  and the walker waits for any buffer at the index it reads, detached or not
  (13.2, 20.5).

20.5 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag-line model leaves out the ``l2_ready`` credit rule, the
write-combining register, the block traffic in the queue, slice disable and
resets. The L2 and the channel share the mclk reset, so no tag-line transfer
crosses a reset. The bank model has one bank and one walker, one flush, one
link reset and a list of two packets, and treats the link reset and the epoch
change as one step. In the run with both a flush and a link reset, the fabric
loses the fills that it owes at the reset. The reset run also lets it keep
them and checks that they are dropped. It leaves out mrst_n, which clears the
banks by design, the beats within a packet, the crossbar's arbitration, which
it replaces by a free choice, and the 4-bit epoch's wrap, which section 12.3
keeps out of reach. These are covered by the testbench runs listed in the
Design Review.

The bank model sends three messages, so it cannot show the livelock that the
buffer turns of section 10.2 prevent, in which a flush under sustained partial
misses never ends. It shows that the turns add no deadlock, and the testbench
run ``flush_traffic`` shows that such a flush ends. The case in which a
full-mask message at a detached buffer's index would need a buffer takes a
fourth key at one index, and the testbench run ``detached`` covers it.

The model differs from the design in two details that change no modes. It
writes a full-mask install's tag clean, where the design writes it dirty
(section 10.3). After a link reset it drops from the list a fill request whose
buffer no longer waits, where the design sends it again and takes the
answering fill with no install (section 12.3).

The bank model marks the buffers that are busy when the last flushed message
has been taken, but not a buffer that such a message takes as it resolves.
Its walker waits instead for every buffer at the index it reads, detached or
not, and ``metabank_walk_detached`` shows that this wait is needed. The design
marks both kinds of buffer and passes over a line that waits for its fill
(13.2). The model has no miss-buffer shortage across banks and slices, so it
cannot show the stall of Design Review DR-30.

21. First synthesis
-------------------

The first synthesis of both levels (flat, SS LVT and RVT libraries, 909 ps,
run R01 of the run records) counted the cells below.

===========  ===========  ============  =====================================
Level        Cells        Flip-flops    Note
===========  ===========  ============  =====================================
wbu_slice    40,353       13,400        ``TAG_ENTRIES`` = 16
wbu_slice    37,530       12,707        ``TAG_ENTRIES`` = 12
wbu_slice    34,198       11,917        ``TAG_ENTRIES`` = 8
top (own)    24,390       7,399         slices as black boxes
===========  ===========  ============  =====================================

Eight entries keep 32 incompressible blocks in 34 cycles only while tag-line
reads return within about 130 cycles under the admission rule of section 4,
short of the 200 cycles that the channel may take. Twelve entries are the
fewest that hold the rate at 200 cycles, so ``TAG_ENTRIES`` is 12. The
storage that the plan fixes (the queue's sideband, the output buffer and the
pipeline registers) dominates, and every kit flip-flop drives only QN, which
adds about one inverter for each flip-flop. The planned size is therefore
corrected to about 38,000 cells for a slice and about 28,500 for the top's
own logic (run R04: 38,135 and 28,468 cells), both under the ceilings of the
limits. The top's 6,373 mclk flip-flops take seven chains and its fclk
flip-flops one. The slice's utilization at placement is 50.7% in a
124.848 x 193.32 um outline.

22. RTL freeze and outline
--------------------------

The RTL was frozen at commit 165cbf6 of the repository, after the fabric
port's inbound register stage and the md queue's head bits (run R12) and
the import of the package at file scope. The synthesized top then has
27,484 cells of its own and the slice 38,129. A later change to rtl/ needs
a reason from a report, a review finding or a failing test, and is recorded
in the run records with that reason.

One such change has been made (run R17). The slice's placed report at
952 ps showed -69.4 ps at the ingress's ready register, against the
-47.6 ps (5% of the period) allowed at placement. ``l2_valid`` arrives at
476 ps, and the accept term that it forms ran through five levels of the
admission logic. The ingress now works out the next ready value and the
next counts of reserved queue entries and tag-update places for both
outcomes from its registers, and the accept term only selects between them
at the end. Every register keeps its name and its value in every cycle, as
the equivalence checks against the RTL before and after the change prove.
The slice then synthesizes to 38,033 cells, and its worst placed slack is
-17.3 ps at 952 ps and -37.5 ps at 909 ps, on the mode-line address compare
into the same register.

The top changed later in four places. The flush-owed bit (section 12.5) and
the epoch rule (section 12.3) fix faults that the testbench run
``link_resets`` shows, and the buffer turns (section 10.2) fix the livelock
that ``flush_traffic`` shows. The flush controller also runs a flush write
that arrives while the flush done before it retires (section 13.2), which it
used to ignore. The changes add 15 flip-flops, and the synthesized top then
has 27,634 cells of its own, which the equivalence check proves equal to the
RTL. Laid out again with them, after its clock tree stage took hold into the
slices at the fast corner too, the top meets 952 ps by +32.4 ps and 909 ps
by +8.8 ps at sign-off (run R23).

The outline below replaces the one at freeze (run R17). The slice's origins
sit on a 0.432 um step in x and 2.16 um in y, where its tracks and rows
meet the top's. The sign-off limits hold it fixed as a goal on the figure
``die_area_um2`` at each level, 128,700 to 128,800 um2 for the top and
24,870 to 24,900 um2 for the slice, which leaves room for rounding only.

============================  ======================  ==============
Item                          Size                    Area
============================  ======================  ==============
die (``swamphen_wbu``)        624.24 x 206.28 um      128,768 um2
slice (``wbu_slice``)         128.736 x 193.32 um     24,887 um2
logic column of a slice       61.156 um               -
channels between slices       10.368 um               -
north and south strips        5.4 um                  -
aspect ratio                  3.03 : 1                -
============================  ======================  ==============

Routed, the slice's standard cells with taps take 8,650.9 um2 of the
16,479 um2 of core left by its macros, or 52.50% (run R19, commit 300b00f,
after its M5 pairs were set back for the drop; 52.4% in run R17), against
the 52% target, which the utilization check takes as met when the figure
rounds to it. Repair, hold buffers and the clock tree add about 4 points
to the 48.4% of placement. The slice's width is the least on the 0.432 um step that meets
the target: one step narrower, the same cells would take 52.6%. The top's
own cells take 28.7% of its free core, most of which is the channels and
strips that the plan fixes.
