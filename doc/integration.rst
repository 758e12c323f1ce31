==============================
swamphen-wbu Integration Notes
==============================

1. Placement in the chip
------------------------

``swamphen_wbu`` sits between four L2 slices, the four HBM3E channel controllers
that they write through, and the chip fabric. The GPU carries 32 units. This
document states what the unit requires of its neighbours and of the chip, and
what the chip receives at hand-off. Port formats and behaviour are in the
Interface document.

2. Partial writes
-----------------

The L2 must send a partial write (mask not all ones) only to a block whose
stored form is raw. A partial write always goes out raw, and a masked write
cannot be merged into a packed block without reading it. If the L2 writes bytes
0 to 7 of a packed block, memory ends with 8 new bytes over the packed format
while the block's mode says raw, and the block is lost. The L2 meets the rule
by writing a block whole before it writes parts of it, or by writing only
parts of blocks that it last wrote raw. The testbench's channel model flags any
partial write to a block it holds packed.

3. Tag-line reads
-----------------

The channel controller of each slice must meet two rules for tag-line reads:

- a tag-line read completes after every write that the controller accepted on
  the same slice's ``ch_wr_`` before it accepted the read request, and returns
  the line with those writes in it;
- returns on ``ch_tret_`` come back in the order of the requests on ``ch_tr_``.

The unit relies on the first rule when a line is written back and read again
at once, and on the second to match returns to its entries. The requests of a
slice are at most ``TAG_ENTRIES`` deep. The read latency that keeps a
sequential incompressible stream at full rate is given in the Datasheet,
section 7.6.

4. Resets and clocks
--------------------

The L2 slices and the channel controllers share the unit's mclk reset
``mrst_n``, so no tag-line read or return crosses an mclk reset. A controller
that kept a read across a reset of the unit would return a line that no entry
expects. The fabric's end of the fabric port shares ``frst_n``, so a packet cut
by frst_n is dropped at both ends. Both resets are asynchronous and active low
and may be asserted at any time. Each is synchronized inside the unit. A pulse
shorter than a clock cycle resets its domain as a longer one does.

``mclk`` and ``fclk`` are asynchronous to each other, and their ratio is
free: either clock may run slower than the other or stop for a time, and the
fabric port then holds ``fab_in_ready`` low once its inbound FIFO is full.
Both run at the shift frequency of the Datasheet, section 2, in scan shift. The pins are placed as
below.

=============================  ==========================================
Pins                           Position
=============================  ==========================================
``mclk``, ``mrst_n``           north edge, between slices 1 and 2
``fclk``, ``frst_n``           west edge, with the fabric port
``l2_``                        north edge, in slice order
``ch_wr_``, ``ch_tr_``,        south edge, in slice order
``ch_tret_``
``fab_in_``, ``fab_out_``      west edge
``scan_en``, ``scan_in``,      east edge
``scan_out``
=============================  ==========================================

Each slice's L2 pins lie directly above that slice and its channel pins
directly below it, slice 0 at the west.

5. Fabric
---------

The fabric must process the unit's outbound packets in the order it accepts
them, so that a fill request that follows an eviction of the same line returns
the evicted line. It must answer every fill request with one fill that repeats
the request's bank, buffer, epoch and key, within 3 us (3,000 cycles of fclk
at 1.0 GHz) of the first cycle in which ``fab_out_`` offers the request, and
may answer in any order within that time. When frst_n asserts, it must drop
every fill that it still owes, since its end of the port shares frst_n. The
unit relies on both rules to drop a fill that is still owed after a series of
mclk resets (Datasheet, section 12.3). Evictions can repeat after a link reset
and must be written again without harm. The fabric's metadata memory starts
all zero, which reads as raw for every block.

Every ``l2_ready`` stays low until a write of the tag-region base takes effect
(Interface, section 9.4). The fabric cannot see ``mrst_n``, so it writes the
tag-region base after every rise of ``fab_in_ready``. A write of the base
already in force changes nothing. A base or slice-enable write whose data beat
the unit accepts just before or during an mclk reset can be lost, and the
registers return to their reset values, so the fabric writes them again once
``fab_in_ready`` rises. A flush write is still answered across an mclk reset,
although the modes that the flush was to save are lost. frst_n loses the
configuration writes that still wait in the unit, so after it the fabric writes
its configuration again, and writes flush again if it waits for a flush done. A
flush done packet can repeat after a reset of either clock domain, so the first
one after a reset can answer an earlier flush write. It can also come without a
flush write after a power-up during which fclk did not run.

6. Port drive and load
----------------------

Every top-level input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and
every output to be loaded with 10 fF, in every mode. Every top-level port has a
buffer in the top next to its pin, in the strips along the north and south
edges or beside the west and east pins. Port timing budgets are shares of the
clock period, counted from the mean clock arrival at the unit's port registers,
and are listed in the Datasheet, section 17.3. The neighbour owns the rest of
each period.

7. Power and routing assumptions
--------------------------------

The unit assumes power bumps on a 40 um pitch for each rail over its whole
area, the VSS bumps offset from the VDD bumps by 20 um in both directions. The
two lattices together are centred on the die, with a VDD bump 10 um west and
10 um south of its centre. Each bump is modelled as feed points along the M9
straps of its rail under a 20 um pad, and only pads that lie whole over the die
are counted. The static IR drop of the unit, 3% for each rail, is counted from
those feed points. The M9 straps are placed so that two straps of each rail run
under every pad of that rail. A chip that places bumps more sparsely, or on
another alignment, must check the unit's IR drop again.

The chip's crossbar passes over the unit on M7. The unit keeps a third of the
M7 tracks free for it as contiguous vertical bands at a regular pitch of at
most 25 um, and places no M7 wire or strap inside a band. M8 and M9 carry power
only.

