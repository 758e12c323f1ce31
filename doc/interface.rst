======================
swamphen-wbu Interface
======================

1. Overview
-----------

``swamphen_wbu`` has four channel slices and a shared top. Each slice takes
64-byte write blocks from one L2 slice and drives one channel controller's
write, tag-line read and tag-line return ports. The top owns the fabric port
and the configuration registers. This document specifies everything that is
seen at the ports of ``swamphen_wbu`` and of ``wbu_slice``, fully enough to
verify the unit from it. Behaviour inside the unit is in the Datasheet.

A top-level bus holds the four slices' fields side by side, slice 0 in the
least significant bits. For a field of width W, slice s uses bits
[W*s+W-1 : W*s] (``l2_data`` of slice 2 is ``l2_data[1535:1024]``).

2. Top-level ports
------------------

The table lists every port of ``swamphen_wbu``. Widths are for the whole bus.

====================  ====  ==========  =====  ==========================================================
Port                  Dir   Width       Clock  Meaning
====================  ====  ==========  =====  ==========================================================
``mclk``              in    1                  memory clock
``mrst_n``            in    1                  asynchronous active-low reset of the mclk domain
``fclk``              in    1                  fabric clock
``frst_n``            in    1                  asynchronous active-low reset of the fclk domain
``l2_valid``          in    4           mclk   block offered
``l2_ready``          out   4           mclk   block accepted when high with ``l2_valid``
``l2_data``           in    4 x 512     mclk   byte i of a block is ``data[8i+7:8i]``
``l2_mask``           in    4 x 64      mclk   byte enables, bit i for byte i
``l2_tag``            in    4 x 16      mclk   tag of 16-byte granule g is ``tag[4g+3:4g]``
``l2_addr``           in    4 x 26      mclk   block address (section 5.1)
``ch_wr_valid``       out   4           mclk   write offered
``ch_wr_ready``       in    4           mclk   write accepted when high with ``ch_wr_valid``
``ch_wr_data``        out   4 x 512     mclk   block, packed block or tag line
``ch_wr_mask``        out   4 x 64      mclk   byte enables, all ones for packed blocks and tag lines
``ch_wr_addr``        out   4 x 26      mclk   block address, or tag-line address for a tag line
``ch_tr_valid``       out   4           mclk   tag-line read request offered
``ch_tr_ready``       in    4           mclk   request accepted when high with ``ch_tr_valid``
``ch_tr_addr``        out   4 x 26      mclk   tag-line address
``ch_tret_valid``     in    4           mclk   tag-line return offered
``ch_tret_ready``     out   4           mclk   return accepted when high with ``ch_tret_valid``
``ch_tret_data``      in    4 x 512     mclk   tag line
``fab_in_valid``      in    1           fclk   inbound beat offered
``fab_in_ready``      out   1           fclk   beat accepted when high with ``fab_in_valid``
``fab_in_data``       in    64          fclk   inbound beat
``fab_out_valid``     out   1           fclk   outbound beat offered
``fab_out_ready``     in    1           fclk   beat accepted when high with ``fab_out_valid``
``fab_out_data``      out   64          fclk   outbound beat
``scan_en``           in    1                  scan shift enable
``scan_in``           in    72                 chain c of slice s on bit 16s+c, top chains on bits 64 to 71
``scan_out``          out   72                 chain outputs, same numbering
====================  ====  ==========  =====  ==========================================================

The top's chains 64 to 69 are on mclk and 70 and 71 on fclk. Bit 16s+c of
``scan_out`` is chain c of slice s. The top's own bits 64 to 71 are tied low in
the RTL, and the implementation flow stitches those chains and joins them to
their bits.

3. Slice ports
--------------

``wbu_slice`` has the ``l2_``, ``ch_wr_``, ``ch_tr_`` and ``ch_tret_`` ports of the
top with one slice's width, with the meanings given in section 2, and the links
to the top. Its ports are listed below. All are on mclk.

