# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Routed layout: the 18 SRAMs in nine facing pairs along the north edge, M5 (green) and M7 (violet) routing](runs/layout.png)

**Status: signed off.** The whole sign-off run on the layout of commit c4883f1 ends SIGNOFF PASS:
27 checks pass and 7 do not apply (lock, frozen, antenna, rebuilt, levels, faults, and record,
which that run wrote). Setup closes by 6.4 ps at SS in sign-off's timing, hold by 9.9 ps at FF.
The open weaknesses are listed under Open items below and in runs/release.rst.

## Targets

Figures come from the release run (runs/release.rst): the layout of commit c4883f1 (RTL of commit
c170708) through the whole sign-off command, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | +6.4 ps in func at SS (qr's row MAC), +25.7 ps at the outputs; +45.2 ps func FF; +2,155 ps shift | sign-off slack |
| Hold at FF | slack >= 0 | +9.9 ps at FF and +25.1 ps at SS, both modes | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | testbench workload run |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 (6,000 x 10 lanes) | testbench workload run |
| Standard cells | about 82,000 | 127,614 synthesized at LANES = 10 (151,729 after layout repair) | runs/lane_count.rst, runs/release.rst |
| Outline | 2:1 at 63% | 373.46 x 186.84 um, 68% by cells and SRAMs after routing | floorplan check, checks/utilisation |
| Clock insertion delay at SS | at most 380 ps | 303.3 ps (u_bank/u_ram_b2) | checks/insertion_delay |
| Port-register skew | within 30 ps of the mean | 11.8 ps at SS (lock-up latch 5), 6.8 ps at FF; sign-off clocks 9.3 ps | checks/port_skew, sign-off clocks |
| SLVT share | at most 32% of instances | 28.0% of 151,729 cells on the final layout | checks/vt_share |
| Static IR drop per rail | at most 3% | VSS 1.67% (11.7 mV), VDD 0.38%, at the workload's 117.6 mW, 44.1 mW of it in the SRAMs | sign-off ir and power |
| Signal layers | M1 to M7 | M2 to M7 (no signal wire on M8 or M9) | sign-off routing |
| Router DRC and routing | none | 0 router violations; sign-off routing passes | sign-off routing |
| Layout DRC | none beyond a stock block's | 0 markers beyond the 16 rules that stock blocks break, on the 145 windows that the deck samples | sign-off drc |
| Flat timing of two abutted copies | slack >= 0 across the abutment | chain setup 38.7 ps (SS), hold 173.4 ps (FF); scan setup 36.4 ps, hold 426.6 ps, in OpenSTA on sign-off's parasitics (check of commit b37cd1f on the release layout) | checks/flat_two_copy, runs/flat_timing.rst |
| Equivalence, placed netlist to RTL | proved | proved | tools/equivalence.sh |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 pass, 7 not applicable | runs/release.rst |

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
| doc/ | specification, interface specification, design review table |
| constraints/ | SDC for the functional and scan-shift modes and for layout |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing, ECO and picture scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| checks/ | the project's own checks beyond the sign-off command |
| signoff/ | sign-off configuration and the locked limits; a pending list (signoff/pending) holds any miss that is not yet met, and there is none at the release |
| runs/ | the table of runs and a record of each run that decided something |

## Use

The project needs the machine's `signoff` command (the sign-off), the tools named in
tools/README.rst, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, KLayout,
Verilator and Python 3 with NumPy.

    make ci              # the test command (about 75 minutes): model tests, function checks, flow to GDS, layout gate, equivalence
    make signoff         # everything from a clean build to the ECO'd GDS, the whole sign-off run, the project checks, the views
    make bench           # the testbench in every run, through the sign-off command
    make eco             # synthesis, floorplan, placement, clock tree, routing, GDS and the ECO into build/mimodet
    make checks checks-routed   # the project's own checks
    make views           # hand-off views of the final layout (GDS, LEF, netlists, SPEF, Liberty, SDC) into build/views
    make model-test      # the full model tests (about 5 minutes)
    make cases           # regenerate tests/cases from the model

`build/` is the output folder; it is not part of the repository.
A stage reruns when the content of its inputs changes, not on file dates, so a new checkout over
a kept build folder reruns nothing (runs record "Stage rebuilds by content"). `tests/stage_rebuilds`
checks this with `make -n` on a copy of a finished layout.

CI leaves out the sign-off command's routing check (opens, shorts and a fresh router check),
which took 88 minutes in the release run and passed there; CI holds the router's own final
violation count to zero instead, and make signoff runs the full routing check.

## Open items

- Five mutants survive the testbench (runs/function_checks.rst). Four change no specified
  behaviour by the reasoning given there; ctrl's lane-activity count stuck at 1 keeps every lane
  clock gate open, which no port shows, and has no test.
- The timing models of the new layout pass the check against the flat pair once the views
  correct each stream input's arcs for the driving cell of the constraints
  (runs/liberty_match.rst). A top that drives those inputs through another cell sees up to
  18 ps of the error at SS on the longest port nets, which buffers at the pins would remove. No
  model holds rst_n's one-period bound, which travels in the hand-off constraints.
- The standard-cell count is 55% over the planned 82,000 (runs/lane_count.rst), and the placed
  design meets the period only after the repair that follows the clock tree (-228.5 ps placed
  before any repair, -32.1 ps after the tree).
- The setup margin is 6.4 ps at SS in sign-off's timing.

RTL freeze: the RTL is frozen at commit c170708. A later RTL change needs a report, a review finding
or a failing test that asks for it.
