# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Standard cells of the release 1.2 candidate layout coloured by unit, the 18 SRAMs along the north edge (C channel buffer, F vector FIFO, A and B banks) and the pins](runs/units.png)

**Release 1.1 is commit ba29f09, and it is signed off.** A clean checkout of ba29f09 with an empty
build folder ran `make release` once and ended SIGNOFF PASS under the release bars, with every
project check passing in the same run (runs/release.rst).

**The head carries the area recovery of release 1.2, which is not yet released.** Every unit's RTL
was reworked without changing the function: results stay bit-exact to the model, the decision
latency stays 38 cycles, and every port behaves as before but for the timing that follows from qr,
which now takes 118 of the 120 cycles it may take a matrix (112 at 1.1). The block synthesizes to 100,719 cells against 127,596 (21% fewer, and
still 23% above the planned 82,000 after three attempts, runs/area_recovery.rst) and routes to
123,497 on a 354.24 x 177.12 um outline (62,743 um2 against 69,014). The scan chains are stitched
clock gate by clock gate, which took 2,453 hold buffers off the RTL of 1.1, and the first layout of
the new RTL asked for three flow fixes (runs/layout_1_2.rst). The 1.2 column below is the whole
sign-off run of commit @REC@ (`make signoff` with the figures recorded, not under the release
bars), @VERDICT@ The release run of 1.2 from a clean checkout has not run yet.

Release 1.1 made the outline tile the row of four copies (a whole number of the site and of every
vertical routing pitch, with the M9 straps repeating every 4.32 um), put every port register at its
pin, clocked each lock-up latch from a tap chosen by its arrival after the tree, and fixed what a
read of the 1.0 hand-off found (doc/design_review.rst, HR-1 to HR-5). Release 1.1 stays buildable
from its commit: check out ba29f09 into an empty build folder and run `make release`. Release 1.0
stays buildable from its commits: check out c98eacf into an empty build folder and run `make
release`, then check out 43d5f0f over the same build folder and run `make views checks-routed`.

## Targets

The release 1.1 column is the release run of ba29f09, the release 1.0 column that of c98eacf
(runs/release.rst).