=================  ====  =====  ===================================================================
Port               Dir   Width  Meaning
=================  ====  =====  ===================================================================
``mclk``           in    1      memory clock
``mrst_n``         in    1      reset from the top's synchronizer, asserted asynchronously,
                                released on mclk
``l2_valid``       in    1      block offered
``l2_ready``       out   1      block accepted
``l2_data``        in    512    block data
``l2_mask``        in    64     byte enables
``l2_tag``         in    16     granule tags
``l2_addr``        in    26     block address
``ch_wr_valid``    out   1      write offered
``ch_wr_ready``    in    1      write accepted
``ch_wr_data``     out   512    block, packed block or tag line
``ch_wr_mask``     out   64     byte enables
``ch_wr_addr``     out   26     block or tag-line address
``ch_tr_valid``    out   1      tag-line read request offered
``ch_tr_ready``    in    1      request accepted
``ch_tr_addr``     out   26     tag-line address
``ch_tret_valid``  in    1      tag-line return offered
``ch_tret_ready``  out   1      return accepted
``ch_tret_data``   in    512    tag line
``md_valid``       out   1      one mode message, from a register in the slice
``md_data``        out   117    mode message (section 7.1)
``md_credit``      in    1      pulse, one credit returned, registered at the slice input
``md_flushed``     out   1      pulse, answer to ``cfg_flush`` after the open mode line was sent
``cfg_enable``     in    1      slice enable, registered at the slice input on the ungated clock
``cfg_tag_base``   in    26     tag-region base, registered at the slice input
``cfg_flush``      in    1      pulse, send the open mode line now and answer ``md_flushed``
``scan_en``        in    1      scan shift enable
``scan_in``        in    16     chain inputs
``scan_out``       out   16     chain outputs
=================  ====  =====  ===================================================================

The slice has no index port. The top prepends the slice number to the
message's line to make the 23-bit key. ``md_`` and ``cfg_`` are registered at
both ends. The slice starts with four credits after reset, takes one for each
``md_valid`` and gets one back for each ``md_credit``.

4. Transfers
------------

A transfer takes place on a rising edge of its port's clock when valid and
ready are both high. The unit holds an output's valid high and its data
unchanged from the cycle it raises valid until the transfer. It does not
require the same of its inputs: an input's valid and data are looked at only
in the cycle of a transfer, so a neighbour may withdraw or change an offer
while ready is low. Ready may rise or fall in any cycle. While a reset of the port's domain
is asserted the unit's readies and valids are low (section 10).

5. Blocks
---------

5.1 Block address and mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block address is the 26-bit index of a 64-byte block in one channel's 4 GiB
space. Bits 25:5 of the address name the block's line: 32 blocks share a line
in the tag region and in the mode metadata, block j of a line having
``addr[4:0]`` = j. Each block has a 2-bit mode, listed below.

=====  ==========  =================================================
Mode   Name        Meaning
=====  ==========  =================================================
00     raw         written as received, tags in the tag region
01     zero        packed, zero block
10     repeat      packed, one 8-byte value repeated
11     base-delta  packed, base and deltas
=====  ==========  =================================================

A block is packed only when its mask is all ones and one of the encodings fits.
The encoding chosen and its rules are in the Datasheet, section 5.

5.2 Packed block
~~~~~~~~~~~~~~~~

A packed block goes out on ``ch_wr_`` with its own block address and a mask of
all ones. Its 64 bytes are laid out as below.

===========  ===================================================================
Bytes        Contents
===========  ===================================================================
0            encoding code in bits 3:0, bits 7:4 zero
1            zero
2            ``tag[7:0]`` (granules 0 and 1)
3            ``tag[15:8]`` (granules 2 and 3)
4 to 59      payload, then zeros
60 to 63     RS check bytes, byte 60 the coefficient of x^3, byte 63 that of x^0
===========  ===================================================================

The encoding codes are listed below.

