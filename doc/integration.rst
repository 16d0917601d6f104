=========================
mimodet integration notes
=========================

mimodet is one flat ASAP7 macro, 373.464 x 186.84 um, that detects 4x4 MIMO symbols at 1.35 GHz.
It holds 152,809 standard cells and eighteen fakeram_256x128 SRAMs, which stand in a band along
its north edge. The modem places four copies in one row. Each copy takes its own channel, vector
and decision streams on its south edge, and the copies pass a chain of slot, stall, chunk and scan
signals from west to east through their side edges.

The layout described here is the one to be released. The flow of commit ``dd827b5`` built it from
the RTL of commit ``c170708`` with one don't-use list in every stage, and CI of commit ``a293890``
wrote the same final DEF byte for byte. Pin positions, the grid and the cell placement are read
from that DEF. The pins, the grid, the rows and the SRAM placement are the same as in the earlier
release layout of commit ``c4883f1``. The views and their clock figures come from ``make views``
at commit ``b221424`` on this layout (run record Hand-off views), and sign-off figures from
sign-off's record run on this layout. Each table names its source, and a later layout must be
measured again.

The rtl check of that record run could not pair two bits of u_expand.u_points.second_order between
the RTL and the final netlist by name, and failed the six registers that they feed. Those bits are
listed under retimed in the sign-off configuration, the equivalence proof of the whole final
netlist against the RTL passes, and the release run's rtl check passed (runs/release.rst).


Views
=====

``make views`` writes the hand-off views of the final layout into ``build/views/``:

============  ========================================  ===============================================
View          File                                      Content
============  ========================================  ===============================================
layout        ``mimodet.gds``                           the final GDS with the kit's cells merged
abstract      ``lef/mimodet.lef``                       outline, 359 signal pins, VDD and VSS on the M8
                                                        and M9 straps, M1 to M7 blocked
netlist       ``mimodet.v``                             the routed netlist without filler and tap cells
                                                        (152,827 instances, 18 of them SRAMs)
netlist       ``mimodet_physical.v``                    the same with filler and tap cells and supply
                                                        pins (709,315 instances)
timing        ``lib/mimodet_{SS,TT,FF}.lib``            functional mode, one file a corner
parasitics    ``spef/mimodet_{SS,TT,FF}.spef``          one extraction under three names
constraints   ``sdc/mimodet_{func,shift}_{SS,TT,FF}``   functional and scan-shift modes, one file a
              ``.sdc``                                  mode and corner
============  ========================================  ===============================================

Every SDC file stands alone. It sources no other file, so the chip can read it as it is. Its port
budgets count from the clk pin and include the registers' mean clock arrival of its corner, which
is why each corner has its own file. The kit has a single set of RC rules, so the three SPEF files
carry the same parasitics and differ only in the corner they are read with.

The functional file of SS leaves the outputs east_scan[0] to east_scan[7] up to 4.9 ps short of
their 260 ps budget, because the lock-up latches launch them on the falling edge and the file has
no reference register whose common clock path could be credited (run record Hand-off views). A
chip that times one copy with that file will see it. A neighbour takes west_scan only while
scan_en is 1, which the shift mode times at 5.0 ns.

=======  =========  ============  ============================================
Corner   Supply     Temperature   Use
=======  =========  ============  ============================================
SS       0.63 V     100 C         setup and insertion delay
TT       0.70 V     25 C          power, static IR drop and clock slew
FF       0.77 V     0 C           hold
=======  =========  ============  ============================================

The SRAM has a typical view only, which every corner uses (Estimates).


Placing the row
===============

The four copies stand in R0 with their outlines abutting, west to east:

======  ================  ==========================
Copy    Origin x (um)     Chain
======  ================  ==========================
0       0                 west ports from the chip
1       373.464
2       746.928
3       1,120.392         east ports to the chip
======  ================  ==========================

The row is 1,493.856 x 186.84 um. We have looked at R0 only. MY would put the chain inputs on the
east edge and reverse the south pin order, and has not been tried.

