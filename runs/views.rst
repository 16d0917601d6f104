Hand-off views
==============

A top that instantiates mimodet needs the block's GDS, an abstract, a netlist, parasitics, timing
models and constraints. ``make views`` writes them from the final ECO'd layout of the build folder
into ``build/views`` (``VIEWS_DIR``), with no step by hand. The views below are those of the layout
to be released, built by the flow of commit ``dd827b5`` with one don't-use list in every stage
(CI of commit ``a293890`` wrote the same final DEF byte for byte). They come from the scripts
of commit ``b221424`` at ``FLOW_THREADS=4``, and every figure here comes from that run unless it
says otherwise.

Views
-----

=========================  ===============================================  ===========================
File                       Content                                          Written by
=========================  ===============================================  ===========================
mimodet.gds                the flow's final GDS, copied                     the flow's merge
lef/mimodet.lef            outline, 359 signal pins, VDD and VSS on the     the router's abstract,
                           M8 and M9 straps, M1 to M7 blocked               then flow/views_lef.py
mimodet.v                  final netlist without taps and fill (152,827     the router, from the ECO
                           instances: 152,809 standard cells, 18 SRAMs)     database
mimodet_physical.v         final netlist with taps, fill and supply pins    same
                           (709,315 instances)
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
the router's detailed abstract, because a top's M8 wire would short to them. Shapes are clipped to
the outline, which cuts the 9 to 40 nm by which the M9 straps overhang it. The pins, the grid and
the SRAM placement are the same as in the release layout (commit ``c4883f1``), so these counts are
too.

Parasitics
~~~~~~~~~~

The kit's extraction rules have a single RC corner, so the SS, TT and FF files are the same
extraction, and no scale factor is applied. The script sets the via resistances that sign-off
sets (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), because the technology
LEF has none. The router's own extraction read 9% more total capacitance than sign-off's (Tools,
Notes), so stock OpenROAD extracts final.def. The resulting SPEF equals ``parasitics/SS.spef`` of
sign-off's record run on this layout byte for byte but for the ``*DATE`` line.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own with only that corner's LVT, RVT and SLVT
libraries and the typical SRAM view loaded, on the extracted parasitics, with propagated clocks
and the corner's standalone functional constraints, less the driving cell on clk. Every session
sources the timer settings of the tool set (see Timer setting below). The cell is ``mimodet`` and
every model holds 715 arc sets:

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

Each figure counts arc sets per bit, and the three corners have the same counts. An output has
two clock-to-output groups, the early one marked with an ``sdf_cond``. clk carries the minimum
period, the minimum pulse width and the clock tree paths. scan_en and test_mode are held at 0 in
the functional mode, so they have no arc, and rst_n has no hold check (its false path) but keeps
the one-period bound as a setup arc. The east_scan arcs come from the lock-up latches' falling
edge.

The insertion delay is written as min and max clock tree path groups on clk, which OpenSTA reads
(``report_clock_latency -include_internal_latency`` on a wrapper that clocks one copy). The
registers' mean comes from the constraint sessions, which keep the driving cell on clk.

======  ==================  ==================  ==========================  ==============
Corner  Liberty, early      Liberty, late       Registers' mean (early,     Minimum period
        (ideal edge)        (ideal edge)        late), with clk's driver    in the model
======  ==================  ==================  ==========================  ==============
SS      190.0 ps            258.0 ps            242.4 (222.6, 262.3) ps     731.6 ps
TT      144.9 ps            194.0 ps            179.6 (165.4, 193.9) ps     536.3 ps
FF      117.1 ps            158.6 ps            144.7 (133.6, 155.8) ps     439.1 ps
======  ==================  ==================  ==========================  ==============

The longest clock pin in the writing session, without clk's driver, is u_bank.u_ram_b4's at every
corner: 270.9 ps at SS, 203.7 ps at TT and 166.6 ps at FF. Sign-off's clocks check of the record run
reads the same registers' means at all three corners.

No port arc runs through an SRAM: the structural fan-out of every input ends at registers and
the fan-in of every output starts at registers (0 of 358 ports reach an SRAM). The SRAM's
typical-only view still enters the models through the block's internal paths, which set the
minimum period, and through the clock pins it loads, so those figures are estimates.

Timer setting
~~~~~~~~~~~~~

