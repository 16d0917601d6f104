=========================
mimodet integration notes
=========================

mimodet is one flat ASAP7 macro, 354.24 x 177.12 um, that detects 4x4 MIMO symbols at 1.35 GHz.
It holds about 123,500 standard cells and eighteen fakeram_256x128 SRAMs, which stand in a band
along its north edge. The modem places four copies in one row. Each copy takes its own channel,
vector and decision streams on its south edge, and the copies pass a chain of slot, stall, chunk
and scan signals from west to east through their side edges.

These notes describe release 1.2, the area recovery: the layout of commit ``2736f40``, which the
release run of commit ``dd2c953`` rebuilt byte for byte. Pin positions, the grid and the placement are
read from the final DEF, the views and their figures come from ``make views``, and sign-off
figures from the release run, which equal those of the whole sign-off run of 2736f40
(runs/release.rst, runs/layout_1_2.rst). Release 1.1 (commit ``ba29f09``, 371.52 x 185.76 um) has the same pin order,
pin rules and grid pattern on a wider outline, and its notes stand at that commit. Release 1.0,
whose outline (373.464 um wide) does not tile the row, is superseded. Each table names its source,
and a later layout must be measured again.

The rtl check pairs the bits of u_expand.u_points.second_order and of qr's stored projection
arrays between the RTL and the final netlist by function. They are listed under retimed in the
sign-off configuration, and the equivalence proof of the whole final netlist against the RTL
covers them.


Views
=====

``make views`` writes the hand-off views of the final layout into ``build/views/``:

============  ========================================  ===============================================
View          File                                      Content
============  ========================================  ===============================================
layout        ``mimodet.gds``                           the final GDS with the kit's cells merged
abstract      ``lef/mimodet.lef``                       outline, 359 signal pins, VDD and VSS on the M9
                                                        straps, M1 to M7 blocked
netlist       ``mimodet.v``                             the routed netlist without filler and tap cells
                                                        (123,515 instances, 18 of them SRAMs)
netlist       ``mimodet_physical.v``                    the same with filler and tap cells and supply
                                                        pins (618,640 instances)
timing        ``lib/mimodet_{SS,TT,FF}.lib``            functional mode, one file a corner
parasitics    ``spef/mimodet_{SS,TT,FF}.spef``          one extraction under three names
constraints   ``sdc/mimodet_{func,shift}_{SS,TT,FF}``   functional and scan-shift modes, one file a
              ``.sdc``                                  mode and corner
============  ========================================  ===============================================

Every SDC file stands alone. It sources no other file, so the chip can read it as it is. Its port
budgets count from the clk pin and include the registers' mean clock arrival of its corner, which
is why each corner has its own file. The kit has a single set of RC rules, so the three SPEF files
carry the same parasitics and differ only in the corner they are read with.

The project times the final netlist and its SPEF with each of the six files in OpenSTA, one
session a mode and corner (``make check-standalone-sdc``), and fails on any negative slack or
unconstrained endpoint. The tightest figure is east_scan at SS in the functional file, because
the lock-up latches launch it on the falling edge and a budget taken from the clk pin has no
common clock path to credit. Release 1.0 missed there by 4.9 ps. Each latch takes its clock from
a tap chosen by its arrival after the tree, some 22 ps ahead of the registers' mean, and on the 1.2
layout east_scan meets the functional file at SS by 8.08 ps (east_scan[4]); TT and FF keep 24.48
and 34.20 ps. Release 1.1 met it by 0.39 ps. Routing can move a latch by several ps against the
tree's estimate, so a later layout can miss it (runs/layout_1_2.rst, runs/standalone_sdc.rst).
A neighbour takes west_scan only while scan_en is 1, which the shift mode times at 5.0 ns.