| Target | Limit | Release 1.1 (ba29f09) | Release 1.0 | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | +12.4 ps at SS, +125.0 at TT, +179.9 at FF; shift +2,270.8 | +9.3 ps at SS, +44.1 at TT, +49.9 at FF | sign-off slack |
| Hold at FF | slack >= 0 | +9.4 ps at FF, +15.6 at TT, +25.6 at SS, both modes | +9.1 ps at FF, +15.3 at TT, +23.3 at SS | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | 38 | sign-off goals (testbench) |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 | 60,000 | sign-off goals (testbench) |
| Outline | die area at most 70,000 um2, 2:1 | 69,014 um2 (371.52 x 185.76 um) | 69,778 um2 (373.464 x 186.84 um) | floorplan, sign-off goals |
| Row grid | width a whole number of the site and every vertical pitch, straps continued, pins on track | 371.52 um = 43 x 8.64 um, 931 straps continued, 359 pins and 16 twins on their tracks | fails: 24 nm over on M5 to M9, M9 pattern broken | checks/row_grid.py |
| DRC across the abutment | no marker added | no marker added (24,232 in the pair's strip, 24,970 in the copies' strips alone) | 1 marker added (M9.S.8) | checks/row_drc.py |
| Port registers | within about 15 um of their pins | all 356 ports within 8.7 um (west_scan[1]), stream ports within 3.8 um (vec_tready) | 308 of 356 ports beyond 15 um, up to 272 um | checks/port_registers.tcl |
| Standard cells | about 82,000 | 127,596 synthesized, 153,590 placed | 127,596 synthesized, 152,809 placed | sign-off size, runs/lane_count.rst |
| Don't-use cells | none in the final layout | none | none | checks/dont_use.py |
| Clock insertion delay at SS | at most 380 ps | 312.1 ps (u_chanbuf.u_ram_2) | 304.5 ps | checks/insertion_delay.tcl |
| Port-register skew | within 30 ps of the mean | 27.6 ps at SS (lock-up latch 3, ahead on purpose), 15.3 ps at FF; sign-off clocks 19.8 ps | 16.0 ps at SS, 8.3 ps at FF | checks/port_skew.tcl, sign-off clocks |
| SLVT share | at most 32% of instances | 28.0% | 27.9% | checks/vt_share.tcl |
| Static IR drop per rail | at most 3% | VSS 0.41% (2.87 mV), VDD 0.40% (2.80 mV) at 117.0 mW, 44.1 mW of it in the SRAMs | VSS 0.64%, VDD 0.48% at 116.9 mW | sign-off ir and power |
| Signal layers, router DRC | M1 to M7, none | M2 to M7, 0 violations, 0 opens or shorts | M2 to M7, 0 violations | flow log, sign-off routing |
| Layout DRC | none beyond a stock block's | 0 violations on 145 windows and four more draws (352 of 722 windows) | 0 on 145 windows and four more draws | sign-off drc |
| Equivalence, final netlist to RTL | proved | proved | proved | make equivalence, sign-off equiv and rtl |
| Standalone hand-off SDC on the block | slack >= 0 in func and shift at SS, TT and FF | all six pass: func setup +0.39 ps at SS (east_scan[0]), +20.57 at TT, +31.87 at FF; no endpoint unclocked | east_scan -4.9 ps at func SS, 24,999 endpoints unclocked in shift | checks/standalone_sdc |
| Abstract against GDS | every pin, supply and label equal | equal, 646 pin shapes | equal (checked afterwards) | checks/lef_gds.py |
| Flat timing of two abutted copies | slack >= 0 across the abutment | chain setup 45.8 ps, scan setup 83.5 ps at SS; chain hold 169.9 ps, scan hold 412.8 ps at FF | chain setup 110.6 ps, scan setup 56.8 ps at SS; chain hold 140.5 ps, scan hold 419.2 ps at FF | checks/flat_two_copy |
| Timing models against the flat pair | within 10 ps at SS, TT and FF | worst -3.15 ps at SS, -3.46 ps at TT, -2.74 ps at FF, 1,389 figures each | +6.71, +5.32, +3.61 ps (views of 43d5f0f) | checks/liberty_match |
| Lane clock gates | closed as the specification says | all 11 testbench runs follow the gating rule; the stuck-open mutant fails all 11 (CI) | not checked | checks/lane_gates |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release, 29 pass | SIGNOFF PASS under --release, 29 pass | runs/release.rst |
| CI time | about 30 minutes | 13.7 minutes (`.ci/run` on a clean clone of 8fa9a3a, empty HOME, a faster machine) | 22.3 minutes | runs/ci_time.rst |

## Layout

