================================
R05 Unaligned sequential streams
================================

The testbench's unaligned run streams 512 sequential blocks on each slice,
with slice s starting 48 s blocks (then 40 s) after the base, so slices 1
and 3 start in the middle of a 32-block line. With the plan's bank rules it
failed both throughput figures by far (seed 1)::

    offset 48: 3492 compressible stall cycles, 32 incompressible blocks in 485 cycles
    offset 40: 4845 compressible stall cycles, 32 incompressible blocks in 975 cycles

The partial first line missed and waited 100 to 300 fclk cycles for its
fill. Another slice's message with another key on the same bank and index
waited for that miss buffer, as the plan's rule for DR-02 says, which held
that slice's in-order four-entry queue in the top until its credits ran
out. After 16 idle cycles the stalled slice sent its open line with a
partial mask, which missed in turn.

A message with another key now takes such an index at once, and the
waiting buffer is detached: it keeps its key, mask and modes, merges the
fill into its unwritten fields when the fill arrives, and sends the result
as an eviction (commit 3f0537f; modelled in the bank's Murphi model, whose
variants that merge a detached line into the array or let the flush pass
it fail as expected).

The table below gives the figures on seeds 1 to 3 (limits 0 and 34).

==================================  =====================  ==============
Figure                              Before                 After
==================================  =====================  ==============
offset 48, stall cycles             3,492 / 4,017 / 2,033  0 / 0 / 0
offset 48, cycles per 32 blocks     485 / 605 / 677        38 / 38 / 37
offset 40, stall cycles             4,845 / 3,458 / 5,138  592 / 1,474 / 866
offset 40, cycles per 32 blocks     975 / 1,013 / 596      285 / 232 / 245
==================================  =====================  ==============

Still open (DR-30): at offset 40 the partial first and last lines of slices
1 to 3 all fall in bank 0, which holds at most two fills in flight because
the fill packet carries a one-bit buffer number. A partial line holds its
buffer 205 to 234 cycles on average. A third partial message then waits
in the bank's input register, and every slice's traffic to bank 0 queues
behind it. The fix needs storage for more waiting lines in each bank, with
fills matched by key, or messages that can pass one that waits; both change
the architecture and are not made. At offset 48 the incompressible figure
misses by 3 to 4 cycles because the tag-line return of a stream's partial
first line is merged while the stream runs, and the four-entry tag-update
queue fills while the line macro is busy.
