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
time priced at 1                   116,470      145,766      -63.4                +0.9
time priced at 0.3                 107,302      145,085      -136.4               +0.9
wire loads from the 1.1 floorplan  120,909      146,869      -11.3                +6.0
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