Every east pin lies on the same M4 track as its west twin, and the pin shapes reach 0.084 um into
the outline. At an abutment the east pin of one copy therefore touches the west pin of the next,
and the two join in metal without a wire of the chip. The flat timing of two copies assumes this
direct connection. The nearest supply straps on the two sides of a shared edge are both VSS, 0.664
um apart. That is less than the 1.0 um that the kit's deck asks between long M9 edges (M9.S.8), so
the row fails the project's DRC of two abutted copies until the grid changes (run record DRC
across the abutment of two copies, Cause).

The width is 6,916 sites and a whole number of the 36 nm pitch of M1 to M4 across the rows. It is
not a whole number of the M5, M7 and M9 pitches (48, 64 and 80 nm), and each of them leaves 24 nm
over. Copies 1 and 3 therefore sit 24 nm off the vertical track grid of copies 0 and 2 on those
layers, and so do their south pins on M5. The chip must either give each copy its own M5 track
grid near the south edge or reach the odd copies' pins off its tracks. We have tried neither.


Pins
====

Signal pins are 0.024 um wide and 0.084 um deep, at the outline, each on a routing track. The
interface specification (Ports, Timing at the ports) gives their function and budgets.

=======  =====  ====  ====================================  ======================================
Edge     Layer  Pins  Position (um)                         Pitch (um)
=======  =====  ====  ====================================  ======================================
south    M5     327   y = 0, x from 1.980 to 371.484        0.912 or 0.960 west of clk, 1.440 or
                                                            1.488 east of it
west     M4     16    x = 0, y from 5.004 to 97.836         6.192, one step of 6.144
east     M4     16    x = 373.464, the y of the west twin   as west
supply   M9     187   straps over the full height           see Supply
supply   M8     137   pieces in the pin channels            see Supply
=======  =====  ====  ====================================  ======================================

South edge
----------

The south pins keep the order of the front-end buffer, which abuts that edge, with bits ascending
west to east. clk lies exactly at the centre of the edge.

=========  ================================================  ====================
Index      Pins                                              x (um)
=========  ================================================  ====================
0-191      chan_tdata[0] to chan_tdata[191]                  1.980 to 180.204
192-195    chan_tuser, chan_tlast, chan_tvalid, chan_tready  181.116 to 183.948
196-197    test_mode, scan_en                                184.860, 185.820
198        clk                                               186.732
199        rst_n                                             188.172
200-295    vec_tdata[0] to vec_tdata[95]                     189.612 to 326.748
296-298    vec_tlast, vec_tvalid, vec_tready                 328.188 to 331.068
299-322    dec_tdata[0] to dec_tdata[23]                     332.508 to 365.676
323-326    dec_tuser, dec_tlast, dec_tvalid, dec_tready      367.116 to 371.484
=========  ================================================  ====================

West and east edges
-------------------

The side pins lie below the macro band, the scan pins interleaved with the others so that each
chain starts beside its own band of rows. Each name takes ``west_`` on the west edge and ``east_``
on the east edge.

=====  ========  =======  =====  ========  =======
Index  Pin       y (um)   Index  Pin       y (um)
=====  ========  =======  =====  ========  =======
0      scan[0]   5.004    8      scan[4]   54.492
1      chunk[0]  11.196   9      chunk[4]  60.684
2      scan[1]   17.388   10     scan[5]   66.876
3      chunk[1]  23.580   11     chunk[5]  73.068
4      scan[2]   29.772   12     scan[6]   79.260
5      chunk[2]  35.964   13     slot      85.452
6      scan[3]   42.156   14     scan[7]   91.644
7      chunk[3]  48.348   15     stall     97.836
=====  ========  =======  =====  ========  =======


Clock
=====

clk enters on M5 at x = 186.732 um of the south edge. The port budgets count from the mean clock
arrival at the block's registers, so the chip balances its registers on a copy's ports against
that arrival, not against the clk pin. The longest insertion is at an SRAM clock pin, because the
SRAMs are clocked last on the tree.