By default the router's timer adds a delay for inputs of a gate that switch together, which no
Liberty table holds (Tools, Notes). Its models then read the block's internal paths slower than
sign-off does. The views' sessions now turn this off (commits ``541eb3e`` and ``b221424``). The
clock figures above did not move with it. The minimum period did:

===========================  =============  ========  ========  ========
Layout                       Timer setting  SS (ps)   TT (ps)   FF (ps)
===========================  =============  ========  ========  ========
release, ``c4883f1``         default        758.0     540.6     442.0
this layout, ``dd827b5``     default        736.7     537.1     440.2
this layout, ``dd827b5``     off            731.6     536.3     439.1
===========================  =============  ========  ========  ========

The first two rows were written by the scripts of commit ``17675f0``. Sign-off's record run reads
+9.3 ps of setup slack at SS on this layout, which puts its period limit at 731.4 ps, so the SS
model now agrees with sign-off to 0.2 ps. With the default the release model stood 17 ps above
the 740.7 ps clock.

Constraints
~~~~~~~~~~~

The project's SDC counts every port budget from a reference register near the registers' mean
clock arrival. The standalone files replace that register with numbers: an input delay gains the
registers' mean arrival and an output delay loses it, taken early or late as the check takes the
clock. The SS functional file therefore adds 222.60 ps to ``-min`` inputs and 262.28 ps to ``-max``
inputs. Each file names its corner and both means in its first lines. The clock, uncertainty,
case analysis, reset exceptions, derates, driving cells and loads are kept, and the supply ports
are left out because the netlist lacks them.

The SS functional file was read against the project's constraints in the router's timing, with
the timer setting off, on the ECO'd database and the views' SPEF. OpenSTA read the standalone file on
mimodet.v and the same SPEF. Slacks of the worst path:

==========================  ============  ===========  ===========
Path, worst                 Project SDC   Standalone   Standalone,
                            (router)      (router)     OpenSTA
==========================  ============  ===========  ===========
from chan_tdata[0], setup   192.41 ps     192.76 ps    192.67 ps
from west_chunk[0], hold    52.02 ps      52.37 ps     52.46 ps
to dec_tdata[0], setup      107.70 ps     98.91 ps     99.11 ps
to east_chunk[0], setup     182.85 ps     174.05 ps    174.11 ps
to east_scan[0], setup      2.73 ps       -2.69 ps     -2.71 ps
registers, setup            9.28 ps       9.28 ps      9.28 ps
outputs, setup              0.59 ps       -4.83 ps     -4.88 ps
whole block, hold           23.33 ps      23.33 ps     23.31 ps
==========================  ============  ===========  ===========

Outputs read 5 to 9 ps lower in the standalone file because a budget taken from the clock port
has no common clock path with a reference register to credit. Inputs gain 0.35 ps. The two timers
agree to 0.2 ps on the standalone file.

The worst output is east_scan[7], which the lock-up latch u_ctrl.u_lockup_7 launches on the falling
edge. It meets the project's constraints in the router by 0.59 ps and misses the standalone ones by
4.83 ps. Sign-off reads the same output at +34.9 ps with the project's constraints in its record
run. Its reference register is u_backsub.early_parts_re[10] where the router's is
u_expand.bank_a33[13], which is the likely cause, but the two were not separated. The release
layout's standalone file missed here too (-13.2 ps with the timer's default), and that was not
flagged then.

Read back
---------

- The LEF in OpenROAD: 373.464 x 186.840 um, one pin for each of the netlist's 359 port bits,
  supplies on M8 and M9 only, M1 to M7 blocked over the outline.
- Each Liberty in OpenSTA 3.1.0: every input but clk, scan_en and test_mode has setup and hold
  (rst_n setup only), every output has clock to output, and clk carries an insertion delay.
- Each SDC in OpenSTA with mimodet.v and the corner's libraries: no error, no ``source``,
  ``at_mean_arrival`` or ``-reference_pin``, 626 input and 90 output delays. The only warnings
  are the kit libraries' own (timing groups from an output port).
- mimodet.v with the SPEF and the SS functional file in OpenSTA, as in the table above: no error
  and no warning beyond the kit libraries' own, in 146 s and 2.2 GB. Annotation coverage was not
  reported.

Each read-back of ``make views`` was seen to fail once on a bad input (commit ``17675f0``).

