Releases
========

Release 1.2
-----------

Release 1.2 is commit ``dd2c953``: the recovered RTL of every unit (run record Area recovery),
built by the flow with the scan stitch by clock gate and the three fixes of the first 1.2 layout
(run record Layout 1.2). The block has 100,719 synthesized cells (127,596 at 1.1) on a 354.24 x
177.12 um outline (62,743 um2, 41 steps of 8.64 um), with the same pin order, pin rules and grid
pattern as 1.1. The commits after ``2736f40`` change only the records, the figures table, the
README and the pictures.

Release run of commit dd2c953
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``dd2c953`` with an empty build folder ran ``make release`` once, from 22:12 to
23:17 UTC on 2026-12-21 (3,885 s, exit 0). The flow wrote the same final DEF, byte for byte, as the
whole sign-off run of ``2736f40`` on which the figures table was recorded. The sign-off run under
``--release`` with ``-j 4`` (its longest check, mutants, took 48 minutes) ran beside the model
tests, the equivalence proof, the views and the project's checks, and every figure equals that of
the record run:

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, coverage, equiv, lvs, grid, electrical,
         parasitics, slack, corners, macros, rtl, power, exceptions, constrained, clocks, sdc,
         routing, bench, ir, gatesim, drc, mutants, goals
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===============================================================
Figure                      Release run of dd2c953
==========================  ===============================================================
setup, func                 +11.2 ps at SS (the lanes' stage 3), +53.3 ps at TT, +56.3 ps at
                            FF (east_scan at TT and FF)
setup, shift                +2,175.4 ps at SS
hold                        +25.9 ps at SS, +15.2 ps at TT, +8.4 ps at FF, both modes
goals                       latency 38 cycles (40), 60,000 lane cycles per 1000 vectors
                            (60,600), die area 62,743 um2 (70,000)
clock                       latency 244.8 ps, skew 34.9 ps, port skew 23.0 ps, slew 24.7 ps
power                       111.1 mW at the workload, 44.2 mW of it in the SRAMs, 2.7 mW
                            leakage
static IR drop              VSS 0.46% (3.24 mV), VDD 0.36% (2.51 mV)
cells                       100,719 synthesized, 123,497 placed, 18,171 um2
wire                        944,107 um, 1,180,782 vias, 0 opens or shorts
DRC                         0 violations on 130 windows, 100,431 markers in stock rules
mutants                     90.0% of all, 85.0% of control; coverage 100% lines, 100%
                            branches
record                      21 figures within their bars of runs/signoff.csv of dd2c953, recorded
                            on 2736f40
==========================  ===============================================================

Project checks
~~~~~~~~~~~~~~

Every project check in the same ``make release`` passed:

=======================  ============================================================  ======
Check                    Figure                                                        Result
=======================  ============================================================  ======
model tests              the full model tests                                          pass
equivalence              the ECO'd final netlist proved equal to the RTL               pass
four-state reset         130 control registers (67 gated) known after both resets      pass
lane gates               all 11 testbench runs keep the gating rule                    pass
unit testbenches         qr, rotate, backsub, expand, lanes, minsearch, decout and     pass
                         the three side queues
row-grid cases           each bad case fails on its rules                              pass
port registers           all 356 ports within 7.3 um (west_scan[7]), stream ports      pass
                         within 2.1 um; limit 15 um
row grid                 354.24 um: 0 of 11 pitches miss the width, 838 straps         pass
                         continued, 359 pins and 16 twins on track, clk 0.012 um
                         from the south centre
scan shift               8 chains on the final netlist                                 pass
SLVT share               28.0% (34,579 cells)                                          pass
insertion delay (SS)     300.5 ps at u_bank.u_ram_a6 (limit 380)                       pass
port-register skew       27.6 ps at SS (u_ctrl.u_lockup_3), 17.3 ps at FF (limit 30)   pass
timing models, 10 ps     worst +1.78 ps at SS, +1.66 ps at TT, +1.89 ps at FF, 1,389   pass
                         figures a corner
LEF against GDS          523 pin shapes equal, 361 labels, 0 antenna statements        pass
standalone SDC           func: setup +8.08 ps at SS (east_scan[4]), +24.48 ps at TT,   pass
                         +34.20 ps at FF; hold +25.87, +15.20, +8.39 ps; shift: setup
                         +2,137.73 ps at SS; no endpoint unconstrained in any file
row DRC                  no marker added: 20,460 in the pair's strip, 21,134 in the    pass
                         copies' strips alone
two abutted copies       across the abutment at SS: chain setup 17.5 ps, scan setup    pass
                         55.1 ps; at FF: chain hold 186.5 ps, scan hold 409.7 ps
inside a copy            setup 11.2 ps at SS, hold 8.4 ps at FF, as sign-off reads     pass
                         the block
=======================  ============================================================  ======

The two-copy check also timed the shift mode at SS and FF (chain setup 4,276.8 ps and scan setup
2,184.8 ps at SS). The lane gate and unit testbench mutant checks are not part of ``make release``;
they passed in CI on ``2736f40`` (ci_time.rst). runs/units.png and runs/layout.png were drawn from
the record run's build, whose final DEF the release run wrote again.

Layout DRC
~~~~~~~~~~

The drc check was run again with two other seeds (``signoff run signoff/mimodet.toml -j 3 --only
drc --seed N``, each with its own ``--out``) on the build of ``2736f40``, whose final DEF the release
run wrote again byte for byte, beside the release run. The first row is the release run's own
draw.

======  ========  =============  =============================  ===========
Seed    Windows   Violations     Markers in the stock rules     Time (s)
======  ========  =============  =============================  ===========
run     130       0              100,431                        2,776
1       130       0              103,875 (13 rules)             1,664
2       130       0              100,601 (13 rules)             1,621
======  ========  =============  =============================  ===========

The three draws cover 236 distinct tiles of the 722 (checks/drc_windows.py on the 1.2 outline).
The other windows were not checked.

Open
~~~~

- 100,719 cells, 23% over the planned 82,000 after three attempts (run record Area recovery).
- Two mutants that came with the recovered RTL have no better test or written reason yet
  (function_checks.rst, Release 1.2 candidate).
- The chain's setup margin across the abutment is 17.5 ps at SS (45.8 ps at 1.1).
- The DRC deck ran on 236 of the 722 tiles in three draws.
- The models hold the stream inputs' arcs for the BUFx4 driver of the block's constraints
  (liberty_match.rst).

Release 1.1
-----------

Release 1.1 is commit ``ba29f09``: the RTL of commit ``c170708`` built by the flow of commit
``f1c3bf8``, which chooses each lock-up latch's clock tap by its arrival after the tree. It brings
the outline that tiles the row (371.52 x 185.76 um, whole 8.64 um steps, M9 straps every 4.32 um
a net), every port register at its pin, the shift view holding the scan flops' SE pins, and the
checks that the hand-off review asked for (design review, HR-1 to HR-5).

Release run of commit ba29f09
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``ba29f09`` with an empty build folder ran ``make release`` once, from 15:10 to
17:15 UTC on 2026-12-21 (7,479 s, exit 0). The flow reached the ECO'd GDS in 9 minutes and
wrote the same final DEF, byte for byte, as the build of commit ``2a47337`` on which the figures
table was recorded. The sign-off run then took 91 minutes under ``--release`` with ``-j 4``, beside
the model tests, the equivalence proof, the views and the project's checks:

.. code-block:: text

   PASS  lock, size, bench, structure, coverage, crossings, grid, placement, lvs, macros, equiv,
         rtl, electrical, parasitics, slack, corners, power, gatesim, ir, exceptions, constrained,
         clocks, sdc, routing, drc, mutants, goals, record
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===============================================================
Figure                      Release run of ba29f09
==========================  ===============================================================
setup, func                 +12.4 ps at SS, +125.0 ps at TT, +179.9 ps at FF
east_scan output setup      +39.5 ps at SS (sign-off's budget, from the mean arrival)
setup, shift                +2,270.8 ps at SS
hold                        +25.6 ps at SS, +15.6 ps at TT, +9.4 ps at FF, both modes
goals                       latency 38 cycles (40), 60,000 lane cycles per 1000 vectors
                            (60,600), die area 69,014 um2 (70,000)
clock                       latency 257.4 ps, skew 37.6 ps, port skew 19.8 ps, slew 27.4 ps
power                       117.0 mW at the workload, 44.1 mW of it in the SRAMs, 2.8 mW
                            leakage
static IR drop              VSS 0.41% (2.87 mV), VDD 0.40% (2.80 mV)
cells                       127,596 synthesized, 153,590 placed, 22,057 um2
wire                        1,072,932 um, 1,434,919 vias, 0 opens or shorts
DRC                         0 violations on 145 windows, 108,910 markers in 15 stock rules
mutants                     86.7% of all, 95.0% of control; coverage 100% lines, 99.8%
                            branches
record                      21 figures within 2% of runs/signoff.csv of ba29f09
==========================  ===============================================================

The func TT and FF setup figures are the worst paths of those corners (chan_tvalid into
u_ingest); east_scan at those corners kept 48.6 ps (TT). The record check compared with the table
of ``ba29f09``: 18 figures from a record run on the build of ``2a47337`` (``--record --only`` with
the checks that give them) and the wire length of release 1.0, which only the routing check
gives. A ``--record --only routing`` run on the same build then wrote the 1.1 wire length,
1,072,932 um, equal to the release run's; runs/signoff.csv holds it from the commit after the
release.

Flow
~~~~

=====================  ==========  ==========  ========  =======  ====================================
Stage                  WNS (ps)    TNS (ps)    Hold      Cells    Note
                                               (ps)
=====================  ==========  ==========  ========  =======  ====================================
synthesis                                                127,614  20,657 registers
placement (ideal)      -218.1      -1,567,568  -1.4               no setup repair yet
clock tree, repaired   +2.2        0           +9.6               latch taps chosen by arrival
routed, extracted      +2.2        0           +7.9               0 router violations
ECO, extracted         +5.8        0           +9.9      153,590  one round kept; 28.0% SLVT
                                                                  (43,005 cells) after the Vt
                                                                  recovery
=====================  ==========  ==========  ========  =======  ====================================

The flow's figures are in its own timer with the layout constraints (tools/README.rst). Global
routing ended with 64 tracks of overflow, which detailed routing cleared.

Project checks
~~~~~~~~~~~~~~

Every project check in the same ``make release`` passed:

=======================  ============================================================  ======
Check                    Figure                                                        Result
=======================  ============================================================  ======
model tests              the full model tests                                          pass
equivalence              the ECO'd final netlist proved equal to the RTL               pass
four-state reset         126 control registers (58 gated) known after both resets      pass
lane gates               all 11 testbench runs keep the gating rule                    pass
utilisation              66.1% of the outline by cells and SRAMs                       pass
row-grid cases           each bad case fails on its rules                              pass
don't-use cells          none in 683,184 instances (40,130 fillers and 20,684 scan     pass
                         flops and clock gates of the netlist aside)
port registers           all 356 ports within 8.7 um (west_scan[1]), stream ports      pass
                         within 3.8 um (vec_tready); limit 15 um
row grid                 371.52 um: 0 of 11 pitches miss the width, 931 straps         pass
                         continued, 359 pins and 16 twins on track, clk 0.012 um
                         from the south centre
scan shift               8 chains on the final netlist, 5,226 cycles                   pass
SLVT share               28.0% (43,005 of 153,590 cells)                               pass
insertion delay (SS)     312.1 ps at u_chanbuf.u_ram_2 (limit 380)                     pass
port-register skew       27.6 ps at SS (u_ctrl.u_lockup_3), 15.3 ps at FF (limit 30)   pass
timing models, 10 ps     worst -3.15 ps at SS, -3.46 ps at TT, -2.74 ps at FF, 1,389   pass
                         figures a corner
LEF against GDS          646 pin shapes equal, 363 labels, 0 antenna statements        pass
standalone SDC           func: setup +0.39 ps at SS (east_scan[0]), +20.57 ps at TT,   pass
                         +31.87 ps at FF; hold +25.62, +15.59, +9.37 ps; shift: setup
                         +2,130.04 ps at SS; no endpoint unclocked in any file
row DRC                  no marker added: 24,232 in the pair's strip, 24,970 in the    pass
                         copies' strips alone
two abutted copies       across the abutment at SS: chain setup 45.8 ps, scan setup    pass
                         83.5 ps; at FF: chain hold 169.9 ps, scan hold 412.8 ps
inside a copy            setup 12.36 ps at SS, hold 9.37 ps at FF, as sign-off reads   pass
                         the block
=======================  ============================================================  ======

The two-copy check also timed the shift mode at SS and FF (chain setup 4,305.1 ps and scan setup
2,213.2 ps at SS, scan hold 2,542.5 ps at FF). The lane gate mutant check is not part of ``make
release``; ``make check-lane-gates-mutant`` ran in the same clone after it, and all 11 runs failed
on the mutant through the gating rule. runs/units.png and runs/layout.png were drawn from the same
build (``make unit-picture picture``).

The standalone SDC holds east_scan[0] to 0.39 ps at SS, the narrowest margin of the release
(standalone_sdc.rst, "Latch clocks chosen by arrival"): it passes, and it is listed as a weakness
in the README.

Layout DRC
~~~~~~~~~~

The drc check was run again with four other seeds (``signoff run signoff/mimodet.toml -j 3 --only
drc --seed N``, each with its own ``--out``) on the build of ``2a47337``, whose final GDS differs
from the release run's only in the date stamps of its library and cell headers (307 records; the
final DEF is the same byte for byte).

