kind = "block"
kit = "asap7"
cells = 164000                      # ceiling: twice the planned 82,000 standard cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry the power grid

[power]
macro_mw = { fakeram_256x128 = 2.0 }  # every SRAM is accessed in steady state

# CLOCK

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz core clock
uncertainty_ns = [0.008, 0.022]     # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.022]

# PORTS

[[timing.port]]
name = "chan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]             # front-end buffer abuts the south edge
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "vec_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "west_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.260]             # chain from the west neighbour, registered on both sides
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "east_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.260]            # chain to the east neighbour, registered on both sides
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]             # clock, reset and test controls beside the clock pin
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# GOALS

[[goal]]
figure = "bench_latency_cycles"     # FIFO read to output register, no backpressure
max = 40

[[goal]]
figure = "lane_cycles_per_kvector"  # one vector per 60/LANES cycles, sustained
value = "bench_cycles_per_kvector * bench_lanes"
max = 60600

[[goal]]
figure = "die_area_um2"             # 2:1 outline at 63% starting utilisation of cells and SRAMs
max = 70000
