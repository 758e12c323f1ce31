=======================================
R11 Four miss buffers in a bank (DR-30)
=======================================

Streams that start 40 blocks apart put the partial first and last mode
lines of slices 1 to 3 in bank 0, which holds two fills in flight (DR-30).
This run tried the direct fix on commit 165cbf6: four miss buffers in each
bank, the fill request's and the fill's buffer number widened to two bits
(bit 0 stays in header bit 6, bit 1 takes the spare bit 34), and the
eviction order kept in a 4 x 4 age matrix in place of the one-bit older
flag. The epoch, flush, detach (DR-29) and reset rules were left as they
are. The bank's Murphi model was given four buffers and the invariant that
lines waiting for their fills never hold up a message. A variant with two
buffers fails that invariant and one that carries only bit 0 of the buffer
number deadlocks; all older variants still fail, and every proof passes.

The table below gives the unaligned run on seeds 1 to 3 (goals 0 and 34).
The figures before are on the same testbench.

============================  =====================  ==============
Figure                        Before                 Four buffers
============================  =====================  ==============
offset 48, stall cycles       0 / 0 / 0              0 / 0 / 0
offset 48, cycles per 32      37 / 37 / 37           37 / 37 / 37
offset 40, stall cycles       1,235 / 907 / 1,637    2 / 2 / 2
offset 40, cycles per 32      221 / 231 / 170        39 / 38 / 40
top cells (synthesis)         28,468                 36,059
============================  =====================  ==============

Three buffers still stalled 440, 49 and 151 cycles, because the bank holds
the partial lines of three slices and one left over from the offset-48
stream while full lines keep evicting dirty victims, each of which also
takes a buffer. Letting later messages pass a waiting one does not help
for the same reason.

The change was not taken. It adds about 1,900 cells to each bank, and the
top's synthesized size of 36,059 cells is over the sign-off's bar of 1.5
times the planned 22,000 (33,000). A variant with four line buffers and
two victim slots met the same figures at 33,662 cells on the older top,
but was not model-checked. Neither variant meets the goals on its own: the
two stall cycles left come from the slice's tag-line write-back slot, and
38 to 40 cycles per 32 blocks from the slice's tag-update queue while a
partial line's return merges, which is the same cause as the 37 cycles at
offset 48. Both are in the slice, whose layout is frozen for this pass.

Unchecked: gate-level simulation, mutants and equivalence of the four-buffer
RTL were not run. The config run failed on one seed other than the
sign-off's (seed 3) because its traffic ended three cycles before flush
done. DR-30 stays open in the review table and in the pending list.
