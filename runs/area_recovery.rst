Area recovery
=============

Release 1.1 synthesizes to 127,596 cells and routes to 153,590, against a planned 82,000. This
record accounts for those cells before any change, then lists each attempt to recover them with
its figures. The tables come from ``make area-account`` (checks/area_account.py), which reads a
flat netlist and gives every gate to the unit of the first register or instance that its output
reaches.

Account of release 1.1
----------------------

Synthesized cells of the RTL of c170708, as release 1.1 (ba29f09) built it:

==================  =======  =========  ======  ======  ======  =========  =======  ======
Unit                Cells    Registers  Adder   XOR     And-or  Inverters  Buffers  Other
==================  =======  =========  ======  ======  ======  =========  =======  ======
lanes (10)          38,585   4,370      4,981   5,028   9,574   7,336      596      6,700
qr                  38,497   5,151      3,758   2,607   14,025  7,869      418      4,669
expand              13,825   3,907      1,090   1,074   3,404   2,524      258      1,568
backsub             10,878   1,156      1,316   1,719   3,553   1,831      37       1,266
rotate              10,751   1,366      1,467   892     3,338   2,128      141      1,419
backsub side queue  3,264    1,325      0       0       1,733   140        33       33
bank                2,592    850        0       0       853     8          19       862
minsearch           1,966    334        1       0       1,001   445        27       158
decout              1,822    470        1       14      716     442        3        176
ingest              1,282    373        9       15      443     361        3        78
qr_feed             1,190    417        0       1       418     326        5        23
vecfifo             994      321        10      7       327     289        1        39
rotate side queue   766      355        0       0       350     49         5        7
others              1,184    262        5       10      590     186        2        129
block               127,596  20,657     12,638  11,367  40,325  23,934     1,548    17,127
==================  =======  =========  ======  ======  ======  =========  =======  ======

Adder cells are full and half adders and majority gates. Three costs run through every unit:

- Registers. The kit's flip-flops have only an inverted output and synthesis keeps each register
  in its stored polarity, so 9,063 inverters stand right behind registers. A register that holds
  under an enable needs a multiplexer at its input, since the kit has no enable flop: 7,899
  registers do (3,599 in qr, 1,258 in the backsub side queue, 551 in backsub).
- Full adders. FAx1 has inverted sum and carry outputs, and 5,886 inverters stand right behind
  full adders.
- Selection. 11,086 AO32x1 and 2,952 OA222x2 cells choose words, mostly registers read by index:
  the register outputs alone feed 18,701 AO32x1 pins.

The layout then adds 26,000 cells. Of the 127,596 synthesized cells 118,826 stay, and the repair
maps 8,770 of them one for one into 8,519 others. The rest is added:

==================  =======  ===========  ========  =====  =====  =====  =====
Unit                Routed   Synthesized  Repair    Hold   Remap  Clock  Scan,
                             and kept     buffers                        ports
==================  =======  ===========  ========  =====  =====  =====  =====
lanes (10)          44,032   35,433       3,397     1,803  2,896  224    279
qr                  43,423   36,353       3,727     1,079  1,874  202    188
expand              18,281   12,544       1,688     2,732  1,095  170    52
backsub             12,358   10,245       986       76     970    51     30
rotate              11,980   9,650        1,216     125    922    26     41
ports and clock     4,147    421          1,315     2,356  14     2      39
others              19,369   14,180       2,042     1,698  748    202    499
block               153,590  118,826      14,371    9,869  8,519  877    1,128
==================  =======  ===========  ========  =====  =====  =====  =====

The repair's buffers carry a few wide fan-outs: scan_en (749 and 112 more on one leaf), the
lanes' bundle choices pick2, pick3 and pick4 (904 in ten lanes), expand's R words (314), qr's
Q words (285) and the lanes' stage-2 and stage-3 residuals. Hold buffers have three causes:

- The SRAM model asks 50 ps of input hold, and the SRAM clocks come 60 ps after the registers'
  mean. The words that qr writes into the banks carry 2,289 hold buffers (q_words 1,763,
  inverse 332, diag 194).
- Scan paths join neighbouring flops that sit on different branches of the tree, behind
  different lane, slot or qr gates, where the capture clock arrives 20 to 30 ps after the launch
  at FF. About 3,800 hold chains end at a scan input.
- expand's per-point terms enter the registers behind its slot gates late in the tree: 1,717.

A trial with a hold margin of 4 ps in place of 10 ps left 5,535 hold buffers after the tree
against 5,806, so the margin is not the cause.

Synthesis and layout attempts
-----------------------------

Each trial ran synthesis, floorplan, placement and the clock tree with its repair on the RTL of
release 1.1, at 8 threads. Release 1.1 itself is the first row.

=================================  ===========  ===========  ===================  ==========
Trial                              Synthesized  Cells after  Setup after the      Hold after
                                                the tree     tree's repair (ps)   (ps)
=================================  ===========  ===========  ===================  ==========
release 1.1 (trade-off 3)          127,596      149,413      +2.2                 +9.6
time priced at 1                   116,452      145,766      -63.4                +0.9
time priced at 0.3                 107,284      145,085      -136.4               +0.9
wire loads from the 1.1 floorplan  120,891      146,869      -11.3                +6.0
=================================  ===========  ===========  ===================  ==========

Synthesis prices 1% of the period at 3% of the area and aims at 740.7 ps. A lower price builds
slower carries and fewer copies, and the layout's repair then buys most of the cells back as
buffers and larger cells and still ends far from the clock. Synthesis against the die, the SRAMs
and the pins of the 1.1 floorplan saves 6,700 cells by its own estimate of the wires, but leaves
11.3 ps more to the repair than it can close at this stage. Neither is taken. The period is set
by the deepest paths of the lanes, rotate and qr, so the cells have to come from the RTL.


Scan links inside one clock gate
--------------------------------

The chains were stitched by place alone, and 4,730 of their 18,351 links joined flops behind
different clock gates. At FF those links carried 4,470 hold buffers, the links inside one gate
219. The stitch now takes the flops of each 10 um window of a sweep gate by gate (commit
``77130dd``). On the RTL of release 1.1 a model of the stitch over the placed flops of release 1.1
cut the links between gates from 5,294 to 1,833 for 9.3 mm more scan wire (31.5 mm before), and the
flow gave:

===========================  ===========  =============  =========  ==========  ==========
Stitch                       Routed       Hold buffers   Repair     Setup       Hold
                             cells                       buffers    after ECO   after ECO
===========================  ===========  =============  =========  ==========  ==========
by place (release 1.1)       153,590      9,869          14,371     +5.8 ps     +9.9 ps
by gate inside each window   151,646      7,416          14,481     +5.5 ps     +9.0 ps
===========================  ===========  =============  =========  ==========  ==========

Slack is the flow's own at SS and FF after the ECO. The SRAM inputs keep their hold buffers. An
earlier SRAM clock would save most of them but takes time from the write paths, whose worst setup
slack is 20.8 ps at SS on the 1.1 layout before derates (vecfifo's write data, timed by the
router's timer with the flow's SPEF), so the SRAM clocks stay as they are.

RTL
---

Each unit was changed without changing its function: every result stays bit-exact to the model,
and every port of the block behaves cycle for cycle as before, with the decision latency at 38
cycles. After each change the unit's testbench and the top-level testbench passed. Whole-block
synthesis settles on a period of its own between about 740 and 810 ps, and a large unit moves by
up to 1,500 cells from one build to the next with its RTL unchanged, so the changes below were
judged on the unit synthesized alone (several targets or several builds) where the block figure
could not separate them.

qr (38,497 to 26,497 cells in the block, 37,075 to 26,064 alone):