====  =============================  =============
Code  Encoding                       Payload bytes
====  =============================  =============
0     zero block                     0
1     repeat of 8-byte word 0        8
2     8-byte base, 1-byte deltas     16
3     4-byte base, 1-byte deltas     20
4     8-byte base, 2-byte deltas     24
5     4-byte base, 2-byte deltas     36
6     8-byte base, 4-byte deltas     40
====  =============================  =============

Words are little-endian: 8-byte word k is ``data[64k+63:64k]`` and 4-byte word
k is ``data[32k+31:32k]``. The payload is the base (word 0, little-endian)
followed by delta 0, delta 1 and so on, each little-endian in its width, where
delta k is word k minus word 0. A repeat payload is word 0. The check bytes
make the 64 bytes, byte 0 being the coefficient of x^63, a multiple of the
generator g(x) given in the Datasheet, section 5.

5.3 Raw block
~~~~~~~~~~~~~

A raw block goes out on ``ch_wr_`` exactly as received: its data, its mask and
its block address. A partial write (mask not all ones) is always raw, and so is
a block whose mask is all zero. The tags of a raw block go to its tag line
(section 6), except for a block whose mask is all zero, which changes no tag.

5.4 Order
~~~~~~~~~

On one slice's ``ch_wr_``, blocks leave in the order they were accepted on
``l2_``. Tag-line writes share the port and the order between a tag-line write
and a block is free, except as stated in section 6.3.

6. Tag lines
------------

6.1 Address and layout
~~~~~~~~~~~~~~~~~~~~~~

The tag-line address of a raw block is ``cfg_tag_base`` + ``addr[25:5]``,
modulo 2^26, using the base in force when the block was accepted. A tag line is
64 bytes and holds the tags of 32 blocks, 16 bits for each block and 4 bits for
each granule. Bit i of the line is bit i of ``ch_wr_data`` or ``ch_tret_data``.
The layout is given below.

===========================  ===============================================
Bits of the line             Contents
===========================  ===============================================
[16j+15 : 16j]               block j = ``addr[4:0]`` of the line
[16j+4g+3 : 16j+4g]          granule g (bytes 16g to 16g+15) of block j
===========================  ===============================================

A raw block replaces the tag of granule g only where its mask writes at least
one byte of bytes 16g to 16g+15. Every other tag of the line keeps the value
that the tag region held.

6.2 Reads and returns
~~~~~~~~~~~~~~~~~~~~~

The unit reads a tag line with one request on ``ch_tr_`` (the line address) and
takes the line back on ``ch_tret_``. Returns must come back in request order
for each slice, and a read must return the line after every write that the
channel accepted on that slice's ``ch_wr_`` before it accepted the read
request. ``ch_tret_ready`` may be low in any cycle. A slice has at most
``TAG_ENTRIES`` reads outstanding.

6.3 Write-backs
~~~~~~~~~~~~~~~

The unit writes a tag line back on ``ch_wr_`` as a whole line, mask all ones, to
the line address. A read of a line is requested only after every earlier
write-back of that line has been accepted on ``ch_wr_``.

7. Mode link and configuration link
-----------------------------------

7.1 Mode message
~~~~~~~~~~~~~~~~

A mode message carries one line of the slice's mode metadata, in the format
below.

=================  ========  ===========================================================
Bits of md_data    Field     Contents
=================  ========  ===========================================================
[20:0]             line      block address bits 25:5
[52:21]            mask      bit j set when block j of the line was written since it opened
[116:53]           modes     mode of block j in bits [2j+1:2j] of the field
=================  ========  ===========================================================

Modes of blocks whose mask bit is clear are zero. A message with all 32 mask
bits set is a full-mask message.

7.2 Configuration signals
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_tag_base`` carries the tag-region base of section 9.4 to each slice, and
``cfg_enable`` of slice s is high while slice s is enabled as that section
states. ``cfg_flush`` is a one-cycle pulse to every slice at the start of a
flush, and each slice answers with one ``md_flushed`` pulse.

8. Mode metadata
----------------

The metadata of a block lives in the line of its key. The fields of a line's
key are derived from the slice number and the block address as below.

