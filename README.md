# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Standard cells of the head's layout (commit 3bb7ba8) coloured by unit, the 18 SRAMs along the north edge (C channel buffer, F vector FIFO, A and B banks) and the pins](runs/units.png)

**Release 1.0 (the layout and sign-off of commit c98eacf, with the views of commit 43d5f0f) is the
signed-off release. The head carries the changes of release 1.1, which is not made yet, and the
head is not signed off.**

Release 1.1 makes the outline tile the row of four copies (371.52 um wide, a whole number of the
site and of every vertical routing pitch, with the M9 straps repeating every 4.32 um), puts every
port register at its pin, and fixes what a read of the 1.0 hand-off found: the views' shift SDC
left half the registers unclocked, east_scan missed the standalone functional SDC, the lane clock
gates went unchecked, and the abstract was never read back against the GDS (doc/design_review.rst,
HR-1 to HR-5). The RTL is unchanged since commit c170708.

A clean checkout of commit fdd9fb1 ran `make release` once: sign-off under the release bars ended
**SIGNOFF FAIL** on ir alone, with the other 28 checks passing (frozen, antenna, rebuilt, levels and
faults not applicable), and every project check in the same run passed, among them the row grid, the
row's DRC, the port registers, the standalone SDC in all six files, the LEF read-back and the 10 ps
match of the timing models. The lowest row's VSS rail lay on the south edge among the M5 pins, which
kept the grid's via stacks off 80 of its 86 VSS straps, and it dropped 57.8%. Commit 3bb7ba8 starts
the rows one row above the south edge. On its layout sign-off's power, ir, slack, clocks and electrical
checks pass (VSS 0.42%, VDD 0.38%), and the project's checks pass but one: east_scan misses the
standalone functional SDC at SS by 9.9 ps, because this clock tree puts the lock-up latches' clock
only 19.4 ps ahead of the registers' mean (signoff/pending). The whole `make release` of the head
has not run (runs/release.rst).

Release 1.0 rebuilds from its commits: check out c98eacf into an empty build folder and run
`make release`, then check out 43d5f0f over the same build folder and run `make views
checks-routed`. The stage stamps leave the layout as it is and write only the views anew.

## Targets

The head column gives the layout of commit 3bb7ba8: sign-off figures from its `--only` run, the
others from the project's checks on the same build. The release 1.0 column is the release run of
c98eacf (runs/release.rst).

| Target | Limit | Head (3bb7ba8) | Release 1.0 | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | +7.8 ps at SS, +40.3 at TT, +48.2 at FF; shift +2,160 | +9.3 ps at SS, +44.1 at TT, +49.9 at FF | sign-off slack |
| Hold at FF | slack >= 0 | +6.7 ps at FF, +15.5 at TT, +26.2 at SS, both modes | +9.1 ps at FF, +15.3 at TT, +23.3 at SS | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 (release run of fdd9fb1, same RTL) | 38 | sign-off goals (testbench) |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 (same run) | 60,000 | sign-off goals (testbench) |
| Outline | die area at most 70,000 um2, 2:1 | 69,014 um2 (371.52 x 185.76 um) | 69,778 um2 (373.464 x 186.84 um) | floorplan, sign-off goals |
| Row grid | width a whole number of the site and every vertical pitch, straps continued, pins on track | 371.52 um = 43 x 8.64 um, 86 M9 straps a net at 4.32 um, 359 pins on their tracks | fails: 24 nm over on M5 to M9, M9 pattern broken | checks/row_grid.py |
| DRC across the abutment | no marker added | no marker added (24,551 in the pair's strip, 25,289 in the copies' strips alone); the same on fdd9fb1's layout | 1 marker added (M9.S.8) | checks/row_drc.py |
| Port registers | within about 15 um of their pins | all 356 ports within 8.7 um, stream ports within 2.1 um | 308 of 356 ports beyond 15 um, up to 272 um | checks/port_registers.tcl |
| Standard cells | about 82,000 | 127,596 synthesized; 153,836 placed in the release run of fdd9fb1 | 127,596 synthesized, 152,809 placed | sign-off size, runs/lane_count.rst |
| Don't-use cells | none in the final layout | none | none | checks/dont_use.py |
| Clock insertion delay at SS | at most 380 ps | 312.6 ps (u_chanbuf/u_ram_2) | 304.5 ps | checks/insertion_delay.tcl |
| Port-register skew | within 30 ps of the mean | 19.4 ps at SS (lock-up latch 5), 8.5 ps at FF; sign-off clocks 12.6 ps | 16.0 ps at SS, 8.3 ps at FF | checks/port_skew.tcl, sign-off clocks |
| SLVT share | at most 32% of instances | 28.0% | 27.9% | checks/vt_share.tcl |
| Static IR drop per rail | at most 3% | VSS 0.42% (3.0 mV), VDD 0.38% (2.6 mV) at 116.7 mW, 44.1 mW of it in the SRAMs; 57.8% on VSS in the release run of fdd9fb1 | VSS 0.64%, VDD 0.48% at 116.9 mW | sign-off ir and power |
| Signal layers, router DRC | M1 to M7, none | 0 router violations; sign-off routing passed on fdd9fb1's layout | M2 to M7, 0 violations | flow log, sign-off routing |
| Layout DRC | none beyond a stock block's | 0 violations on 145 windows, 108,687 markers in the stock rules (release run of fdd9fb1); not run on the head | 0 on 145 windows and four more draws | sign-off drc |
| Equivalence, final netlist to RTL | proved | proved on the head's layout and on fdd9fb1's | proved | make equivalence |
| Standalone hand-off SDC on the block | slack >= 0 in func and shift at SS, TT and FF | fails: east_scan -9.9 ps at func SS; the other five files pass, shift with no unclocked endpoint | east_scan -4.9 ps at func SS, 24,999 endpoints unclocked in shift | checks/standalone_sdc |
| Abstract against GDS | every pin, supply and label equal | equal, 646 pin shapes | equal (checked afterwards) | checks/lef_gds.py |
| Flat timing of two abutted copies | slack >= 0 across the abutment | chain setup 50.0 ps, scan setup 46.8 ps at SS; chain hold 167.2 ps, scan hold 422.3 ps at FF | chain setup 110.6 ps, scan setup 56.8 ps at SS; chain hold 140.5 ps, scan hold 419.2 ps at FF | checks/flat_two_copy |
| Timing models against the flat pair | within 10 ps at SS, TT and FF | worst -2.39 ps at SS, -2.55 ps at TT, -2.10 ps at FF, 1,389 figures each | +6.71, +5.32, +3.61 ps (views of 43d5f0f) | checks/liberty_match |
| Lane clock gates | closed as the specification says | all 11 testbench runs follow the gating rule; the stuck-open mutant fails all 11 | not checked | checks/lane_gates |
| Sign-off | SIGNOFF PASS | not run whole on the head; SIGNOFF FAIL (ir) on fdd9fb1 | SIGNOFF PASS under --release, 29 pass | runs/release.rst |
| CI time | about 30 minutes | not measured at the head; 1.1 adds about 1 minute of checks | 22.3 minutes | runs/ci_time.rst |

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
| signoff/ | sign-off configuration and the locked limits; a pending list (signoff/pending) holds each miss not yet met: at the head, east_scan against the standalone SDC |
| runs/ | the table of runs and a record of each run that decided something |

