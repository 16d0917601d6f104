# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Standard cells of the release 1.2 layout coloured by unit, the 18 SRAMs along the north edge (C channel buffer, F vector FIFO, A and B banks) and the pins](runs/units.png)

**Release 1.2 is commit dd2c953, and it is signed off.** A clean checkout of dd2c953 with an empty
build folder ran `make release` once (65 minutes): every stage to the ECO'd GDS, the whole sign-off
run under the release bars (**SIGNOFF PASS**, 29 checks pass, record 21 of 21; frozen, antenna,
rebuilt, levels and faults not applicable), and in the same run the model tests, the equivalence
proof of the final netlist, the views and every project check (runs/release.rst). The commits after
dd2c953 change only the records and the documents (README, specifications, integration notes).

Release 1.2 is the area recovery. Every unit's RTL was reworked without changing the function:
results stay bit-exact to the model, the decision latency stays 38 cycles, and every port behaves
as before but for the timing that follows from qr, which now starts a matrix every 119 of the 120
cycles it may take (113 at 1.1). The block synthesizes to 100,719 cells against 127,596 (21%
fewer, and still 23% above the planned 82,000 after three attempts, runs/area_recovery.rst) and routes to
123,497 on a 354.24 x 177.12 um outline (62,743 um2 against 69,014). The scan chains are stitched
clock gate by clock gate, which took 2,453 hold buffers off the RTL of 1.1, and the first layout of
the new RTL asked for three flow fixes (runs/layout_1_2.rst). The RTL changes were read and run
against release 1.1's RTL before layout (doc/design_review.rst, AR-1 to AR-4).

Release 1.1 made the outline tile the row of four copies (a whole number of the site and of every
vertical routing pitch, with the M9 straps repeating every 4.32 um), put every port register at its
pin, clocked each lock-up latch from a tap chosen by its arrival after the tree, and fixed what a
read of the 1.0 hand-off found (doc/design_review.rst, HR-1 to HR-5). Release 1.1 is commit
ba29f09 and stays buildable from it: check out ba29f09 into an empty build folder and run `make
release`. Release 1.0 stays buildable from its commits: check out c98eacf into an empty build
folder and run `make release`, then check out 43d5f0f over the same build folder and run `make
views checks-routed`.

## Targets

