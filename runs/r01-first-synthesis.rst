===================================
R01 First synthesis and entry count
===================================

The first synthesis of ``wbu_slice`` (flat, macros as black boxes, SS LVT
and RVT libraries, 909 ps) counted far more cells than the planned 26,000.
The storage dominates, and every kit flip-flop drives only QN, which costs
close to one inverter for each flip-flop.

The table below gives the counts for the entry counts that were built.

===========  =======  ===========  ======================================
TAG_ENTRIES  Cells    Flip-flops   Incompressible rate (slice test)
===========  =======  ===========  ======================================
16           40,353   13,400       33 cycles per 32 blocks
12           37,530   12,707       passes at 64 to 200 cycle reads
8            34,198   11,917       51 cycles per 32 blocks (limit 34)
===========  =======  ===========  ======================================

By module at 16 entries, the tag engine held 14,252 cells, the write data
queue 11,119 (5,299 flip-flops, of which 3,456 are the sideband the plan
fixes), the datapath S1 to S5 13,184, the ingress 1,523 and the coalescer
857.

Eight entries hold the incompressible rate only for tag-line reads that
return within about 130 cycles under the admission rule (free entries must
outnumber every block in S0 to S2), short of the 200 cycles that the channel
may take. Twelve entries are the fewest that meet 32 blocks in 34 cycles at
200 cycles, so ``TAG_ENTRIES`` was set to 12 (commit d545f43) and the
slice's planned size is corrected to about 37,500 cells. The top's own
logic came to 24,390 cells with 7,399 flip-flops, of which the fabric port's
crossing FIFOs take 2,064.

Not run: an admission rule that counts only blocks opening a new line, which
would let eight entries reach about 230 cycles. It needs a proof that a
block joining an earlier block's line never finds that line closing, and
none was made.