## Use

The project needs the machine's `signoff` command (the sign-off), the tools named in
tools/README.rst, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, KLayout,
Verilator, OpenSTA (`sta`) and Python 3 with NumPy and PyYAML.

    make ci              # the test command (about 25 minutes): model tests, function checks, flow to the ECO'd GDS, early sign-off, layout gate, equivalence
    make signoff         # everything from a clean build to the ECO'd GDS, the whole sign-off run, equivalence, the views, the project checks
    make release         # make signoff with the sign-off run under the release bars (nothing may be open)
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

- Release 1.1 is not made: `make release` of the head, from a clean checkout, is the next step.
  Until then the head is not signed off, and its sign-off figures come from `--only` runs.
- east_scan misses the standalone functional SDC at SS by 4.5 to 9.9 ps on the head's layout
  (signoff/pending). The lock-up latches take their clock one level up the tree behind an SLVT
  BUFx2, which put them 28 ps ahead of the registers' mean on the layout of 7f99e47 (+3.1 ps) but
  only 19.4 ps ahead on the head's tree. The window that meets both this budget and the 30 ps limit
  on port-register skew is about 25 to 30 ps, so the tap must be chosen by arrival time, not by level
  (runs/standalone_sdc.rst).
- Five mutants survive sign-off's testbench runs (runs/function_checks.rst). Four change no
  specified behaviour by the reasoning given there. The fifth, ctrl's lane-activity count stuck
  at 1, keeps every lane clock gate open, which no port shows. The project's lane gate check
  (`make check-lane-gates`, in CI) fails all 11 runs on it, but it reads internal nets, which
  sign-off's benches may not, so sign-off's mutant count still lists it, and the check runs on the
  RTL alone.
- The chain's setup margin across an abutment fell from 110.6 ps at release 1.0 to 25.7 ps on the
  layout of fdd9fb1 and 50.0 ps on the head's at SS, because the whole crossing now lies in the sending copy, whose repair stops once the
  260 ps output budget is met. The stream inputs keep 10.8 ps or more in the standalone SDC at SS,
  down from 42.9 ps (runs/port_registers.rst).
- runs/signoff.csv still holds the figures of release 1.0. The release run of fdd9fb1 compared
  with them, and its record check passed on all 21 figures. A `--record` run needs a whole sign-off run of the
  release layout.
- The timing models hold their stream inputs' setup and hold arcs for the BUFx4 driver of the
  block's constraints, corrected from flat timing of the port nets (runs/liberty_match.rst). A top
  that drives those pins through another cell must time them again.
- The standard-cell count is 55% over the planned 82,000 (runs/lane_count.rst).
- The setup margin is 7.8 ps at SS on the head's layout. runs/margin.rst analysed the paths of
  release 1.0 (9.3 ps, spread evenly over six units), and those of 1.1 were not read one by one.
- The layout DRC deck samples 145 of the die's 722 windows in a run; the release run of fdd9fb1
  drew one set, and the head's layout has had no drc run. The row's DRC covers a 20 um strip across
  one shared edge, and no LVS has run across an abutment.
- The rtl check pairs the bits of nearest_points' order array by function only; two of them are
  listed under retimed in the sign-off configuration, with the equivalence proof of the whole final
  netlist behind them (runs/release.rst).

RTL freeze: the RTL is frozen at commit c170708. A later RTL change needs a report, a review finding
or a failing test that asks for it.