======  ========  =============  =============================  ===========
Seed    Windows   Violations     Markers in the stock rules     Time (s)
======  ========  =============  =============================  ===========
run     145       0              108,910 (15 rules)             5,337
1       145       0              110,369 (13 rules)             2,676
2       145       0              111,059 (14 rules)             2,651
3       145       0              108,206 (14 rules)             2,827
4       145       0              110,419 (14 rules)             2,890
======  ========  =============  =============================  ===========

The five draws cover 352 distinct windows of the 722 (checks/drc_windows.py, on a 38 x 19 grid of
the 1.1 outline; the count can be a few low where two windows' centres fall in one tile). The
other windows were not checked.

Open
~~~~

- east_scan meets the standalone functional SDC at SS by 0.39 ps. A new tree or routing can move
  a latch by several ps against the tree's estimate, so the next layout can miss (the check in
  ``make signoff`` catches it).
- About half of the die's DRC windows were run (352 of 722).
- The models hold the stream inputs' arcs for the BUFx4 driver of the block's constraints
  (liberty_match.rst).

Earlier 1.1 runs
~~~~~~~~~~~~~~~~

Release run of commit fdd9fb1
.............................

A clean clone of ``fdd9fb1`` with an empty build folder ran ``make release`` once. The flow wrote
the same final DEF as the layout of commit ``7f99e47`` on which the new checks were first run. The
sign-off run ended 128 minutes after the start of ``make release``. It ran under ``--release`` with
``-j 4`` beside the model tests, the equivalence proof, the views and the project's checks:

