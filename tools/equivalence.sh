#!/bin/bash
set -euo pipefail
design=${1:?usage: equivalence.sh DESIGN_JSON NETLIST WORK_DIR}
netlist=${2:?usage: equivalence.sh DESIGN_JSON NETLIST WORK_DIR}
work=${3:?usage: equivalence.sh DESIGN_JSON NETLIST WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
budget=${EQUIV_BUDGET:-3600}
threads=${EQUIV_THREADS:-4}
hints=${EQUIV_HINTS:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
fail() { echo "equivalence: FAIL: $*" >&2; exit 1; }

for command in gatesyn eqcheck python3 timeout; do
    command -v $command > /dev/null || fail "$command not found"
done
[ -s "$design" ] || fail "missing $design"
[ -s "$netlist" ] || fail "missing netlist $netlist"
[ -z "$hints" ] || [ -d "$hints" ] || fail "missing hints folder $hints"

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the job runs
# in the resolved folder and its inputs lie in in/ below it.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# LIBRARIES
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib")
for lib in "${libs[@]}"; do [ -s "$lib" ] || fail "missing $lib"; done

# REFERENCE
# The scan outputs are taken off both sides, because the RTL ties its lock-up latches low until
# the chains are stitched.
python3 - "$design" > "$work/in/rtl.f" <<'PYTHON' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[1]))
base = os.path.dirname(os.path.abspath(sys.argv[1]))
for folder in design.get("inc") or []:
    print("-I", os.path.join(base, folder))
for define in design.get("defines") or []:
    print("-D", define)
for name in design["files"]:
    path = os.path.join(base, name)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
PYTHON
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
(cd "$work" && gatesyn ref --top "$top" --threads "$threads" $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port east_scan --findings in/findings.txt -o in/ref.v -f in/rtl.f) > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference, see $work/ref.log"; }

# NETLIST WITHOUT THE SCAN OUTPUTS
python3 "$root/checks/remove_ports.py" --top "$top" "$netlist" "$work/in/net.v" east_scan \
    || fail "cannot take east_scan off $netlist"

# JOB
# Functional mode only, with scan_en held at 0.
# An x in the reference (from undriven nets or unique cases) may be any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    [ -z "$hint_line" ] || echo "$hint_line"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -15 "$work/run.log"
[ $status -ne 124 ] || fail "eqcheck did not end within $((budget + 300)) s"
[ $status -eq 0 ] || fail "eqcheck exited with $status, see $work/eqcheck.log"
echo "equivalence: PASS ($golden_x)"