======  ==========  =======================================
Field   Width       Value
======  ==========  =======================================
key     23          {slice[1:0], addr[25:5]}
bank    2           addr[6:5] XOR slice
index   8           addr[14:7]
tag     13          {slice[1:0], addr[25:15]}
======  ==========  =======================================

A metadata line is 64 bits, the mode of block j in bits [2j+1:2j]. The fabric
holds one line for each key, all zero (raw) at the start. The tag macro word
of a bank holds the tag in bits 12:0, valid in bit 13, dirty in bit 14 and fill
pending in bit 15, and bits 31:16 are zero.

9. Fabric packets
-----------------

9.1 Beats
~~~~~~~~~

The fabric port carries packets of one or two 64-bit beats. The first beat of a
packet is its header. The beats of one packet are never interleaved with
another packet's, and valid may be low between them.

9.2 Header
~~~~~~~~~~

The header fields are given below. Fields that a type does not use are zero.

=========  ==========  =========================================================
Bits       Field       Contents
=========  ==========  =========================================================
[3:0]      type        packet type (section 9.3)
[5:4]      bank        metadata bank
[6]        buffer      miss buffer number
[10:7]     epoch       link epoch when the request was sent, or sent again
[33:11]    key         [33:32] slice, [31:11] block address bits 25:5
[7:4]      register    configuration register, in configuration writes only
[63:34]    zero
=========  ==========  =========================================================

9.3 Types
~~~~~~~~~

The packet types of each direction are listed below.

=====  =========  =====  ===================  ===========================================================
Type   Direction  Beats  Name                 Contents
=====  =========  =====  ===================  ===========================================================
1      out        1      fill request         bank, buffer, epoch and key
2      out        2      eviction             key (bank, buffer and epoch zero), then the 64-bit line
3      out        1      flush done           type only
1      in         2      fill                 bank, buffer, epoch and key of the request, then the line
2      in         2      configuration write  register, then the value
other  in         1      unknown              dropped
=====  =========  =====  ===================  ===========================================================

The unit sends evictions in the order it made them and ahead of any fill
request. The fabric answers every fill request with one fill that repeats the
request's bank, buffer, epoch and key and carries the line as it stood when the
fabric processed the request. It answers within 3 us (3,000 cycles of fclk at
1.0 GHz) of the first cycle in which ``fab_out_`` offers the request, and it
drops every fill that it still owes when frst_n asserts, since its end of the
port shares frst_n. It processes outbound packets in the order they were
sent, so a fill request that follows an eviction of the same line returns the
evicted line. Fills may come back in any order. An eviction may repeat one that
the fabric already took (after a link reset), and writing the same line again
is harmless. A fill can wait on ``fab_in_`` until an eviction that the unit
sent earlier has retired, so the fabric must go on taking outbound beats while
an inbound packet waits.

9.4 Registers
~~~~~~~~~~~~~

The configuration registers are listed below. A write to any other register
number is ignored.

========  ================  ======  ===========  =========================================================
Register  Name              Bits    Reset value  Effect
========  ================  ======  ===========  =========================================================
0         tag-region base   25:0    0            base of every slice's tag region (section 6.1), and a
                                                 write sets the base-written flag
1         slice enables     3:0     1111         bit s enables slice s (section 11)
2         flush             any     none         starts a flush unless one is owed (section 9.5)
========  ================  ======  ===========  =========================================================

A write takes effect in the slices within 32 mclk cycles after its data beat is
accepted on ``fab_in_``. Bits of the value beat above a register's width are
ignored.

The base, the enables and the base-written flag reset with mrst_n, power-up
included, and frst_n alone changes none of them. Slice s is enabled only while
bit s of the enables is set, the banks' walk after mrst_n has ended and the
flag is set. After power-up or mrst_n every ``l2_ready`` therefore stays low
until the fabric's first base write takes effect, within the bound above after
its data beat is accepted. No raw block is accepted under a base other than
the one the fabric wrote.

9.5 Flush
~~~~~~~~~