- The row operands, the Horner accumulators and the reciprocal recurrence load in every cycle,
  since only tagged results and the digits of the window are read. Their hold multiplexers go.
- The words take the widths that the ranges of the arithmetic allow: entries and projections 18
  bits, q 16, norms 34, with 18 x 18 row products. An extended column's norm stays below about
  113,500 LSB, so every entry and projection stays below 2^17 and the 20-bit saturation never
  acted. q stays within 2^14 + 1/2 and norms below 2^34, and the reciprocal is sized for that.
  The model, instrumented, reached 92,688 in an entry and 1.288e10 in a norm.
- A running largest norm, compared a cycle after its row sum, replaces four norms and six
  comparators, and each Horner step adds the digit's two bit multiples of the pivot entry in place
  of a held triple and a four-way choice.
- The projections are held by position (three, not four), the noise units hold three and two
  entries, and the first stage of each row's multiplier sums its two lower and two upper partial
  products (two adders and 52 registers fewer a row).
- qr now starts a matrix every 119 of its 120 cycles (113 before), and its words come 118 cycles
  after the start (112 before).

Lanes (38,585 to 30,299 cells for ten, and 1,381 in u_select), expand and minsearch:

- Each lane uses one fixed layer-4 entry at every step, so that entry needs no choice register or
  multiplexer (2,928 cells over ten lanes).
- The residual sums take 22 bits in place of 23, and 17 rounded bits of e2 and e3 stay. z is at
  most 2^21 - 1 in size and the slicer steps only move it toward zero. e1 and e2 can pass
  2^21 - 1 by at most 15 and then wrap to about -2^21, which saturates the distance as the true
  value would.
- The last slicer step is a conditional complement and a carry, as the first. The layer-2
  residuals of stage 2 hold their complement.
- expand's pairwise order of the nearest-point window keeps the 22 pairs that need a compare, once
  each (100 bits before, 56 of them constant).
- minsearch settles a tie in the tree for the left node, since every index on the left is below
  every index on the right, and padding nodes get no register (1,966 to 1,737).
- The lanes no longer choose their bundle entries themselves. At 10 lanes every lane takes the
  same layer-2 entry in a given cycle and the layer-3 entries come in two patterns (even and odd
  lanes), so u_select (lane_select) chooses each pattern's words once, a cycle ahead, and the lanes
  read them without multiplexers. Ten lanes and the selection synthesized alone went from 33,023 to
  28,755 plus 1,137 cells. At 6 and 12 lanes nearly every lane has a pattern of its own, and the
  shared registers cost 2,490 and 1,286 cells more than the multiplexers they replace.

Rotate, backsub, the bank and the queues (32,634 to 26,314 cells alone, 6,326 to 4,338 registers):

- Units read inputs that hold for P cycles instead of copying them. rotate takes each layer's Q
  column from the bank's read register (384 registers fewer), and backsub reads y~, R, the
  reciprocals and the modulation from held outputs in its cycles 0 to 4 (225 fewer).
- The bank reads words 5 and 6 six cycles after words 0 to 3 and word 4 11 cycles after, so that
  each arrives as backsub or expand takes it. The side queue beside rotate carries 14 bits in place
  of 374 (766 to 51 cells), and the one beside backsub one entry of 310 bits in place of two of 438
  and an output register (3,264 to 712).
- The bank's read registers copy the read bank's macros in every cycle. A macro keeps its output
  while its clock is gated, so the hold multiplexers go (2,592 to 1,897).
- Registers along the copy chains into expand, the FIFO's write slots, ingest's held half beat and
  the output queue hold their complement, so no inverter stands behind them.
- backsub's complex multiplier reduces its first stage to two rows a part.