=======  =========  ============  ============================================
Corner   Supply     Temperature   Use
=======  =========  ============  ============================================
SS       0.63 V     100 C         setup and insertion delay
TT       0.70 V     25 C          power, static IR drop and clock slew
FF       0.77 V     0 C           hold
=======  =========  ============  ============================================

The SRAM has a typical view only, which every corner uses (Estimates).

The abstract was read back against the GDS by the project's check (``make check-lef-gds``) on the
1.2 views. Each of its 523 pin rects is a pin shape of the same net and layer in the GDS and lies
on drawn metal, each of the 361 pins has a label of its name on every layer it uses, every pin
shape and label of the GDS on M4, M5 and M9 is in the abstract, and SIZE equals the GDS outline.
The GDS also marks the M1 and M2 rails of VDD and VSS as pins (674 shapes on each), which the
abstract leaves out (Supply).


Placing the row
===============

The four copies stand in R0 with their outlines abutting, west to east:

======  ================  ==========================
Copy    Origin x (um)     Chain
======  ================  ==========================
0       0                 west ports from the chip
1       354.24
2       708.48
3       1,062.72          east ports to the chip
======  ================  ==========================

The row is 1,416.96 x 177.12 um. Only R0 has been looked at. MY would put the chain inputs on the
east edge and reverse the south pin order, and has not been tried.

Every east pin lies on the same M4 track as its west twin, and the pin shapes reach 0.084 um into
the outline. At an abutment the east pin of one copy therefore touches the west pin of the next,
and the two join in metal without a wire of the chip. The flat timing of two copies assumes this
direct connection. The last M9 strap of a copy is VDD and the first of the next copy is VSS, 1.36
um apart as every pair inside the block, so the strap pattern runs on unbroken along the row.

The width is 41 steps of 8.64 um, the least common multiple of the site (54 nm) and of the
pitches of every vertical layer (36 nm on M1 and M3, 48 nm on M5, 64 nm on M7, 80 nm on M9). Each
copy's origin is therefore on the site grid and on every vertical track grid of its neighbours, so
the chip can run one track grid on each layer and one M9 grid along the whole row. The project's
row-grid check (``make check-row-grid``) holds the final DEF to this: the width against every
pitch, each supply strap against the next copy's, every signal pin against its layer's tracks
and each east pin against its west twin.

The kit's DRC deck was run in KLayout on a strip 10 um either side of the shared edge of two
abutted copies, and on the same strips of each copy alone (``make check-row-drc``). A marker that
the pair has and neither copy has alone would come from the abutment. The release run's figures
are in runs/release.rst. On release 1.0, whose width did not tile, the abutment added one M9
spacing marker between the two copies' edge straps (runs/row_drc.rst).


Pins
====

Signal pins are 0.024 um wide and 0.084 um deep, at the outline, each on a routing track. The
interface specification (Ports, Timing at the ports) gives their function and budgets.

=======  =====  ====  ====================================  ======================================
Edge     Layer  Pins  Position (um)                         Pitch (um)
=======  =====  ====  ====================================  ======================================
south    M5     327   y = 0, x from 1.980 to 352.236        0.864 or 0.912 west of clk, 1.344 or
                                                            1.392 east of it
west     M4     16    x = 0, y from 5.004 to 88.140         5.520 or 5.568
east     M4     16    x = 354.24, the y of the west twin    as west
supply   M9     164   straps over the full height           see Supply
=======  =====  ====  ====================================  ======================================

South edge
----------

The south pins keep the order of the front-end buffer, which abuts that edge, with bits ascending
west to east. The centre of the edge (177.120 um) falls 12 nm west of an M5 track, so clk takes
that track and its 24 nm wide shape reaches back to the centre.

