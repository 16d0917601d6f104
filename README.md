# mimodet

mimodet is a 4x4 MIMO symbol detector for 16-QAM and 64-QAM, hardened as one ASAP7 macro for a
1.35 GHz core clock. It takes a channel matrix for every pair of subcarriers, runs a sorted MMSE QR
of the noise-extended channel, and decides every received vector from 60 candidates: the nearest
5, 4 and 3 points on the three weaker layers and a sliced strongest layer. Eighteen 256x128 SRAMs
hold the channel buffer, two ping-pong banks of Q, R and reciprocals, and the vector FIFO.

**Status: not signed off.** The design is complete at full size and passes its testbench; the
layout has reached detailed placement, and timing is not closed (see Targets).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 740.7 ps, slack >= 0 | -261 ps placed, ideal clocks, before setup repair | runs/placement_v2.rst, commit 6929ac5 |
| Hold at FF | slack >= 0 | not yet timed after the clock tree | |
| Decision latency, FIFO read to output register | at most 40 cycles | 38 | bench workload run, commit 6929ac5 |
| Throughput, cycles per 1000 vectors x lanes | at most 60,600 | 60,000 (6,000 x 10 lanes) | bench workload run, commit 6929ac5 |
| Standard cells | about 82,000 | 116,319 at LANES = 10 | runs/lane_count.rst, commit 6929ac5 |
| Outline | 2:1 at 63% | 364.82 x 182.52 um | runs/placement_v2.rst |
| Clock insertion delay at SS | at most 380 ps | no clock tree yet | |
| Port-register skew | within 30 ps of the mean | no clock tree yet | |
| SLVT share | at most 32% of instances | not measured on this netlist | |
| Static IR drop per rail | at most 3% | not analysed | |
| Signal layers | M1 to M7 | set in the flow, not routed yet | |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the rest is not run on a routed design | |

## Layout

The 18 SRAMs stand upright in nine facing pairs along the north edge, with blocked pin channels
between each pair, and the logic fills the south band. The south pins follow the front-end
buffer's order (channel, vectors, decisions) with the clock at the centre of the south edge; the
chain ports sit on the west and east edges at equal heights. The specification (doc/plan.rst,
Floorplan) derives the outline and the channel widths.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mimodet`, parameter LANES |
| model/ | bit-exact reference model and its tests |
| tests/ | top-level testbench, generated cases (tests/gen_cases.py), unit testbenches, simulation models of three kit cells |
| doc/ | specification, interface specification, design review table |
| constraints/ | SDC for the functional and scan-shift modes and for layout |
| flow/ | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, in OpenROAD commands |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| checks/ | the project's own checks beyond the sign-off command |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each run that decided something |

## Use

The project needs the machine's `signoff` command, the tools named in tools/README.rst,
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator and Python 3 with NumPy.

    make ci              # the test command: model tests, testbench, flow to placement, early sign-off
    make model-test      # the full model tests (about 5 minutes)
    make bench           # the testbench in every run, through the sign-off command
    make place           # synthesis, floorplan and placement into build/mimodet
    make cases           # regenerate tests/cases from the model

`build/` is the output folder; it is not part of the repository.