The 18 SRAMs stand upright in nine facing pairs along the north edge (left R180, right MX), with
blocked pin channels between the pairs, and the logic fills the south band. The south pins follow
the front-end buffer's order (channel, vectors, decisions) with clk on the M5 track nearest the
centre of the south edge, and each stream's registers stand at their pins. The chain ports sit on
the west and east edges at equal heights, and the chain registers at the west inputs. The
specification (Floorplan) derives the outline, the channel widths and the places of the port
registers, and the integration notes give the row of four copies.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mimodet`, parameter LANES |
| model/ | bit-exact reference model and its tests |
| tests/ | top-level testbench, generated cases (tests/gen_cases.py), unit testbenches, simulation models of three kit cells |
| doc/ | specification, interface specification, integration notes for the row of four copies (doc/integration.rst), design review table |
| constraints/ | SDC for the functional and scan-shift modes and for layout |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing, ECO, view and picture scripts, and the one don't-use list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| checks/ | the project's own checks beyond the sign-off command |
| signoff/ | sign-off configuration and the locked limits; nothing is pending at release 1.1, and a miss not yet met would stand in signoff/pending |
| runs/ | the table of runs and a record of each run that decided something |

## Use

The project needs the machine's `signoff` command (the sign-off), the tools named in
tools/README.rst, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, KLayout,
Verilator, OpenSTA (`sta`) and Python 3 with NumPy and PyYAML.

    make ci              # the test command (14 to 25 minutes): model tests, function checks, flow to the ECO'd GDS, early sign-off, layout gate, equivalence
    make signoff         # everything from a clean build to the ECO'd GDS, the whole sign-off run, equivalence, the views, the project checks
    make release         # make signoff with the sign-off run under the release bars (nothing may be open)
    make record          # a whole sign-off run that writes the figures table runs/signoff.csv, which the release run compares with (after make eco)
    make views           # hand-off views of the final layout (GDS, LEF, netlists, SPEF, Liberty, SDC) into build/views
    make bench           # the testbench in every run, through the sign-off command
    make eco             # synthesis, floorplan, placement, clock tree, routing, GDS and the ECO into build/mimodet
    make checks checks-routed   # the project's own checks, among them check-row-grid, check-row-drc,
                                # check-port-registers, check-standalone-sdc, check-lef-gds and check-liberty-match
    make unit-picture    # the picture above, from the final DEF
    make model-test      # the full model tests (about 5 minutes)
    make cases           # regenerate tests/cases from the model

`build/` is the output folder; it is not part of the repository. A stage reruns when the content
of its inputs changes, not on file dates, so a new checkout over a kept build folder reruns
nothing (runs/stage_rebuilds.rst). `tests/stage_rebuilds` checks this with `make -n` on a copy of
a finished layout.

CI runs the early sign-off beside the clock tree and routing, and proves the ECO'd final netlist
beside the layout gate. The gate holds the router's violation count to zero, fails on any
don't-use cell, a port register away from its pin or a break of the row grid, and runs sign-off's
placement and grid checks. The function checks add the lane gate check and its mutant. Slack,
constraints and the routing check on the routed layout are left to make signoff
(runs/ci_time.rst), which runs the sign-off run beside the views and the layout checks.

## Open items

- east_scan meets the standalone functional SDC at SS by only 0.39 ps (east_scan[0], release run
  of ba29f09). Each lock-up latch takes its clock from a tap chosen by its arrival after the tree,
  aimed 22 ps ahead of the registers' mean; the window that meets both this budget and the 30 ps
  limit on port-register skew is some 8 ps wide, and routing moved the latches 1.2 to 4.7 ps
  against the tree's estimate on this layout (11.2 ps on a trial). A new tree can miss, and the
  standalone SDC check in `make signoff` is what catches it (runs/standalone_sdc.rst).
- Five mutants survive sign-off's testbench runs (runs/function_checks.rst). Four change no
  specified behaviour by the reasoning given there. The fifth, ctrl's lane-activity count stuck
  at 1, keeps every lane clock gate open, which no port shows. The project's lane gate check
  (`make check-lane-gates-mutant`, in CI, and run at ba29f09) fails all 11 runs on it, but it reads
  internal nets, which sign-off's benches do not include, so sign-off's mutants check still lists it
  as a control survivor (95% caught, limit 70%).
- The chain's setup margin across an abutment fell from 110.6 ps at release 1.0 to 45.8 ps at 1.1
  at SS, because the whole crossing now lies in the sending copy, whose repair stops once the
  260 ps output budget is met (41.7 ps left in the standalone SDC). The stream inputs keep 11.7 ps
  or more in the standalone SDC at SS, down from 42.9 ps (runs/port_registers.rst).
- The timing models hold their stream inputs' setup and hold arcs for the BUFx4 driver of the
  block's constraints, corrected from flat timing of the port nets (runs/liberty_match.rst). A top
  that drives those pins through another cell must time them again.
- The standard-cell count is 55% over the planned 82,000 (runs/lane_count.rst).
- The setup margin is 12.4 ps at SS at 1.1 (9.3 ps at 1.0). In the project's constraints the five
  worst paths are chan_tvalid into the enables of ingest's beat registers, which now stand at their
  pins (11.5 ps), then rotate, lanes and qr, 18 to 32 cells deep; 145 endpoints lie under 20 ps
  (runs/margin.rst). A deeper pipeline would need an RTL change, and the RTL is frozen.
- The layout DRC deck samples 145 of the die's 722 windows in a run; five draws on the 1.1 layout
  covered 352 of them. The row's DRC covers a 20 um strip across one shared edge, and no LVS has run
  across an abutment.
- The rtl check pairs the bits of nearest_points' order array by function only; two of them are
  listed under retimed in the sign-off configuration, with the equivalence proof of the whole final
  netlist behind them (runs/release.rst).

RTL freeze: the RTL is frozen at commit c170708. A later RTL change needs a report, a review finding
or a failing test that asks for it.