The release 1.2 column is the release run of dd2c953, whose figures equal those of the record run
of 2736f40 (the same final DEF), and the release 1.1 column the release run of ba29f09
(runs/release.rst, which also keeps release 1.0's figures).

| Target | Limit | Release 1.2 (dd2c953) | Release 1.1 (ba29f09) | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | +11.2 ps at SS, +53.3 at TT, +56.3 at FF (east_scan at TT and FF); shift +2,175.4 | +12.4 ps at SS, +125.0 at TT, +179.9 at FF; shift +2,270.8 | sign-off slack |
| Hold at FF | slack >= 0 | +8.4 ps at FF, +15.2 at TT, +25.9 at SS, both modes | +9.4 ps at FF, +15.6 at TT, +25.6 at SS, both modes | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | 38 | sign-off goals (testbench) |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 | 60,000 | sign-off goals (testbench) |
| Outline | die area at most 70,000 um2, 2:1 | 62,743 um2 (354.24 x 177.12 um) | 69,014 um2 (371.52 x 185.76 um) | floorplan, sign-off goals |
| Row grid | width a whole number of the site and every vertical pitch, straps continued, pins on track | 354.24 um = 41 x 8.64 um, 838 straps continued, 359 pins and 16 twins on their tracks | 371.52 um = 43 x 8.64 um, 931 straps continued, 359 pins and 16 twins on their tracks | checks/row_grid.py |
| DRC across the abutment | no marker added | no marker added (20,460 in the pair's strip, 21,134 in the copies' strips alone) | no marker added (24,232 in the pair's strip, 24,970 in the copies' strips alone) | checks/row_drc.py |
| Port registers | within about 15 um of their pins | all 356 ports within 7.3 um (west_scan[7]), stream ports within 2.1 um (dec_tdata[7], vec_tvalid) | all 356 ports within 8.7 um (west_scan[1]), stream ports within 3.8 um (vec_tready) | checks/port_registers.tcl |
| Standard cells | about 82,000 | 100,719 synthesized, 123,497 placed | 127,596 synthesized, 153,590 placed | sign-off size, runs/area_recovery.rst |
| Don't-use cells | none in the final layout | none | none | checks/dont_use.py |
| Clock insertion delay at SS | at most 380 ps | 300.5 ps (u_bank.u_ram_a6) | 312.1 ps (u_chanbuf.u_ram_2) | checks/insertion_delay.tcl |
| Port-register skew | within 30 ps of the mean | 27.6 ps at SS (lock-up latch 3, ahead on purpose), 17.3 ps at FF; sign-off clocks 23.0 ps | 27.6 ps at SS (lock-up latch 3, ahead on purpose), 15.3 ps at FF; sign-off clocks 19.8 ps | checks/port_skew.tcl, sign-off clocks |
| SLVT share | at most 32% of instances | 28.0% | 28.0% | checks/vt_share.tcl |
| Static IR drop per rail | at most 3% | VSS 0.46% (3.24 mV), VDD 0.36% (2.51 mV) at 111.1 mW, 44.2 mW of it in the SRAMs, 2.7 mW leakage | VSS 0.41% (2.87 mV), VDD 0.40% (2.80 mV) at 117.0 mW, 44.1 mW of it in the SRAMs, 2.8 mW leakage | sign-off ir and power |
| Signal layers, router DRC | M1 to M7, none | M2 to M7, 0 violations, 0 opens or shorts | M2 to M7, 0 violations, 0 opens or shorts | flow log, sign-off routing |
| Layout DRC | none beyond a stock block's | 0 violations on 130 windows and two more draws (236 of 722 tiles) | 0 violations on 145 windows and four more draws (352 of 722 windows) | sign-off drc |
| Equivalence, final netlist to RTL | proved | proved | proved | make equivalence, sign-off equiv and rtl |
| Standalone hand-off SDC on the block | slack >= 0 in func and shift at SS, TT and FF | all six pass: func setup +8.08 ps at SS (east_scan[4]), +24.48 at TT, +34.20 at FF; no endpoint unconstrained | all six pass: func setup +0.39 ps at SS (east_scan[0]), +20.57 at TT, +31.87 at FF; no endpoint unclocked | checks/standalone_sdc |
| Abstract against GDS | every pin, supply and label equal | equal, 523 pin shapes | equal, 646 pin shapes | checks/lef_gds.py |
| Flat timing of two abutted copies | slack >= 0 across the abutment | chain setup 17.5 ps, scan setup 55.1 ps at SS; chain hold 186.5 ps, scan hold 409.7 ps at FF | chain setup 45.8 ps, scan setup 83.5 ps at SS; chain hold 169.9 ps, scan hold 412.8 ps at FF | checks/flat_two_copy |
| Timing models against the flat pair | within 10 ps at SS, TT and FF | worst +1.78 ps at SS, +1.66 ps at TT, +1.89 ps at FF, 1,389 figures each | worst -3.15 ps at SS, -3.46 ps at TT, -2.74 ps at FF, 1,389 figures each | checks/liberty_match |
| Lane clock gates | closed as the specification says | all 11 testbench runs follow the gating rule; the stuck-open mutant fails all 11 (CI) | all 11 testbench runs follow the gating rule; the stuck-open mutant fails all 11 (CI) | checks/lane_gates |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release, 29 pass; mutants 90% of all and 85% of control caught | SIGNOFF PASS under --release, 29 pass | runs/release.rst, runs/layout_1_2.rst |
| CI time | about 30 minutes | 10.6 minutes (`.ci/run` on a clean clone of 2736f40, empty HOME) | 13.7 minutes (`.ci/run` on a clean clone of 8fa9a3a, empty HOME, a faster machine) | runs/ci_time.rst |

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
| signoff/ | sign-off configuration and the locked limits; nothing is pending at release 1.2, and a miss not yet met would stand in signoff/pending |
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
    make check-unit-tests   # every unit testbench of tests/units in the simulator (also in CI)
    make area-account    # cells of the synthesized and final netlists by unit, kind and origin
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
placement and grid checks. The function checks add the lane gate check, the unit testbenches and
their mutants. Slack,
constraints and the routing check on the routed layout are left to make signoff
(runs/ci_time.rst), which runs the sign-off run beside the views and the layout checks.

## Open items

- The block has 100,719 standard cells, 23% over the planned 82,000, after three attempts: a
  cheaper synthesis (which the layout could not close), the scan stitch by clock gate (layout
  only) and the RTL recovery of every unit (runs/area_recovery.rst, which gives what limits each
  unit). The lanes' shared bundle choice pays at 10 lanes and costs cells at 6 and 12.
- Five mutants survive sign-off's testbench runs at release 1.2 (90% of all and 85% of
  control caught). ctrl's lane-activity count stuck at 1 keeps every lane clock gate open, which
  no port shows, and the project's lane gate check (`make check-lane-gates-mutant`, in CI) fails
  all 11 runs on it. The output queue's full term of in_ready and one select bit of backsub's late
  scaling survived at 1.1 as well and change no output by the reasoning of
  runs/function_checks.rst. Two came with the recovered RTL and have neither a better test nor a
  written reason yet: bit 96 of bank A's word 6 (perm[0] bit 0) stuck at 0, and qr's reciprocal
  root loading its norm in every cycle, whose source is held through the recurrence.
