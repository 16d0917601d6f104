Hand-off views
==============

A top that instantiates mimodet needs the block's GDS, an abstract, a netlist, parasitics, timing
models and constraints. ``make views`` writes them from the final ECO'd layout of the build folder
into ``build/views`` (``VIEWS_DIR``), with no step by hand. We ran it with the flow of commit
``17675f0`` on two layouts at ``FLOW_THREADS=4``: the release layout (commit ``c4883f1``), from
which every figure below comes unless a row says otherwise, and the new layout with weak cells
barred in every stage (dnu below).

Views
-----

=========================  ===============================================  ===========================
File                       Content                                          Written by
=========================  ===============================================  ===========================
mimodet.gds                the flow's final GDS, copied                     the flow's merge
lef/mimodet.lef            outline, 359 signal pins, VDD and VSS on the     the router's abstract,
                           M8 and M9 straps, M1 to M7 blocked               then flow/views_lef.py
mimodet.v                  final netlist without taps and fill              the router, from the ECO
                           (151,747 instances)                              database
mimodet_physical.v         final netlist with taps, fill and supply pins    same
spef/mimodet_{SS,TT,FF}    one extraction under three names                 OpenROAD, from final.def
lib/mimodet_{SS,TT,FF}     timing model of the functional mode, one         the router, one session a
                           session a corner                                 corner
sdc/mimodet_{func,shift}   standalone constraints of each mode, at each     the router, one session a
_{SS,TT,FF}.sdc            corner                                           mode and corner
=========================  ===============================================  ===========================

Abstract
~~~~~~~~

The router's abstract with every occupied layer blocked has the right pins but not the right
supplies for a top. It gives VDD and VSS their M1 and M2 rails as well as the straps, and blocks
M8 and M9 over the whole block, the straps included. flow/views_lef.py keeps the signal pins as
written (327 on M5 along the south edge, 32 on M4 on the west and east edges), keeps only the M8
and M9 shapes of the supply pins (VDD 60 and 93 rects, VSS 77 and 94), and blocks M1 to M7 over
the outline. On M8 it keeps the merged via landings and fill beside the via stacks (324 rects) from
the router's detailed abstract, since a top's M8 wire would short to them. Shapes are clipped to
the outline, which cuts the 9 nm by which the M9 straps overhang it.

Parasitics
~~~~~~~~~~

The kit's extraction rules have a single RC corner, so the SS, TT and FF files are the same
extraction, and no scale factor is applied. The script sets the via resistances that sign-off
sets (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), because the technology
LEF has none. The router's own extraction read 9% more total capacitance than sign-off's
(tools/README.rst), so stock OpenROAD extracts final.def. Our SPEF equals sign-off's
parasitics/SS.spef of the release run byte for byte but for the ``*DATE`` line.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own with only that corner's LVT, RVT and SLVT
libraries and the typical SRAM view loaded, on the extracted parasitics, with propagated clocks
and the corner's standalone functional constraints, less the driving cell on clk. The cell is
``mimodet`` and every model holds 715 arc sets:

==========================================  ======  =====  ====  ===============
Ports                                       Bits    Setup  Hold  Clock to output
==========================================  ======  =====  ====  ===============
chan_tdata, vec_tdata                       288     1      1
chan_tlast, chan_tuser, chan_tvalid,        8       1      1
vec_tlast, vec_tvalid, dec_tready,
west_slot, west_stall
west_chunk, west_scan                       14      1      1
rst_n                                       1       1      0
scan_en, test_mode                          2       0      0
chan_tready, vec_tready, dec_tdata,         29      0      0     2
dec_tuser, dec_tlast, dec_tvalid
east_chunk, east_scan, east_slot,           16      0      0     2
east_stall
clk                                         1       0      0     0
==========================================  ======  =====  ====  ===============

Each figure counts arc sets per bit. An output has two clock-to-output groups, the early one
marked with an ``sdf_cond``. clk carries the minimum period, the minimum pulse width and the
clock tree paths. scan_en and test_mode are held at 0 in the functional mode, so they
have no arc, and rst_n has no hold check (its false path) but keeps the one-period bound as a
setup arc. The east_scan arcs come from the lock-up latches' falling edge.

The insertion delay is written as min and max clock tree path groups on clk, which OpenSTA reads
(``report_clock_latency -include_internal_latency`` on a wrapper that clocks one copy):

======  ==================  ==================  ==========================  ==============
Corner  Liberty, early      Liberty, late       Registers' mean (early,     Minimum period
        (ideal edge)        (ideal edge)        late), with clk's driver    in the model
======  ==================  ==================  ==========================  ==============
SS      201.9 ps            263.7 ps            245.3 (225.6, 264.9) ps     758.0 ps
TT      151.5 ps            194.6 ps            182.2 (168.0, 196.3) ps     540.6 ps
FF      123.9 ps            157.9 ps            147.2 (136.1, 158.3) ps     442.0 ps
======  ==================  ==================  ==========================  ==============

