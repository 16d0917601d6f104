# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Standard cells of the release layout coloured by unit, the 18 SRAMs along the north edge (C channel buffer, F vector FIFO, A and B banks) and the pins](runs/units.png)

**Release 1.0: the layout and sign-off of commit c98eacf, with the views of commit 43d5f0f.** A
clean checkout of c98eacf with an empty build folder ran `make release`: the flow rebuilt the
layout byte for byte and the whole sign-off run under the release bars ended **SIGNOFF PASS**
(29 checks pass; frozen, antenna, rebuilt, levels and faults do not apply). The project's checks
pass on that layout. The timing models that c98eacf wrote missed the 10 ps match with two copies
timed flat, so the view scripts were corrected at 43d5f0f, and the models they write from the same
layout match within 6.71 ps at SS, TT and FF. The flow has not changed since c98eacf, so the head
of the repository rebuilds this layout and these views (runs/release.rst). What stays open is
listed under Open items below.

## Targets

Figures come from the release run (runs/release.rst) on the layout of commit c98eacf, which the
flow rebuilds byte for byte, unless a row says otherwise. The project's checks ran on that layout
at the same commit, and the views and their check at commit 43d5f0f.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | +9.3 ps in func at SS (lanes into minsearch); +44.1 ps at TT, +49.9 ps at FF; shift +2,165 ps | sign-off slack |
| Hold at FF | slack >= 0 | +9.1 ps at FF, +15.3 ps at TT, +23.3 ps at SS, both modes | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | sign-off goals (testbench) |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 (6,000 x 10 lanes) | sign-off goals (testbench) |
| Outline | die area at most 70,000 um2, 2:1 | 69,778 um2 (373.464 x 186.84 um) | sign-off goals |
| Standard cells | about 82,000 | 127,596 synthesized at LANES = 10 (152,809 placed after layout repair) | sign-off size and placement, runs/lane_count.rst |
| Don't-use cells | none in the final layout | none (filler cells and the netlist's scan flops and clock gates aside) | checks/dont_use.py |
| Clock insertion delay at SS | at most 380 ps | 304.5 ps (u_bank/u_ram_b4) | checks/insertion_delay |
| Port-register skew | within 30 ps of the mean | 16.0 ps at SS (lock-up latch 4), 8.3 ps at FF; sign-off clocks 12.3 ps | checks/port_skew, sign-off clocks |
| SLVT share | at most 32% of instances | 27.9% on the final layout | checks/vt_share |
| Static IR drop per rail | at most 3% | VSS 0.64% (4.5 mV), VDD 0.48%, at the workload's 116.9 mW, 44.1 mW of it in the SRAMs | sign-off ir and power |
| Signal layers | M1 to M7 | M2 to M7 (no signal wire on M8 or M9) | sign-off routing |
| Router DRC and routing | none | 0 router violations; sign-off routing passes | sign-off routing |
| Layout DRC | none beyond a stock block's | 0 markers beyond the 16 rules that stock blocks break, on 145 windows of the release run and on four more draws (about 347 of the 722 windows in all) | sign-off drc, --seed 1 to 4 |
| Equivalence, final netlist to RTL | proved | the ECO'd final netlist proved equal by the equivalence checker, in CI and in make signoff | tools/equivalence.sh |
| Flat timing of two abutted copies | slack >= 0 across the abutment; inside a copy as sign-off reads the block | across the abutment: chain setup 110.6 ps and scan setup 56.8 ps at SS, chain hold 140.5 ps and scan hold 419.2 ps at FF; inside a copy 9.2 ps setup at SS and 9.1 ps hold at FF, where sign-off reads 9.3 and 9.1 ps | checks/flat_two_copy |
| Timing models against the flat pair | within 10 ps at SS, TT and FF | worst +6.71 ps at SS, +5.32 ps at TT, +3.61 ps at FF, 1,389 figures each (views of commit 43d5f0f) | checks/liberty_match |
| Standalone SDC of the views | slack >= 0 and no unconstrained endpoint in each mode and corner | fails: func SS -4.88 ps at east_scan[7], func TT and FF pass, 24,999 unconstrained endpoints in each shift file (views of release 1.0) | checks/standalone_sdc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under --release: 29 pass, 5 not applicable | runs/release.rst |
| CI time | about 30 minutes | 22.3 minutes (commit 2151ed9, beside a sign-off run) | runs/ci_time.rst |