8. Scan
-------

The unit has full scan and clock gating. Its scan ports are ``scan_en``,
``scan_in`` and ``scan_out``, 72 chains numbered as in the Interface document,
section 2. ``scan_en`` drives the test enable of every clock gate, so both
clocks reach every flip-flop while it is high. The synchronizers and reset
synchronizers are on no chain. During shift ``mrst_n`` and ``frst_n`` are held
high.

9. Hand-off
-----------

9.1 Revisions and views
~~~~~~~~~~~~~~~~~~~~~~~

Two revisions are delivered, each as a routed database of both levels with
its sign-off:

- the 1.05 GHz base (mclk at 952 ps), for the first product;
- the 1.10 GHz ECO revision (mclk at 909 ps), for the faster memory.

``make handoff`` writes each revision's set from that revision's own
databases, into ``build/handoff/base`` and ``build/handoff/eco``, with a
folder for each level. The base set comes from each level's routed database
(``final``) and the ECO set from the database that each level's ECO stage
writes (``eco``). The top's ECO round times the slices by the views of the
slice's round. The files of one level are listed below, for ``LEVEL`` either
``swamphen_wbu`` or ``wbu_slice``.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``LEVEL.odb``               routed database
``LEVEL.def``               routed layout, with the fill cells
``LEVEL.gds``               merged layout; the top's holds the slice's layout
                            in each slice, and the SRAMs stay empty cells
``LEVEL.lef``               abstract; the slice's blocks M1 to M5 over its core
                            and keeps its own wires near the edges
``LEVEL.slow.lib``,         timing model at SS, TT and FF; the slice's is its
``LEVEL.typical.lib``,      timing abstract
``LEVEL.fast.lib``
``LEVEL.v``                 netlist without fill cells
``LEVEL.spef``              parasitics extracted from the routed layout
``LEVEL.func.sdc``,         constraints of the modes ``func`` and ``shift``
``LEVEL.shift.sdc``
``mclk_eco.sdc``            ECO set only: the revision's mclk setup uncertainty
==========================  ==================================================

The functional constraints take the mclk period in ps from the variable
``PERIOD`` (952 when it is unset). The ECO revision is timed with
``PERIOD`` at 909 and ``mclk_eco.sdc`` read after the functional
constraints. The SRAM macros have a single typical Liberty view, so every
figure that rests on SRAM timing is an estimate, as are the views built from
it.

9.2 Differences between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's round resizes 24 cells on the ports into the ingress registers,
which takes the slice from -2.3 ps to +5.0 ps at 909 ps (24 of 57,112
instances, run R30). The routed top meets 909 ps, so its round touches no
instance. The slice's round moves wires along the slice's edges, where its
abstract draws them exactly, so the top's round routes against the abstract
of the slice's round and routes 11 of its own nets again. The top's ECO
database still holds the base slice's abstract, so a later route of it must
read the slice's ECO abstract first, as the top's ECO stage does. Each
round's netlist is proved equal to its level's routed netlist by the
equivalence check (``make equiv-eco``). The table below compares the two
sets of R30 file by file.

==========================  ==================================================
Files                       Between base and ECO
==========================  ==================================================
slice DEF, netlist, SPEF,   differ by the 24 resized cells and their wires
LEF and Liberty
top netlist                 equal, byte for byte
top DEF, SPEF and LEF       differ by the 11 nets routed again
top Liberty                 differ, since the revision times the slices'
                            ECO views at 909 ps
``func`` and ``shift``      equal at both levels
constraints
GDS                         differ at both levels, the top's through the
                            slices it holds
ODB                         differ in bytes
``mclk_eco.sdc``            in the ECO set only
==========================  ==================================================

9.3 Sign-off of each revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdicts below are those of the whole run R30 of commit 7c7bfdf.

================  =====================  =====================
Level             1.05 GHz base          1.10 GHz ECO revision
================  =====================  =====================
``wbu_slice``     SIGNOFF PASS           SIGNOFF PASS
``swamphen_wbu``  SIGNOFF OPEN           SIGNOFF OPEN
================  =====================  =====================

The top is open at both revisions only on its static drop, where the
sign-off puts each slice's whole current at one node and the unit's own
check, which spreads it over the slice's pins, reads 2.11% and 1.38% of the
2.5% share (2.17% and 1.42% at 909 ps), and on the throughput of unaligned
streams (Design Review, DR-30).

9.4 What the chip must respect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 624.24 x 206.28 um and each slice 128.736 x 193.32 um. The
chip must keep to the items below, which both revisions share.

==========================  ==================================================
Item                        Rule
==========================  ==================================================
Pin sides                   as in section 4: ``l2_`` north and ``ch_`` south,
                            over their slice, the fabric port, ``fclk`` and
                            ``frst_n`` west, scan east, ``mclk`` and
                            ``mrst_n`` north between slices 1 and 2
Pin layers                  ``l2_`` and ``ch_`` pins alternate on M5 and M3,
                            above the slice pins of the same layer; west and
                            east pins alternate on M4 and M6; ``mclk`` and
                            ``mrst_n`` are on M5
Routing over the unit       M1 to M7 belong to the unit, except the M7 bands
                            of section 7, which are kept for the chip's
                            crossbar at a pitch of 24 um; M8 and M9 carry
                            power only
Power bumps                 on a 40 um pitch for each rail, placed as in
                            section 7; the feed points are listed in the
                            sign-off's bump file of the top
Static IR drop              3% for each rail, shared as 0.5% inside a slice
                            and 2.5% from the bumps to the slice pins
Port budgets                as in the Datasheet, section 17.3, at the period
                            of the revision; the neighbour owns the rest of
                            each period
Port drive and load         as in section 6
==========================  ==================================================
