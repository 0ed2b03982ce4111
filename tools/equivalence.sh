#!/usr/bin/env bash
# ======================================================================
# equivalence.sh
# Proves a synthesized netlist equal to its RTL
# ======================================================================
set -euo pipefail

# Arguments
level=$1
file_list=$2
netlist=$3
stages=$4
work=$5
threads=$6
removed_ports=${7:-}

# Libraries of the synthesis, from the flow settings
libraries=$(printf '%s\n' 'source flow/settings/common.tcl' \
    'puts [join [kit_libs SS {L SL R}] " "]' | tclsh)
sources=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$file_list")

# The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

# Outputs that scan stitching rewired are taken off both designs, because
# the RTL ties them low
remove_words=()
for port in $removed_ports; do
    remove_words+=(--remove-port "$port")
done
if [ -n "$removed_ports" ]; then
    python3 scripts/cut_output_ports.py "$work/in/net.v" $removed_ports
fi
cp -r "$stages" "$work/in/stages"

lib_words=()
for lib in $libraries; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_words[@]}" --threads "$threads" \
    --findings "$work/in/ref.findings" "${remove_words[@]}" -o "$work/in/ref.v" $sources

lib_list=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_root', 'clk_half', 'clk_qtr']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
