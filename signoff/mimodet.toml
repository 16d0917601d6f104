include = "signoff/mimodet.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/mimodet"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["west_scan*", "east_scan*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["u_ctrl.u_lockup_*"]
reason = "lock-up latches on east_scan keep hold margin against the neighbouring copy's clock tree during shift"

# REGISTER NAMES
# Synthesis names the bits of nearest_points' pairwise order (an unpacked array of packed words)
# second_order[f][e], where the RTL reader flattens them to one index, and the rtl check pairs them
# by function alone. On the layout of dd827b5 it left two of them unpaired and failed the six
# points4 registers that they feed. The equivalence proof (make equivalence) covers the whole final netlist.
[[retimed]]
registers = ["u_expand.u_points.second_order*"]
reason = "synthesis names the two-dimensional order array by both indices; the equivalence proof covers the whole final netlist"

# qr's stored projections are two unpacked arrays of 16-bit words. Synthesis names their bits by
# both indices (u_qr.stored_re[5][15]), the rtl check's reader by one flattened index, or by the
# top's net where a bit drives qr's output directly (qr_words[751]). On the first layout of release
# 1.2 the check paired all but two of them by function and failed 3,076 registers and six bank
# inputs behind those two. The equivalence proof (make equivalence) covers the whole final netlist.
[[retimed]]
registers = ["u_qr.stored_re*", "u_qr.stored_im*", "qr_words*"]
reason = "synthesis names qr's two-dimensional stored projection arrays by both indices; the equivalence proof covers the whole final netlist"

# RESET

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-flop synchroniser u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchroniser is bypassed so that the tester drives reset directly"

# POWER

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