.. code-block:: text

   PASS  lock, design, structure, bench, placement, crossings, coverage, equiv, grid, lvs, macros,
         electrical, parasitics, slack, corners, power, rtl, gatesim, exceptions, constrained,
         clocks, sdc, routing, drc, mutants, goals, record
   FAIL  ir           1 of 2 items passed, 3589 s
   SIGNOFF FAIL mimodet (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
         rebuilt, levels, faults

==========================  ===============================================================
Figure                      Release run of fdd9fb1
==========================  ===============================================================
setup, func                 +9.8 ps at SS, +51.1 ps at TT, +56.6 ps at FF
setup, shift                +2,173.9 ps at SS
hold                        +23.2 ps at SS, +13.3 ps at TT, +6.8 ps at FF, both modes
goals                       latency 38 cycles (40), 60,000 lane cycles per 1000 vectors
                            (60,600), die area 69,014 um2 (70,000)
clock                       latency 259.7 ps, skew 35.2 ps, port skew 24.0 ps, slew 24.1 ps
power                       117.0 mW at the workload, 44.1 mW of it in the SRAMs, 2.8 mW
                            leakage
static IR drop              VSS 57.8% (404 mV in the lowest row), fails
cells                       127,596 synthesized, 153,836 placed, 21,945 um2
wire                        1,074,360 um, 1,425,137 vias
DRC                         0 violations on 145 windows, 108,687 markers in stock rules
mutants                     86.7% of all, 95.0% of control; coverage 100% lines, 99.8%
                            branches
record                      21 figures within 2% of runs/signoff.csv (release 1.0's)
==========================  ===============================================================

The project's checks in the same run all passed: model tests, equivalence of the ECO'd final
netlist, four-state reset, lane gates and their mutant, utilisation (66.1%), row-grid cases,
don't-use cells, port registers (356 ports within 15 um), row grid, scan shift (8 chains, 5,226
cycles), SLVT share (27.8%), insertion delay (309.1 ps at SS), port-register skew (28.0 ps at SS,
15.6 ps at FF, at u_ctrl.u_lockup_4), the timing models against the flat pair (worst -2.52 ps at SS,
+1.52 ps at TT, +1.55 ps at FF), the LEF against the GDS, the standalone SDC in all six files (func
SS +3.11 ps), the row's DRC (no marker added: 24,573 in the pair's strip, 25,313 in the copies'
strips alone) and the two abutted copies (chain setup 25.7 ps and scan setup 99.0 ps at SS, chain
hold 160.3 ps and scan hold 404.2 ps at FF across the abutment).