Abstract against the GDS
------------------------

``make check-lef-gds`` (in ``make checks-routed``) reads ``lef/mimodet.lef`` back against
``mimodet.gds`` in KLayout's Python module. The layer map is taken from the kit's KLayout
technology file, whose LEF/DEF map puts drawn metal on datatype 0, pin shapes on 251 and labels on
2, and the flow's merge names the net of every pin shape in a GDS property. The check requires:

- every LEF pin rect to equal a pin shape of the same net and layer, clipped to the outline, and
  to lie on drawn metal of that layer, which may sit in via or SRAM cells,
- a label of the pin's name inside one of its rects on every layer that the pin uses,
- every pin shape and label of the GDS to belong to a LEF pin, except the supplies' M1 and M2
  rails, which the abstract leaves out (Abstract),
- VDD and VSS on M8 and M9 only, and SIZE equal to the DIEAREA outline.

A missing file, an unparsed LEF line, a pin shape without a net name and a label on a layer that
is no label layer each fail the check.

It was run at commit ``50f7d9f`` on the release 1.0 views (those of commit ``43d5f0f`` on the
layout of ``c98eacf``, whose ``mimodet.gds`` equals the release build's ``final.gds`` byte for
byte) and passed in 20 s and 0.7 GB::

    lef_gds: LEF mimodet 373.464 x 186.84 um, 361 pins (359 signal, 2 supply), 683 pin rects on M4 M5 M8 M9, 0 antenna statements
    lef_gds: GDS mimodet outline on DIEAREA 373.464 x 186.84 um, 683 pin shapes and 363 labels compared
    lef_gds: supply rails left out of the abstract: 748 shapes on M1, 748 shapes on M2, 4 labels
    lef_gds: 683 LEF rects equal a GDS pin shape of their net, 683 lie on drawn metal, 363 pin layers carry their label
    lef_gds: PASS

``make check-lef-gds-mutant`` runs the check on a copy of the LEF with chan_tdata[5] one M5 track
(48 nm) east, dec_tdata[3] renamed dec_tdata[24] and west_scan[3] left out. The check failed with
11 differences, all on those pins, and the target passed:

==============  =============  ===============================================================
Damage          Differences    Reported
==============  =============  ===============================================================
moved           5              rect is no pin shape of its net, the GDS pin shape is missing,
                               rect not on drawn M5, label off the rect, no label in the rect
renamed         4              rect is dec_tdata[3]'s pin shape, no label of the new name,
                               pin shape and label of dec_tdata[3] without a LEF pin
left out        2              pin shape and label of west_scan[3] without a LEF pin
==============  =============  ===============================================================

The check was also run once on further bad inputs, and failed on each: a PROPERTY line in the macro
(unparsed), SIZE 0.04 um taller (outline), one VDD strap taken out of M9 (pin shape missing), a
missing LEF and a missing GDS, the strap layers given as M8 alone (191 differences), and a copy of
the GDS with clk's label removed, the drawn M5 under dec_tdata[0] cut and an extra label ``spare``,
where it reported exactly those three differences.

Run time
--------

The run shared the machine with sign-off's record run of the same layout.

===========================  ========
Step                         Time
===========================  ========
abstract and netlists        8 s
extraction                   138 s
constraints, 6 sessions      59 s
timing models, 3 sessions    53 s
read back, 10 sessions       125 s
whole ``make views``         6.4 min
===========================  ========

Not checked
-----------

- The functional standalone file at SS leaves east_scan[0] to east_scan[7] up to 4.9 ps short, as
  above. A top that times the block with it will see these outputs fail. Neither the budget
  nor the file has been changed. (Release 1.0. In the release run of 1.1 every standalone file
  passes, east_scan by 0.39 ps at SS: standalone_sdc.rst.)
- The comparison with flat timing of two copies is not part of this run. The two-copy figures
  are those of the release layout.
- The LEF has no antenna data, because the kit has none (mimodet integration notes, Antenna).
- The LEF's obstructions, and the pins' DIRECTION and USE, are not compared with the GDS, which
  holds no direction or use. The comparison of pins with the GDS ran on the release 1.0 views only.
- The physical netlist is not read back.
- The models hold no power or leakage groups, and only the functional mode has a model.
- The standalone constraints of TT and FF, and of the shift mode, are read back but not compared
  with the project's.
