#!/bin/sh
set -e
work=$(readlink -f "$1")
shift
database=$1
stages=$2
shift 2

# The chains drive the scan outputs in the layout and the RTL ties them low, so both sides lose them.
rm -rf "$work"
mkdir -p "$work/inputs"
FLOW_INPUT=$database FLOW_OUTPUT="$work/inputs/netlist.v" FLOW_MACRO_LEFS="$EQ_MEMORY_LEF" \
  laypnr -exit flow/netlist_without_scan.tcl > "$work/netlist.log" 2>&1
cp -r "$stages" "$work/inputs/stages"
gatesyn ref --top fmtrx_eq --lib "$STD_LIB" --lib "$EQ_MEMORY_LIB" -G "EQ_TAPS=$EQ_TAPS" \
  --remove-port scan_out --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "$@"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'fmtrx_eq'
verilog_design2_top: 'fmtrx_eq'
liberty_files: ['$STD_LIB', '$EQ_MEMORY_LIB']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'equivalence.log'
budget_wall_s: 1500
threads: $THREADS
JOB

cd "$work"
eqcheck --config job.yaml