=========  ================================================  ====================
Index      Pins                                              x (um)
=========  ================================================  ====================
0-191      chan_tdata[0] to chan_tdata[191]                  1.980 to 170.940
192-195    chan_tuser, chan_tlast, chan_tvalid, chan_tready  171.804 to 174.444
196-197    test_mode, scan_en                                175.356, 176.220
198        clk                                               177.132
199        rst_n                                             178.476
200-295    vec_tdata[0] to vec_tdata[95]                     179.868 to 309.852
296-298    vec_tlast, vec_tvalid, vec_tready                 311.196 to 313.932
299-322    dec_tdata[0] to dec_tdata[23]                     315.324 to 346.764
323-326    dec_tuser, dec_tlast, dec_tvalid, dec_tready      348.156 to 352.236
=========  ================================================  ====================

West and east edges
-------------------

The side pins lie below the macro band, the scan pins interleaved with the others so that each
chain starts beside its own band of rows. Each name takes ``west_`` on the west edge and ``east_``
on the east edge.

=====  ========  =======  =====  ========  =======
Index  Pin       y (um)   Index  Pin       y (um)
=====  ========  =======  =====  ========  =======
0      scan[0]   5.004    8      scan[4]   49.308
1      chunk[0]  10.524   9      chunk[4]  54.876
2      scan[1]   16.092   10     scan[5]   60.396
3      chunk[1]  21.612   11     chunk[5]  65.964
4      scan[2]   27.180   12     scan[6]   71.484
5      chunk[2]  32.700   13     slot      77.052
6      scan[3]   38.268   14     scan[7]   82.572
7      chunk[3]  43.788   15     stall     88.140
=====  ========  =======  =====  ========  =======


Antenna
-------

The kit has no antenna rules, and its technology, cell and SRAM LEFs carry no antenna figures, so
the abstract has no ANTENNA statements on its pins. A top's antenna checker will therefore see no
gate area behind an input pin and no diffusion behind an output pin, and will find nothing to
repair on the nets into the block. With this kit there is no rule to check. A top that applies
antenna rules of its own must check the nets that reach the block on a flat layout with the
block's GDS merged, or add gate and diffusion areas to the pins before its router reads them.


Clock
=====

clk enters on M5 at x = 177.132 um of the south edge. The port budgets count from the mean clock
arrival at the block's registers, so the chip balances its registers on a copy's ports against
that arrival, not against the clk pin. The longest insertion is at an SRAM clock pin, because the
SRAMs are clocked last on the tree.

=======  =============================  ==================
Corner   Mean register arrival          Longest insertion
         (early, late)
=======  =============================  ==================
SS       244.9 ps (225.2, 264.6)        300.5 ps
TT       181.3 ps (167.2, 195.5)        222.6 ps
FF       146.1 ps (135.1, 157.2)        179.2 ps
=======  =============================  ==================

The register arrivals are those of the views' constraint sessions, which wrote them into the
standalone SDC of each corner. The longest insertion is at u_bank/u_ram_a6 at every corner, as
``make check-insertion-delay`` measures it (late, with the SDC's derate and the router's own
extraction, limit 380 ps at SS), at SS in the sign-off run of 2736f40 and on the same layout at TT
and FF. The timing models carry the insertion from an ideal clock edge without clk's driving cell
(257.7 ps late at SS for a rising edge at the sharpest slew), on sign-off's extraction.

The port-register skew check reads the port registers within 27.6 ps of the mean at SS and 17.3 ps
at FF, the widest being the lock-up latch u_ctrl.u_lockup_3, which is clocked early on purpose;
sign-off's clocks check, which measures from the mean of all registers, reads 23.0 ps. All four copies have the same tree, so the
chip must deliver clk to the four pins with the least skew it can. Skew between neighbours comes
straight off the margins of the abutment (Chain).


Chain
=====

Every chain signal passes through a copy with one register. In the cycle after edge t, east_slot
and east_stall equal west_slot and west_stall as sampled at t, and east_chunk equals west_chunk
plus one. Along the row, copy k therefore sees the row's slot and
stall k cycles late and a chunk index k higher. The chain registers take no reset, so a copy in
reset keeps forwarding the chain for its neighbours. The interface specification (Chain) gives
the effect of a stall on the streams.