- east_scan meets the standalone functional SDC at SS by 8.08 ps at release 1.2 (0.39 ps at
  1.1). Each lock-up latch takes its clock from a tap chosen by its arrival after the tree, aimed
  22 ps ahead of the registers' mean and now timed latch by latch; the window between this budget
  and the 30 ps limit on port-register skew is narrow, so a new tree can miss, and the standalone
  SDC check in `make signoff` is what catches it (runs/layout_1_2.rst, runs/standalone_sdc.rst).
- The chain's setup margin across an abutment is 17.5 ps at SS at release 1.2, against
  45.8 ps at 1.1 and 110.6 ps at 1.0. The whole crossing lies in the sending copy, whose repair
  stops once the 260 ps output budget is met.
- The timing models hold their stream inputs' setup and hold arcs for the BUFx4 driver of the
  block's constraints, corrected from flat timing of the port nets (runs/liberty_match.rst). A top
  that drives those pins through another cell must time them again.
- The setup margin is 11.2 ps at SS at release 1.2 (12.4 ps at 1.1), worst in the lanes'
  stage 3 (e2_2_n into partial3).
- qr starts a matrix every 119 of the 120 cycles that the requirements allow (113 at 1.1). At 12
  lanes, back-to-back chunks of 13 subcarriers are paced by qr, 0.24% below one vector every P
  cycles (specification, Latency and throughput).
- The issue credit compares free entries with the beats in flight plus two in $clog2(DEPTH + 2)
  bits, so it can wrap at small queue depths: a scratch probe with a depth of 6 lost 15 of 130
  decisions under backpressure. Depths below 8 are already too small to keep issue at pace, and
  at the built depth of 16 the compare would need 30 beats in flight, against at most 8
  (runs/port_timing_probe.rst).
- The layout DRC deck samples windows of the die: three draws on the 1.2 layout covered 236 of
  the 722 tiles, five on the 1.1 layout 352. The row's DRC covers a 20 um strip across
  one shared edge, and no LVS has run across an abutment.
- The rtl check pairs the bits of nearest_points' order array and qr's stored projection arrays
  by function, and lists them under retimed in the sign-off configuration. 3,075 of its 54,849
  compare points rest on 20,000 random cycles; the equivalence proof of the whole final netlist
  stands behind them (make equivalence).

RTL: the area recovery reopened the RTL after its freeze at c170708; the changes were read and run
against release 1.1's RTL (doc/design_review.rst, AR-1 to AR-4).