A flush ends with one flush done packet, also when mrst_n ends the flush or
empties its write from the unit (section 10.1). A flush done packet can also
come without a flush write after a power-up during which fclk did not run.
Flush done is sent after the modes of every block accepted on ``l2_`` before
the flush write's data beat was accepted on ``fab_in_`` have reached the
fabric, possibly replaced there by newer modes of the same blocks. Modes of
blocks accepted later may or may not have reached it. The flush does not stop
traffic, and a line that is updated during the flush stays dirty in its bank.
However much traffic continues, a flush ends within 1 ms of its write while the
fabric answers fills within the bound of section 9.3 and takes outbound beats
as they are offered.

A flush is owed from the cycle in which the data beat of the flush write that
starts it is accepted on ``fab_in_`` until its flush done is accepted on
``fab_out_``. A flush write whose data beat is accepted while a flush is owed
is ignored, because that flush done answers it. One whose data beat is
accepted in the cycle of that flush done or later starts a new flush.

10. Resets
----------

Either reset may assert at any time, also at a clock edge. A fabric packet
passes between the clock domains whole or not at all. When frst_n asserts at
the fclk edge of a packet's last beat, the two ends of ``fab_in_`` or
``fab_out_`` can disagree on whether that beat was taken. An inbound packet is
then applied whole or lost with the FIFO, and an outbound one is retired or
sent again, as section 10.2 allows for any packet.

10.1 mrst_n alone
~~~~~~~~~~~~~~~~~

When mrst_n asserts while frst_n stays high:

- ``l2_ready``, ``ch_wr_valid``, ``ch_tr_valid`` and ``ch_tret_ready`` go low at
  once, asynchronously, and no transfer takes place on them in the cycle that
  the reset starts;
- the slices, crossbar, banks and the mclk side of the fabric link reset, both
  fabric FIFOs are emptied, and the configuration registers return to their
  reset values with the base-written flag cleared (section 9.4);
- blocks in flight, tags not yet written back and metadata not yet evicted are
  lost, and the banks walk their 256 tag entries to invalid after the reset
  ends;
- ``fab_in_ready`` falls on an fclk edge after the assertion, never between
  edges, so no beat is cut from its packet;
- complete inbound packets that have not yet taken effect are emptied,
  including one whose data beat is accepted after the assertion and before
  ``fab_in_ready`` falls. Fills among them are dropped. Tag-region base and
  slice-enable writes among them are lost, as the registers return to their
  reset values anyway;
- a running flush, and a flush write that was emptied, end with one flush
  done, sent once the banks' walk has ended. The modes that the flush was to
  save are lost with the reset. A flush done that ``fab_out_`` offered before
  the reset can be followed by a second one, when the fabric takes it only
  as the walk ends or later;
- an outbound packet that ``fab_out_`` offers when mrst_n asserts, or starts
  within two mclk and three fclk cycles after it, is completed, and then
  ``fab_out_valid`` stays low while the reset lasts;
- a half-received inbound packet is completed once ``fab_in_ready`` rises
  again, and a fill completed that way is dropped while a configuration write
  applies;
- the link epoch changes if a fill request was sent since it last changed, so
  every fill that the fabric answers to a request made before the reset is
  dropped, as long as the fabric keeps the bound of section 9.3.

``fab_in_ready`` rises again once the banks' walk has ended, at most 300 mclk
cycles after mrst_n rises, while both clocks run. ``l2_ready`` stays low until
the walk has ended and the fabric's first base write after the reset has taken
effect (section 9.4). Each slice then holds four credits. The L2 and the
channel controllers share mrst_n, so no tag-line read or return is outstanding
across the reset.

10.2 frst_n alone
~~~~~~~~~~~~~~~~~

When frst_n asserts while mrst_n stays high:

- ``fab_in_ready`` and ``fab_out_valid`` go low at once, asynchronously, and a
  packet that was half sent or half received is dropped at both ends, since the
  fabric's end of the port shares frst_n;