=======  =============================  ===============  ==================
Corner   Mean register arrival          Sign-off's mean  Longest insertion
         (early, late)
=======  =============================  ===============  ==================
SS       242.4 ps (222.6, 262.3)        242.4 ps         304.5 ps
TT       179.6 ps (165.4, 193.9)        179.6 ps         224.7 ps
FF       144.7 ps (133.6, 155.8)        144.7 ps         180.5 ps
=======  =============================  ===============  ==================

The register arrivals are those of the views' constraint sessions, which wrote them into the
standalone SDC of each corner. Sign-off's clocks check of the record run reads the same means. The
longest insertion is at u_bank/u_ram_b4 at every corner, as ``make check-insertion-delay`` measures
it (late, with the SDC's derate and the router's own extraction, limit 380 ps at SS). We ran its
script at TT and FF as well. The timing models carry the insertion from an ideal clock edge without
clk's driving cell (258.0 ps late at SS), on sign-off's extraction.

At SS sign-off read 26.6 ps of clock skew and 12.3 ps of port skew, the spread of the port registers
about the mean. All four copies have the same tree, so the chip must deliver clk to the four pins
with the least skew it can. Skew between neighbours comes straight off the margins of the abutment
(Chain).


Chain
=====

Every chain signal passes through a copy with one register. In the cycle after edge t, east_slot
and east_stall equal west_slot and west_stall as sampled at t, and east_chunk equals west_chunk
plus one. Along the row, copy k therefore sees the row's slot and
stall k cycles late and a chunk index k higher. The chain registers take no reset, so a copy in
reset keeps forwarding the chain for its neighbours. The interface specification (Chain) gives
the effect of a stall on the streams.

The slot, stall and chunk registers sit 101 to 145 um from the west edge, so both the west inputs
and the east outputs cross part of the block. The lock-up latches sit at the east edge.

Scan chain i of the row runs from west_scan[i] of copy 0 through the chains of all four copies to
east_scan[i] of copy 3. The last stage of each copy's chain is the lock-up latch u_ctrl/u_lockup_i,
open while clk is low. east_scan[i] thus changes half a period after the rising edge and holds
through the next one, where the neighbour samples it, which keeps hold across the abutment clear
of the two copies' tree skew.

======  ================  =============
Chain   Flops a copy      Flops a row
======  ================  =============
0       2,580             10,320
1-7     2,581             10,324
======  ================  =============

Shift runs at 5.0 ns with scan_en at 1. scan_en and test_mode are pins of every copy, and the chip
drives all four.

The project's flat timing of two abutted copies (``make check-flat-two-copy``) drives both clk
pins from one ideal clock, in OpenSTA on sign-off's extraction with the port nets of both copies
joined. On the release layout it gave these margins across the abutment in the functional mode
(runs/release.rst):

==============  ========  =============  ================
Paths           Check     Corner         Slack (ps)
==============  ========  =============  ================
chain           setup     SS             110.6
chain           hold      FF             140.5
scan            setup     SS             56.8
scan            hold      FF             419.2
==============  ========  =============  ================

Any skew between the clk pins of neighbours adds to or takes from these figures. A receiving copy
clocked early loses setup, so the scan setup margin bounds how early the clock of the east
neighbour may arrive.


Supply
======

VDD and VSS are the only supplies. Rails run on M1 and M2 along the rows, and the supply pins are
straps on M9 and M8:

- M9 carries 0.8 um straps over the full height, 2 um apart and alternating, so each net repeats
  every 4 um. VSS lies at x = 0.6 + 4k um (94 straps) and VDD at x = 2.6 + 4k um (93 straps).
- M8 holds only pieces 2.0 to 2.7 um long in the pin channels of the macro band, 1.6 um tall and
  repeating every 8 um of each net, from y = 104.04 to 185.64 um.
