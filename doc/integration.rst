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
and may be asserted at any time. Each is synchronized inside the unit.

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
the request's bank, buffer, epoch and key. It may answer in any order and at
any time. Evictions can repeat after a link reset and must be written again
without harm. The fabric's metadata memory starts all zero, which reads as raw
for every block. A flush done packet can repeat after a link reset.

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

9. Hand-off views
-----------------

Two revisions are delivered, each as a routed database with its sign-off:

- the 1.05 GHz base, for the first product;
- the 1.10 GHz ECO, for the faster memory.

For each revision the build produces the views listed below.

==============  ==============================================================
View            Contents
==============  ==============================================================
GDS             merged layout of the top with the four slices and the macros
LEF             abstract of ``swamphen_wbu`` with pins, blockages and the
                M7 bands
Liberty         timing model of ``swamphen_wbu`` and of ``wbu_slice`` (the
                slice's timing abstract)
Netlist         Verilog netlist of the top and of the slice
SPEF            extracted parasitics of the top and of the slice
SDC             constraints of each mode, ``func`` and ``shift``
==============  ==============================================================

The SRAM macros have a single typical Liberty view, so every figure that rests
on SRAM timing is an estimate, as are the views built from it.