- the fclk side and both fabric FIFOs reset, and ``fab_in_ready`` stays low
  until both clock domains are out of reset;
- complete inbound packets that wait in the unit are lost with the FIFO.
  Fills among them are requested again (below). Tag-region base, slice-enable
  and flush writes among them are lost while the registers keep their values,
  so the fabric writes its configuration again after frst_n, and writes flush
  again if it waits for a flush done;
- the link epoch changes, every outbound packet that had not retired is sent
  again in its original order before any new packet, and every miss buffer
  waiting for a fill sends its fill request again with the new epoch;
- fills of an older epoch are dropped;
- a flush in progress continues, and a flush done that had not retired is sent
  again, so the fabric can see it twice. A flush write accepted after the
  reset is not ignored while that flush continues, and starts one more flush
  after it.

The mclk ports keep working. While misses wait for their fills, mode credits
can run out, so ``l2_ready`` may fall until the fills arrive.

After both resets, as at power-up, the link epoch may take any value, because
the fabric owes no fill (section 9.3).

10.3 First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer offered in the first cycle after either reset ends, or in the first
cycle in which the port's ready is high again, is accepted or held by ready as
in any other cycle.

11. Slice enable
----------------

When a slice's enable bit is cleared, its ``l2_ready`` falls within the bound of
section 9.4 and stays low. Every block accepted before then is written to the
channel, every tag line is written back, the open mode line is sent, and the
slice's clock stops once its four credits are back and no tag-line return is
outstanding. When the bit is set again, the slice resumes and accepts blocks as
after reset, with its credits and entries intact. Its ``l2_ready`` rises within
the bound of section 9.4, unless a condition of the Datasheet, section 4, holds
it low. A disabled slice also resumes after mrst_n, which sets every enable
bit, once the fabric has written the base again (section 9.4).