- Via stacks of two cut columns join each M9 strap to the rails of its net that it crosses, and
  the SRAMs' M4 supply stripes to the M9 straps above them. Every cut layer of a stack keeps a
  114 nm pitch.

The chip reaches the block through its M9 straps, either from above (Pad through V9) or by
continuing the straps beyond the north and south edges. It must add no M8 inside the outline,
where every stack has a landing pad on M8. The M9 straps reach past the outline, at the south edge
by 0.040 um (VSS) and 0.009 um (VDD) and at the north edge by 0.009 um, which a neighbour abutting
those edges must allow for.

Static IR drop
--------------

The limit is 3% static drop per rail, from the supply to a cell. It is shared between the levels,
because the drops of chip and block add. Sign-off's record run measured the block alone at the
116.9 mW of the workload (TT, 44.1 mW of it in the SRAMs), with every M9 pin shape held at an
ideal supply:

======  ===============  ======================  ===========================
Rail    Block drop       Left for the chip       At 0.70 V
======  ===============  ======================  ===========================
VSS     0.64% (4.5 mV)   2.36%                   16.5 mV
VDD     0.48% (3.3 mV)   2.52%                   17.7 mV
======  ===============  ======================  ===========================

The grid of the chip must therefore hold every M9 strap of every copy within 16.5 mV of its ground
and 17.7 mV of its supply. A grid that keeps both rails within 2.36% meets both. A copy draws about
167 mA at that power (116.9 mW at 0.70 V), and the row about 668 mA. The SRAM power in these
figures is an estimate (Estimates), and so is the drop. The earlier release layout read 1.67% on
VSS and 0.38% on VDD.


Reset
=====

rst_n is active low and asynchronous. It enters every copy through a two-flop synchroniser of
its own, u_reset_sync, whose output is registered once more to give the internal reset, and
the logic behind it uses a synchronous reset. The chip must hold rst_n low for at least three
rising edges of a running clk. The constraints bound the paths from rst_n to one period and check
no hold on them. The copies may therefore leave reset one cycle apart. Nothing in the row depends
on their leaving it together, because they share only the chain, whose registers take no reset.
With test_mode at 1 the synchroniser is bypassed and the reset follows rst_n without delay. The
interface specification (Reset) gives the ports' behaviour in and after reset.


Keep-outs and layers
====================

Inside the outline the block keeps:

- a 2 um placement halo along the south side of the macro band (y = 100.84 to 102.84 um),
- a placement blockage over each of the nine pin channels between facing SRAMs, 8.056 um wide,
  from the halo to the north edge,
- rows of standard cells up to the west, east and south edges. The outline is 692 rows of
  0.27 um, so a row grid that matches the block's at its origin continues past it.

Signals use M2 to M7 (M1 carries only the cells' pins and rails), M8 holds the grid's pieces and
stack landings, and M9 the straps at a 2 um pitch. The chip should route nothing over the block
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

- The row. Flat timing covers two abutted copies, not four. The kit's DRC deck ran on a strip
  10 um either side of one shared edge, where the abutment adds one M9.S.8 marker (Placing the
  row), and no LVS has run across the abutment. The block's DRC ran on 145 of the die's 722
  windows, and 116,659 markers in the 16 rules that stock blocks break too were not judged.
- The views. The sign-off run judges the layout, not the views that ``make views`` writes from it.
  The standalone functional SDC of SS leaves east_scan up to 4.9 ps short (Views).
- The SRAMs entered DRC and LVS as their LEF pins only. The kit has no LVS deck, so LVS traced the
  metal to the cells' pins and extracted no device, and it has no antenna rules.
- The clock tree and grid of the chip, and the drop from its supply to the M9 straps.
- M5 access to the south pins of the odd copies, which sit off the even copies' track grid.
- Flat timing of two copies now runs in OpenSTA on sign-off's extraction, and reads the worst
  path inside a copy as sign-off reads the block (9.2 against 9.3 ps of setup at SS, 9.1 ps of
  hold at FF, runs/release.rst).
