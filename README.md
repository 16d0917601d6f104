# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

![Routed layout: the 18 SRAMs in nine facing pairs along the north edge, M5 (green) and M7 (violet) routing](runs/layout.png)

**Status: not signed off.** The design is complete at full size, passes its testbench, and is
routed to GDS with no router violation. The whole sign-off run on that layout ends SIGNOFF FAIL:
25 checks pass, 6 do not apply, and three fail: setup slack by 3.9 ps on two endpoints, DRC on
12,472 V6 spacing markers in the power grid's via arrays, and the record of figures, which has no
reference row yet. Each miss is listed in signoff/pending with its figure.

## Targets

Figures come from the release run (runs/release.rst) on commit 6e19412 unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, setup slack >= 0 | -3.9 ps in func at SS (2 of 43,580 endpoints, in rotate); +61 ps func FF; +2,180 ps shift | sign-off slack |
| Hold at FF | slack >= 0 | +8.1 ps at FF and +24.4 ps at SS, both modes | sign-off slack |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | testbench workload run |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 (6,000 x 10 lanes) | testbench workload run |
| Standard cells | about 82,000 | 127,614 synthesized at LANES = 10 (151,902 after layout repair) | runs/lane_count.rst, runs/release.rst |
| Outline | 2:1 at 63% | 373.46 x 186.84 um, 65.3% after routing | floorplan check, checks/utilisation |
| Clock insertion delay at SS | at most 380 ps | 309.3 ps (u_bank/u_ram_b2) | checks/insertion_delay |
| Port-register skew | within 30 ps of the mean | 38.4 ps at the lock-up latches by the project's check (other port registers within 8 ps); the sign-off clocks check passes at 34.4 ps against its own bar | checks/port_skew, sign-off clocks |
| SLVT share | at most 32% of instances | 26.2% | checks/vt_share on the final layout |
| Static IR drop per rail | at most 3% | 1.42% (9.95 mV) at the workload's 116.7 mW, 44.1 mW of it in the SRAMs | sign-off ir and power |
| Signal layers | M1 to M7 | M2 to M7 (no signal wire on M8 or M9) | sign-off routing |
| Router DRC and routing | none | 0 router violations; sign-off routing passes | sign-off routing |
| Layout DRC | none beyond a stock block's | 12,472 V6 spacing markers (V6.S.1-2-3) in the grid's via arrays, on 145 of 722 windows | sign-off drc |
| Flat timing of two abutted copies | slack >= 0 across the abutment | chain setup 101 ps, hold 83 ps; scan hold 401 ps (FF) | checks/flat_two_copy |
| Equivalence, placed netlist to RTL | proved | proved | tools/equivalence.sh |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 pass; slack, drc and record fail | runs/release.rst |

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
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |

## Use

The project needs the machine's `signoff` command (the sign-off), the tools named in
tools/README.rst, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, KLayout,
Verilator and Python 3 with NumPy.

    make ci              # the test command (about 70 minutes): model tests, function checks, flow to GDS, layout gate, equivalence
    make signoff         # everything from a clean build to the ECO'd GDS, the whole sign-off run, the project checks
    make bench           # the testbench in every run, through the sign-off command
    make eco             # synthesis, floorplan, placement, clock tree, routing, GDS and the ECO into build/mimodet
    make checks checks-routed   # the project's own checks
    make model-test      # the full model tests (about 5 minutes)
    make cases           # regenerate tests/cases from the model

`build/` is the output folder; it is not part of the repository.

CI leaves out the sign-off command's routing check (opens, shorts and a fresh router check),
which took 114 minutes on the release layout and passed there; CI holds the router's own final
violation count to zero instead, and make signoff runs the full routing check.

RTL freeze: the RTL is frozen at commit c170708. A later RTL change needs a report, a review finding
or a failing test that asks for it.
