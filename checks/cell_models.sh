#!/bin/bash
set -euo pipefail
output=$1
models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
sources=("$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for source in "${sources[@]}"; do
    [ -s "$source" ] || { echo "cell models: missing $source" >&2; exit 1; }
done

# The kit ships models for RVT only, so each module is written again under the LVT and SLVT names.
mkdir -p "$(dirname "$output")"
for flavour in L R SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[@]}"
done > "$output.tmp"
mv "$output.tmp" "$output"