## Layout

The 18 SRAMs stand upright in nine facing pairs along the north edge (left R180, right MX), with
blocked pin channels between the pairs, and the logic fills the south band. The south pins follow
the front-end buffer's order (channel, vectors, decisions) with the clock at the centre of the
south edge; the chain ports sit on the west and east edges at equal heights. The specification
(doc/plan.rst, Floorplan) derives the outline and the channel widths.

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
| signoff/ | sign-off configuration and the locked limits; a pending list (signoff/pending) would hold any miss not yet met, and there is none at release 1.0 |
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
    make checks checks-routed   # the project's own checks
    make unit-picture    # the picture above, from the final DEF
    make model-test      # the full model tests (about 5 minutes)
    make cases           # regenerate tests/cases from the model

`build/` is the output folder; it is not part of the repository. A stage reruns when the content
of its inputs changes, not on file dates, so a new checkout over a kept build folder reruns
nothing (runs/stage_rebuilds.rst). `tests/stage_rebuilds` checks this with `make -n` on a copy of
a finished layout.

CI runs the early sign-off beside the clock tree and routing, and proves the ECO'd final netlist
beside the layout gate. The gate holds the router's violation count to zero, fails on any
don't-use cell, and runs sign-off's placement and grid checks. Slack, constraints and the routing
check on the routed layout are left to make signoff (runs/ci_time.rst).

## Open items

- The release run's `make release` ran at c98eacf, whose own timing models failed the 10 ps check.
  The passing models are those of 43d5f0f, written by `make views` from the same build, and no
  whole `make release` has run at the head of the repository.
- Five mutants survive sign-off's testbench runs (runs/function_checks.rst). Four change no
  specified behaviour by the reasoning given there. The fifth, ctrl's lane-activity count stuck
  at 1, keeps every lane clock gate open, which no port shows. The project's lane gate check
  (`make check-lane-gates`, part of CI) fails every run on it, but it reads internal nets, so
  sign-off's mutant count leaves it out, and it runs on the RTL alone.
- The timing models hold their stream inputs' setup and hold arcs for the BUFx4 driver of the
  block's constraints, corrected from flat timing of the port nets (runs/liberty_match.rst). A top
  that drives those pins through another cell must time them again. The chain inputs keep the arcs
  as written, and copy 0's west inputs read up to 6.7 ps optimistic when the top drives them.
- The views' standalone SDC fails the project's check (run record Timing with the delivered
  constraints). At func SS east_scan[0] to east_scan[7] miss by 1.9 to 4.9 ps, because a budget
  counted from the clock port gets no common-path credit. The latches already stand at their pins
  and have the fastest cells, so the margin needs a budget moved from west_scan to east_scan or a
  functional setup exception on east_scan. Every shift file holds scan_en at 1, which stops the
  clock at the clock gates in OpenSTA and leaves 24,999 of 43,817 endpoints unconstrained.
  Until both are resolved, make checks-routed and therefore make signoff fail at this check.
- The standard-cell count is 55% over the planned 82,000 (runs/lane_count.rst).
- The setup margin is 9.3 ps at SS in sign-off's timing, spread evenly over six units
  (runs/margin.rst).
- The M9 supply straps of two abutted copies stand 0.664 um apart across the shared edge, where the
  kit's deck asks 1.0 um (M9.S.8). The row DRC check (`make check-row-drc`, part of checks-routed)
  fails on this until the grid has one strap fewer or narrower straps (run record DRC across the
  abutment of two copies).
- The layout DRC deck samples windows of the die; about 347 of the 722 were run over five draws,
  all clean, and the rest were not checked.
- The rtl check pairs the bits of nearest_points' order array by function only; two of them are
  listed under retimed in the sign-off configuration, with the equivalence proof of the whole final
  netlist behind them (runs/release.rst).

RTL freeze: the RTL is frozen at commit c170708. A later RTL change needs a report, a review finding
or a failing test that asks for it.