The ir check failed on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3589 s
           fail drop/VSS: 57.761 % (at most 3), 404 mV at u_decout.u_queue.storage[9][21]$_DFFE_PP_ (367.767, 0)
           note: static, with ideal supplies: VDD over its 86 pin shapes on M9; VSS over its 86 pin shapes on M9

All 699 cells above 3% sat in the lowest row, between x = 54.8 and 371.5 um. That row's VSS rail
lies on the south edge among the 327 M5 pins, and the grid drops a via stack wherever a pin lies
within about 0.44 um of a strap's centre. Release 1.0 kept a stack at 23 of its 94 VSS straps on
that rail. At 1.1 the VSS straps repeat every 4.32 um, three times the 1.44 um pin pitch east of
clk, so every strap east of x = 187 um met a pin at the same distance (0.412 um or less), and the
rail kept a stack at only 6 of its 86 straps. The cells of the lowest row, among them the port
registers, drew their current along some 180 um of an 18 nm rail.

Commit ``3bb7ba8`` starts the rows one row (0.27 um) above the south edge, so that the lowest
VSS rail lies clear of the pins. Its floorplan alone gave that rail a stack at all 86 VSS straps,
and the whole flow was run again from it.

Layout of commit 3bb7ba8
........................

The flow of ``3bb7ba8`` (runs.rst, rows "strip") reached the ECO'd GDS with 0 router violations. On
that build, sign-off ran with ``--only power,ir,slack,clocks,electrical``, with ``--only
lock,placement,grid`` and ``--early`` on the placed DEF, and the project's checks ran one by one.
The whole ``make release`` of it did not run; its clock tree left east_scan short, which
commit ``f1c3bf8`` mends.