The unit testbenches gained cases and lost none: mid-matrix resets and clamp-edge norms for qr,
words at both ends of the 22-bit range for the lanes, and a new side queue testbench over 28
parameter sets, with random gaps and a reset in mid-stream. rotate and backsub now hold their inputs
for as many cycles as the block does. Versions with a planted fault were seen to fail the unit
testbenches for the side queue (one entry too few, a write a cycle late), minsearch (the right node winning a
tie, against its 2,666 tied minima), expand (one mirror bit of the pairwise order wrong), rotate (in_q held 3 cycles instead of 4)
and backsub (inputs held 4 cycles instead of 5). The qr and lane cases were not run against a
planted fault.

Result
------

Synthesized cells of release 1.2 against release 1.1 (``make area-account``):

==================  ========  =======  =========  =========
Unit                1.1       1.2      Registers  Registers
                                       1.1        1.2
==================  ========  =======  =========  =========
lanes (10)          38,585    30,299   4,370      4,230
lane selection      -         1,381    -          353
qr                  38,497    26,497   5,151      3,837
expand              13,825    12,484   3,907      3,829
backsub             10,878    10,047   1,156      807
rotate              10,751    9,860    1,366      982
backsub side queue  3,264     687      1,325      315
bank                2,592     1,895    850        961
minsearch           1,966     1,726    334        283
decout              1,822     1,521    470        470
ingest              1,282     1,222    373        373
qr_feed             1,190     890      417        417
vecfifo             994       825      321        321
rotate side queue   766       51       355        19
others              1,184     1,334    262        242
block               127,596   100,719  20,657     17,439
==================  ========  =======  =========  =========

The layout of release 1.2 (commit ``2736f40``, ``make signoff``) has 123,497 cells against 153,590:

==================  =======  ===========  ========  =====  =====  =====  =====
Layout              Routed   Synthesized  Repair    Hold   Remap  Clock  Scan,
                             and kept     buffers                        ports
==================  =======  ===========  ========  =====  =====  =====  =====
release 1.1         153,590  118,826      14,371    9,869  8,519  877    1,128
release 1.2         123,497  94,363       12,211    6,921  8,232  827    943
==================  =======  ===========  ========  =====  =====  =====  =====

The layout adds 22.6% to the synthesized cells, against 20.4% at 1.1. The scan stitch by clock
gate took 2,453 hold buffers off the RTL of 1.1, and the hold buffers of 1.2 are 2,948 fewer. The
words that qr writes into the banks still carry 1,463 of them (q_words 857, inverse 420, diag 186),
and expand's per-point terms 1,857.

The block is 21% smaller and still 23% above the planned 82,000 cells. Three different attempts
were made: a cheaper synthesis (time priced lower, wire loads from the floorplan), fewer cells
added by the layout (the scan stitch), and the RTL above. The first gave nothing that closes, the
second acts on the layout only, and the third gives the figure of release 1.2. What limits each
unit now:

- lanes (3,030 a lane): six three-operand 22-bit sums, the slicer's 22-bit steps and three sums of
  two squares of 11 bits a candidate a cycle, and 423 registers. About a quarter of a lane repeats
  work for each pair of layer-3 and layer-4 points (e3, its squares and the b - a part of z and
  e2 are formed three times), which a pair sum in expand would save at the cost of wider words to
  every lane.
- qr (26,500): 12 row multipliers of 18 x 18 bits (about 10,800 cells), a reciprocal recurrence
  of three 55-bit trials a digit (about 2,400) and about 2,400 stored bits. The serial chain of
  norm, compare, digits, q, projections and updates takes 118 cycles, and qr starts a matrix every
  119 of its 120, so the multipliers cannot be shared further.
- expand (12,500): 28 level multipliers, 84% used, and 3,829 registers, of which the bank of
  per-point terms (1,539) must hold for P cycles and the slots (1,430) serve the previous vector
  while the next arrives.
- rotate (9,900) and backsub (10,000): 12 multipliers for four layers in four of six cycles, and
  three arithmetic units each used once or twice a vector. Nine multipliers over six cycles would
  save about 1,500 cells of multipliers for about 1,300 of multiplexers.
- The queues and the bank hold what the port timing and two vectors in flight require.