12. Where requests meet
-----------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. "Earlier" and "later" refer to
acceptance on ``l2_`` within one slice.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Two raw blocks on one tag line, different granules
     - Both blocks' tags end in the tag region.
   * - Two raw blocks on one tag line, same granule
     - The later block's tag ends in the tag region.
   * - A raw block for a line whose entry is open or merged
     - The block joins the entry and its tags win over older ones.
   * - A raw block for a line that is closing (its write-back not yet accepted
       on ``ch_wr_``)
     - The block takes a new entry. Its line read is requested after the older
       write-back has been accepted, so the tag region ends with the older
       write-back's tags and the block's tags over them.
   * - A raw block for a line that has closed but whose return is still owed
     - The block takes a new entry and its read goes at once. The old return is
       dropped, and the new one holds the old write-back.
   * - An isolated raw block whose line read returns late
     - The entry waits for its return before it closes, so the other 31
       blocks' tags in that line are kept (never overwritten by stale data).
   * - A raw block and a packed block at one address
     - Both reach ``ch_wr_`` in acceptance order. The mode ends as the later
       block's. A packed block does not touch the tag region.
   * - A partial write to a block stored packed
     - Not allowed of the L2 (Integration Notes, section 2). The unit writes
       it raw, and the block's content is undefined.
   * - Two blocks at one address on one slice
     - They reach ``ch_wr_`` in acceptance order.
   * - Blocks of two slices
     - Each slice addresses its own channel, so there is no interaction. The
       tag regions of two slices share a base but lie in different channels.
   * - Back-to-back mode updates to one metadata line
     - Merged in order, with no stall.
   * - One metadata line from two slices
     - Cannot occur, because the key holds the slice number.
   * - Two slices' lines on one bank and index
     - The first miss takes the index. A message for the other line that
       arrives while the first waits for its fill does not wait: it takes the
       index, and the first line's buffer is detached and keeps waiting. When
       its fill arrives, the first line is completed with it and sent as an
       eviction. Once an index holds a line, a miss of the other line evicts it
       if it is dirty. Both lines' modes are kept in every order.
   * - A message for a line whose buffer is detached
     - Before the line's fill arrives, the message merges into the buffer.
       From the cycle the fill is taken, the message misses, and its fill
       request follows the line's eviction, so its fill returns the line with
       every earlier update.
   * - A fill for a detached buffer
     - The blocks that no update wrote take the fill's modes, and the line is
       sent as an eviction. It is not installed. The fill waits while an
       eviction that the same buffer sent earlier has not retired.
   * - A fill for a line whose index another line's message is reading
     - A fill that reaches the bank before the read is issued, or in its
       cycle, is installed first, and the read then evicts the line as its
       victim. A fill that arrives while the read resolves is taken after it,
       once the read has detached the buffer, and is sent as an eviction.
       Either way the line's modes reach the fabric once, and the other line
       keeps the index.
   * - Two slices' messages to one bank at different indexes
     - Taken round robin, and their order is free.
   * - Three messages to one bank for lines B, C and A in consecutive cycles,
       with A open and newer than its macro copy
     - A's update is kept. A message that needs a macro read waits until the
       displaced line has been written back.
   * - A mode update to a line waiting for its fill
     - The update merges into the miss buffer. The fill supplies only the
       blocks that no update wrote. An update in the cycle of the install waits
       one cycle and then hits.
   * - An eviction and a later fill request of one line
     - The eviction reaches the fabric first, and the fill returns the evicted
       modes.
   * - A fill whose bank, buffer, epoch or key matches no waiting miss buffer
     - Dropped.
   * - A write of the tag-region base against raw traffic
     - Blocks accepted before the write's data beat use the old base, and
       blocks accepted more than 32 mclk cycles after it use the new one. In
       between either is used. Entries already open keep their line address.
       A block that uses the new base takes a new entry at its new tag-line
       address, even while an entry for the old address is open. After
       power-up or mrst_n no block is accepted before the first base write
       takes effect (section 9.4).
   * - A write of the slice enables against traffic
     - Section 11. No accepted block is lost.
   * - A flush against traffic
     - Section 9.5. A line updated after the flush read it stays dirty.
   * - A flush against a miss that replaces a line the flush is evicting
     - The new line keeps its tag and the evicted line reaches the fabric.
   * - A flush write whose data beat is accepted while a flush is owed
     - Ignored (section 9.5). A flush write accepted with or after that
       flush's flush done starts a new flush.
   * - A configuration write of the base or the enables during a flush
     - Applied as at any other time.
   * - Two flush evictions and a victim eviction of one line
     - The fabric ends with the newest modes, including after a link reset.
   * - mrst_n alone in mid-traffic
     - Section 10.1.
   * - mrst_n alone while a flush runs, or just after the data beat of a
       flush write was accepted
     - One flush done, sent after the banks' walk has ended (section 10.1).
       The modes that the flush was to save are lost.
   * - mrst_n alone just after the data beat of a tag-region base or
       slice-enable write was accepted
     - The write may be lost, and the register then keeps its reset value.
       The fabric writes it again once ``fab_in_ready`` rises, and
       ``l2_ready`` waits for the base write (section 9.4).
   * - mrst_n alone while ``fab_out_`` is between the beats of an eviction
     - The data beat is still sent, so the fabric's framing holds.
   * - frst_n alone in mid-traffic
     - Section 10.2.
   * - frst_n alone while a fill is outstanding and its request has retired
     - The miss buffer requests again with the new epoch and completes. A
       detached buffer does the same and then sends its eviction.
   * - mrst_n alone while a fill is outstanding
     - The fill carries an older epoch when it arrives and is dropped, even if
       a miss after the reset waits for the same key in the same buffer.
   * - A fill that is still owed after many resets of mrst_n alone
     - Dropped. The epoch takes a value again only after 16 resets, each
       after a new fill request, which takes longer than the bound of section
       9.3.
   * - A slice disabled while mode credits or tag-line returns are owed
     - The slice clock stops only after all four credits are back and no
       return is owed, so any number of disables and enables works.
   * - An access in the first cycle after a reset
     - Section 10.3.