The slot, stall and chunk registers sit within 2.2 um of their west pins, so a west input reaches
its register at once and the east output crosses the whole width from it. The path from one copy's
chain register to the next copy's is one width long wherever the register sits, and it now lies
in the sending copy, inside its 260 ps output budget. The lock-up latches sit at their east_scan
pins.

Scan chain i of the row runs from west_scan[i] of copy 0 through the chains of all four copies to
east_scan[i] of copy 3. The last stage of each copy's chain is the lock-up latch u_ctrl/u_lockup_i,
open while clk is low. east_scan[i] thus changes half a period after the rising edge and holds
through the next one, where the neighbour samples it, which keeps hold across the abutment clear
of the two copies' tree skew.

========  ================  =============
Chain     Flops a copy      Flops a row
========  ================  =============
0, 2, 5   2,178             8,712
others    2,179             8,716
========  ================  =============

Shift runs at 5.0 ns with scan_en at 1. scan_en and test_mode are pins of every copy, and the chip
drives all four.

The project's flat timing of two abutted copies (``make check-flat-two-copy``) drives both clk
pins from one ideal clock, in OpenSTA on sign-off's extraction with the port nets of both copies
joined. On the 1.2 layout it gave these margins across the abutment in the functional mode:

==============  ========  =============  ============  ============  ================
Paths           Check     Corner         1.2 (ps)      1.1 (ps)      Release 1.0 (ps)
==============  ========  =============  ============  ============  ================
chain           setup     SS             17.5          45.8          110.6
chain           hold      FF             186.5         169.9         140.5
scan            setup     SS             55.1          83.5          56.8
scan            hold      FF             409.7         412.8         419.2
==============  ========  =============  ============  ============  ================

The chain's setup margin fell because the whole crossing sits in one copy, whose repair works to
the 260 ps output budget and stops once that is met, where release 1.0 shared the crossing between
two copies' budgets. Inside each copy the pair read setup 11.2 ps at SS and hold 8.4 ps at FF,
as sign-off reads the block.

Any skew between the clk pins of neighbours adds to or takes from these figures. A receiving copy
clocked early loses setup, so the scan setup margin bounds how early the clock of the east
neighbour may arrive.


Supply
======

VDD and VSS are the only supplies. Rails run on M1 and M2 along the rows, and the supply pins are
the straps on M9:

- M9 carries 0.8 um straps over the full height, 1.36 um apart and alternating, so each net
  repeats every 4.32 um, half the outline's 8.64 um step. VSS lies at x = 0.6 + 4.32k um and VDD at
  x = 2.76 + 4.32k um, 82 straps each. The width is 82 pitches, so copy k + 1 continues copy k's
  pattern, and a chip grid of the same pattern runs straight through the row.
- M8 holds only the landing pads of the via stacks. Release 1.1 also had M8 pieces in the pin
  channels of the macro band; the 5.92 um channels of 1.2 leave no room for them.
- Via stacks of two cut columns join each M9 strap to the rails of its net that it crosses, and
  the SRAMs' M4 supply stripes to the M9 straps above them. Every cut layer of a stack keeps a
  114 nm pitch.

The chip reaches the block through its M9 straps, either from above (Pad through V9) or by
continuing the straps beyond the north and south edges. It must add no M8 inside the outline,
where every stack has a landing pad on M8. The M9 straps stop 0.230 um (VSS) and 0.261 um (VDD)
above the south edge and reach 0.009 um past the north edge, which a neighbour abutting that edge
must allow for.

Static IR drop
--------------

The limit is 3% static drop per rail, from the supply to a cell. It is shared between the levels,
because the drops of chip and block add. Sign-off's ir check in the sign-off run of 2736f40
measured the block alone at 111.1 mW of the workload (TT), with every M9 pin shape held at an
ideal supply:

======  ===============  ======================  ===========================
Rail    Block drop       Left for the chip       At 0.70 V
======  ===============  ======================  ===========================
VSS     0.46% (3.2 mV)   2.54%                   17.8 mV
VDD     0.36% (2.5 mV)   2.64%                   18.5 mV
======  ===============  ======================  ===========================

The grid of the chip must therefore hold every M9 strap of every copy within 17.8 mV of its ground
and 18.5 mV of its supply. A grid that keeps both rails within 2.54% meets both. The SRAM power in
these figures is an estimate (Estimates), and so is the drop. Release 1.1 read 0.41% on VSS and
0.40% on VDD at 117.0 mW, release 1.0 0.64% and 0.48%. The release run of ``fdd9fb1``, whose lowest row lay on the south edge among the
pins, read 57.8% on VSS in that row (runs/release.rst).

Reset
=====

rst_n is active low and asynchronous. It enters every copy through a two-flop synchroniser of
its own, u_reset_sync, whose output is registered once more to give the internal reset, and
the logic behind it uses a synchronous reset. The chip must hold rst_n low for at least three
rising edges of a running clk. The constraints bound the paths from rst_n to one period and check
no hold on them. The copies may therefore leave reset one cycle apart. Nothing in the row depends
on their leaving it together, because they share only the chain, whose registers take no reset.
With test_mode at 1 the synchroniser is bypassed, and the reset acts at the next rising edge. The
interface specification (Reset, and Test mode and scan) gives the ports' behaviour in and after
reset.


Keep-outs and layers
====================

Inside the outline the block keeps:

- a 2 um placement halo along the south side of the macro band (y = 91.096 to 93.096 um),
- a placement blockage over each of the nine pin channels between facing SRAMs, 5.92 um wide,
  from the halo to the north edge,
- rows of standard cells up to the west and east edges, and up to one row (0.27 um) short of the
  south edge. The outline is 656 rows of 0.27 um high, so a row grid that matches the block's at
  its origin continues past it.

Signals use M2 to M7 (M1 carries only the cells' pins and rails), M8 holds the stacks' landings,
and M9 the straps at 2.16 um from one net to the other. The chip should route nothing over the block
below the Pad layer. Its wires reach the south pins on M5 from the south, and the side pins need
no wire in an abutted row.


Estimates
=========

These figures rest on the typical-only view of fakeram_256x128 (218 ps clock to output, 50 ps
setup and hold) and are estimates:

- the timing of every path into or out of an SRAM, at every corner, in sign-off and in every
  Liberty view, with a 10% derate on the SRAM against 5% on the other cells,
- the insertion delay at the SRAM clock pins, whose load comes from that view,
- the SRAM power (the view's own and the 2 mW a macro that the specification adds in Power grid)
  and the static IR drop built on it.


What is not signed off
======================

- The row. Flat timing covers two abutted copies, not four. DRC of the row ran on a 20 um strip
  across one shared edge only, and no LVS has run on abutted copies. The block's DRC samples
  windows of the die (124 of 722 tiles in the sign-off run of 2736f40, 352 in five draws on the
  1.1 layout), and the markers in the rules that stock blocks break too were not judged.
- The views. The sign-off run judges the layout, not the views that ``make views`` writes from it.
  The project's checks hold them to the layout (Views).
- The SRAMs entered DRC and LVS as their LEF pins only. The kit has no LVS deck, so LVS traced the
  metal to the cells' pins and extracted no device, and it has no antenna rules.
- The clock tree and grid of the chip, and the drop from its supply to the M9 straps.
- Flat timing of two copies runs in OpenSTA on sign-off's extraction, and reads the worst path
  inside a copy as sign-off reads the block (runs/release.rst).
- The margin of east_scan in the standalone functional SDC at SS (8.08 ps, Views above) rests on
  the lock-up latches' clock taps, which a new tree can move (0.39 ps at 1.1).