==========================  ===============================================================
Check (3bb7ba8)             Figure
==========================  ===============================================================
flow                        clock tree -5.3 ps, routed +0.4 ps, ECO +0.4 ps in the flow's
                            timing (the ECO's round was undone for too little gain), hold
                            +7.2 ps, 0 router violations
sign-off slack              setup +7.8 ps at SS, +40.3 ps at TT, +48.2 ps at FF, shift
                            +2,160.2 ps; hold +6.7 ps at FF, +15.5 ps at TT, +26.2 ps at SS
sign-off ir                 VSS 0.42% (2.97 mV), VDD 0.38% (2.63 mV), pass
sign-off power,             pass
electrical
sign-off placement, grid    pass (CI's layout gate), and the early run on the placed DEF
                            passed placement, exceptions, constrained and sdc
sign-off clocks             latency 256.8 ps, skew 29.9 ps, port skew 12.6 ps, slew 27.6 ps,
                            pass; power 116.7 mW at the workload
port registers              all 356 ports within 8.7 um, stream ports within 2.1 um
row grid                    pass, as on fdd9fb1
don't-use cells             none
standalone SDC              func SS -9.88 ps at east_scan[3] (8 endpoints), the other five
                            files pass with no endpoint unclocked: fails
LEF against GDS             646 pin shapes equal, pass
timing models, 10 ps        worst -2.39 ps at SS, -2.55 ps at TT, -2.10 ps at FF, pass
port-register skew          19.4 ps at SS (u_ctrl.u_lockup_5), 8.5 ps at FF, pass
two abutted copies          chain setup 50.0 ps, scan setup 46.8 ps at SS; chain hold
                            167.2 ps, scan hold 422.3 ps at FF, pass
insertion delay (SS)        312.6 ps at u_chanbuf/u_ram_2 (limit 380), pass
SLVT share                  28.0% (42,933 cells), pass
scan shift                  8 chains on the final netlist, 5,226 cycles, pass
equivalence                 the ECO'd final netlist proved equal to the RTL, pass
row DRC                     no marker added (24,551 in the pair's strip, 25,289 in the
                            copies' strips alone), pass
==========================  ===============================================================

Not run on this layout: sign-off's other checks (drc, routing, lvs, gatesim, equiv, rtl,
mutants and the rest) and another draw of DRC windows. The layout differs
from that of fdd9fb1 in its rows and therefore in its placement, tree and routing, so none of
those results carries over by right.

Release 1.0
-----------

Release 1.0 is commit ``c98eacf``: the RTL of commit ``c170708`` built by the flow of commit
``dd827b5``, which holds one don't-use list in every stage (dont_use.rst). A clean clone of
``c98eacf`` with an empty build folder ran ``make release``: every stage to the ECO'd GDS, then
``signoff run signoff/mimodet.toml -j 4 --release``, then the model tests, the equivalence proof of
the final netlist, the views and the project's own checks. The flow rebuilt the final DEF of
commit ``dd827b5`` byte for byte, as CI of commit ``a293890`` had.

Flow
~~~~

=====================  ==========  ==========  ========  =======  ====================================
Stage                  WNS (ps)    TNS (ps)    Hold      Cells    Note
                                               (ps)
=====================  ==========  ==========  ========  =======  ====================================
synthesis                                                127,614  20,657 registers, unchanged since
                                                                  c4883f1
placement (ideal)      -202.0      -1,532,358  -0.3      135,914  no setup repair yet, SLVT 19.5%
clock tree, repaired   -1.1        -3.5        +9.6      148,879  SLVT 28.7%
routed, extracted      +2.0        0           +4.5      152,527  0 router violations, SLVT 28.0%
ECO, extracted         +5.7        0           +9.0      152,809  no Vt swap needed, SLVT 27.9%
=====================  ==========  ==========  ========  =======  ====================================

The flow's figures are in its own timer with the layout constraints (tools/README.rst). Global
routing ended with 41 tracks of overflow, which detailed routing cleared. No master of the
don't-use list is left in the final layout.

Sign-off
~~~~~~~~

The sign-off run under ``--release`` took 127 minutes (``-j 4``, while the project's checks ran
beside it):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 3509 s
   PASS  slack        36 of 36 items passed, 2072 s
   PASS  routing      5 of 5 items passed, 6150 s
   PASS  drc          3 of 3 items passed, 7545 s
   PASS  mutants      2 of 2 items passed, 7607 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===============================================================
Figure                      Release run
==========================  ===============================================================
setup, func                 +9.3 ps at SS, +44.1 ps at TT, +49.9 ps at FF
setup, shift                +2,164.6 ps at SS
hold                        +23.3 ps at SS, +15.3 ps at TT, +9.1 ps at FF, both modes
goals                       latency 38 cycles (40), 60,000 lane cycles per 1000 vectors
                            (60,600), die area 69,778 um2 (70,000)
clock                       latency 242.4 ps, skew 26.6 ps, port skew 12.3 ps, slew 25.6 ps
power                       116.9 mW at the workload, 44.1 mW of it in the SRAMs, 2.8 mW
                            leakage
static IR drop              VSS 0.64% (4.48 mV at rebuffer24362), VDD 0.48% (3.33 mV)
cells                       127,596 synthesized, 152,809 placed, 21,963 um2
wire                        1,062,639 um, 1,415,282 vias, 0 opens or shorts
DRC                         0 violations on 145 windows, 116,659 markers in stock rules
mutants                     86.7% of all, 95.0% of control; coverage 100% lines, 99.8%
                            branches
timed endpoints             87,248
==========================  ===============================================================

The lock check compared the limits with the locked ones, which now carry the die-area goal. The
rtl check passed with the bits of ``u_expand.u_points.second_order`` listed under retimed
(commit ``0251d32``): on the record run of this layout it had left two of them unpaired by name
and failed the six ``points4`` registers that they feed, while the equivalence proof of the whole
final netlist passed. The record check compared 19 figures with runs/signoff.csv of ``c98eacf``,
recorded from the second sign-off run; the file was then recorded again from the record run of
this layout (``a344dc3``), whose figures equal the release run's.

Project checks
~~~~~~~~~~~~~~

The project's checks ran on the release layout at commit ``c98eacf`` beside the sign-off run
(``make -k equivalence views checks checks-routed`` in the same clone, with their own output
folders), and again inside ``make release`` after it, with the same results. ``make release``
therefore ended with an error at its last step, the check of the timing models that ``c98eacf``
wrote (SS 67, TT 13 and FF 1 figures over 10 ps), after 205 minutes in all. The views and the check of the timing
models were then run again on the same layout with the view scripts of commit ``43d5f0f``
(liberty_match.rst), because the models written by ``c98eacf`` failed that check.

=======================  ============================================================  ======
Check                    Figure                                                        Result
=======================  ============================================================  ======
equivalence              the ECO'd final netlist proved equal to the RTL               pass
four-state reset         126 control registers (58 gated) known after both resets      pass
utilisation              65.3% of the outline by cells and SRAMs                       pass
don't-use cells          none in 709,315 instances (39,670 fillers and 20,684 scan     pass
                         flops and clock gates of the netlist aside)
scan shift               8 chains on the final netlist, 5,226 cycles                   pass
SLVT share               27.9% (42,704 cells)                                          pass
insertion delay (SS)     304.5 ps at u_bank/u_ram_b4 (limit 380)                       pass
port-register skew       16.0 ps at SS (u_ctrl.u_lockup_4), 8.3 ps at FF (limit 30)    pass
two abutted copies       across the abutment at SS: chain setup 110.6 ps, scan setup   pass
                         56.8 ps; at FF: chain hold 140.5 ps, scan hold 419.2 ps
inside a copy            setup 9.2 ps at SS, hold 9.1 ps at FF, as sign-off reads the  pass
                         block (9.3 and 9.1 ps)
timing models, 10 ps     SS 67 and TT 13 figures over 10 ps, FF 1; worst rst_n          fail
(views of c98eacf)       -203.5 ps at SS, stream inputs up to 17.8 ps
timing models, 10 ps     worst +6.71 ps at SS, +5.32 ps at TT, +3.61 ps at FF, 1,389     pass
(views of 43d5f0f)       figures a corner; the arc moved by 15 ps is caught
=======================  ============================================================  ======

Views
~~~~~

``make views`` built from the final ECO'd database into ``build/views``: ``mimodet.gds``,
``lef/mimodet.lef``, ``mimodet.v`` and ``mimodet_physical.v``, ``spef/mimodet_{SS,TT,FF}.spef``,
``lib/mimodet_{SS,TT,FF}.lib`` and ``sdc/mimodet_{func,shift}_{SS,TT,FF}.sdc``. Nothing generated
is committed. views.rst describes them, and doc/integration.rst tells a top how to use them.

Pictures
~~~~~~~~

runs/units.png (``make unit-picture``) shows the release layout's cells coloured by unit, and
runs/layout.png (``make picture``) its routing on M5 and M7, both drawn from the build of the
release run.

Layout DRC
~~~~~~~~~~

The sign-off deck runs on 145 of the die's 722 windows, drawn by a seed. The drc check was run
again with four other seeds (``signoff run signoff/mimodet.toml -j 3 --only drc --seed N``, each
with its own ``--out``) on the same layout, built by the flow of ``dd827b5``.

======  ========  =============  =============================  ===========
Seed    Windows   Violations     Markers in the 16 stock rules  Time (s)
======  ========  =============  =============================  ===========
record  145       0              116,659                        7,579
1       145       0              118,950                        4,159
2       145       0              116,298                        4,152
3       145       0              114,951                        4,150
4       145       0              117,331                        4,285
======  ========  =============  =============================  ===========

The five draws cover about 347 distinct windows of the 722, as checks/drc_windows.py places each
window on a 38 x 19 grid by the centre of its gate and via shapes; that count can be a few low
where two windows' centres fall in one tile. The other windows were not checked.

Open
~~~~

- The models hold the stream inputs' arcs for the BUFx4 driver of the block's constraints
  (liberty_match.rst).
- The standalone functional SDC at SS leaves east_scan up to 4.9 ps short (views.rst).
- About half of the die's DRC windows were run.