The longest clock pin in the writing session, without clk's driver, is u_bank.u_ram_b2's at
276.9 ps at SS (204.3 ps at TT) and u_bank.u_ram_a6's at 165.8 ps at FF. The SS model written
with the driving cell on clk came out identical to the one without, so the router's model starts
from an ideal clock edge either way.

No port arc runs through an SRAM: the structural fan-out of every input ends at registers and
the fan-in of every output starts at registers (0 of 358 ports reach an SRAM). The SRAM's
typical-only view still enters the models through the block's internal paths, which set the
minimum period, and through the clock pins it loads, so those figures are estimates.

Constraints
~~~~~~~~~~~

The project's SDC counts every port budget from a reference register near the registers' mean
clock arrival. The standalone files replace that register with numbers: an input delay gains the
registers' mean arrival and an output delay loses it, taken early or late as the check takes the
clock, so the SS functional file has 225.6 ps added to ``-min`` inputs and 264.9 ps to ``-max``
inputs. Each file names its corner and both means in its first lines. The clock, uncertainty,
case analysis, reset exceptions, derates, driving cells and loads are kept, and the supply ports
are left out because the netlist lacks them. At SS in the router's timing the functional file
reads as follows against the project's constraints:

==========================  ============  ===========
Path, worst                 Project SDC   Standalone
==========================  ============  ===========
from chan_tdata[0], setup   184.04 ps     184.84 ps
from west_chunk[0], hold    94.29 ps      95.08 ps
to dec_tdata[0], setup      104.46 ps     99.17 ps
to east_chunk[0], setup     137.08 ps     131.80 ps
to east_scan[0], setup      -5.43 ps      -13.22 ps
whole block, setup / hold   -17.22 ps     -17.22 ps
                            / 25.13 ps    / 25.13 ps
==========================  ============  ===========

Outputs read 5 to 8 ps lower because a standalone budget has no common clock path with a
reference register to credit. The block's own negative figures are the router's timer, which
reads up to 22 ps below sign-off's (release.rst).

Read back
---------

- The LEF in OpenROAD: one pin for each of the netlist's 359 port bits, supplies on M8 and M9
  only, M1 to M7 blocked over the outline.
- Each Liberty in OpenSTA 3.1.0: every input but clk, scan_en and test_mode has setup and hold
  (rst_n setup only), every output has clock to output, and clk carries an insertion delay.
- Each SDC in OpenSTA with mimodet.v and the corner's libraries: no error, no ``source``,
  ``at_mean_arrival`` or ``-reference_pin``, 626 input and 90 output delays. The only warnings
  are the kit libraries' own (timing groups from an output port).

Each read-back was seen to fail once on a bad input (commit ``17675f0``).

The new layout
--------------

On the dnu layout ``make views`` passed every read-back with the same pins and the same 715 arc
sets, and its SPEF equals the SS.spef of sign-off's record run on that layout but for the date
line.

======  ==================  ==================  ==========================  ==============
Corner  Liberty, early      Liberty, late       Registers' mean (early,     Minimum period
        (ideal edge)        (ideal edge)        late), with clk's driver    in the model
======  ==================  ==================  ==========================  ==============
SS      190.0 ps            258.0 ps            242.4 (222.6, 262.3) ps     736.7 ps
TT      144.9 ps            194.0 ps            179.6 (165.4, 193.9) ps     537.1 ps
FF      117.1 ps            158.6 ps            144.7 (133.6, 155.8) ps     440.2 ps
======  ==================  ==================  ==========================  ==============

Its longest clock pin is u_bank.u_ram_b4's at every corner (270.9 ps at SS).

Run times
---------

Both runs shared the machine with other jobs, the dnu run with a whole sign-off run.

===========================  ========  ========
Step                         Release   dnu
===========================  ========  ========
abstract and netlists        9 s       8 s
extraction                   135 s     163 s
constraints, 6 sessions      55 s      63 s
timing models, 3 sessions    53 s      65 s
read back, 10 sessions       120 s     110 s
whole ``make views``         6.4 min   6.9 min
===========================  ========  ========

Not checked
-----------

- The models are written by the router's timer, which reads the release layout's worst setup at
  SS as -17.2 ps where sign-off reads +6.4 ps. That SS model's minimum period (758.0 ps) is
  therefore above the 740.7 ps clock, and a top timed with it sees the block 17 ps short. The dnu
  model's is 736.7 ps. The comparison with flat timing of two copies is not part of this run.
- The abstract's pins are not compared with the GDS's pin shapes, and the LEF has no antenna data.
- The physical netlist is not read back, and the SPEF is not read with the netlist in OpenSTA
  here (the router read it in every session).
- The models hold no power or leakage groups, and only the functional mode has a model.
- The standalone constraints of TT and FF are read back but not compared with the project's.
