Area reduction
==============

Three changes took the block from about 204,000 to 116,000 synthesized cells at LANES = 10 without
changing its function. The unit testbenches and the top-level testbench passed bit-exact after
each change.

- qr (commit ``8fb289e``). A noise row of the extended matrix stays zero except in its own column
  until that column becomes a pivot, so the rows are indexed by pivot order. Four receive-row units
  and two noise units replace eight row units, and 12 multipliers replace 16. Latency went from
  110 to 112 cycles.
- expand and the lanes (commit ``6929ac5``). expand now sends per-point terms only, and each lane
  forms the pair sums of its own candidates, with every selection fixed at elaboration. One
  nearest-point search serves the three layers. Registers that only copy data hold the
  complement, because the kit's flops have only an inverted output.

============================  ===========  ==========
Unit                          Before       After
============================  ===========  ==========
qr                            47,301       37,445
expand                        62,583       13,472
lane (each)                   about 5,900  about 3,400
block at LANES = 10           204,370      116,319
============================  ===========  ==========

The unit figures come from synthesis of each unit alone, the block figures from the project's
synthesis script (the first block figure from a script without register keeping, which
explains part of the difference to the 191,599 of the first run). The block is still 42% over the
planned 82,000 cells. qr, rotate (10,949) and backsub (11,910) together are 60,000 cells, which
the plan did not foresee. Decision latency stayed at 38 cycles (expand 7, lane depth 4).
