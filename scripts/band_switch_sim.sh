#!/bin/bash
# Usage: scripts/band_switch_sim.sh WORK rtl|timed SEED SOURCE...
set -u -o pipefail

work=$1
kind=$2
seed=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# CELL DELAYS
if [ "$kind" = timed ]; then
  python3 scripts/band_switch_sim.py --models "$cells/sg13g2_stdcell.v" \
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    --output "$work/sg13g2_stdcell_timed.v" --table "$work/cell_delays.txt" || exit 1
  cell_models=$work/sg13g2_stdcell_timed.v
else
  cell_models=$cells/sg13g2_stdcell.v
fi

# MUX OUTPUT
# The output pin of the join cell of the scan bypass, the last stage before the clk_core tree.
last_stage='u_clock_mux.u_scan_bypass.u_or.u_join'
if [ "$kind" = rtl ]; then
  output="dut.$last_stage.Y"
else
  top_netlist=${!#}
  net=$(grep -A3 -F "\\$last_stage " "$top_netlist" | sed -n 's/.*\.Y(\([^)]*\)).*/\1/p' | head -1)
  if [ -z "$net" ]; then
    echo "FAIL: no cell $last_stage in $top_netlist"
    exit 1
  fi
  output="dut.$net"
  echo "mux output: $last_stage/Y, net $net"
fi
echo "\`define CLOCK_MUX_OUTPUT $output " > "$work/mux_output.svh"

# FILES
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for source in "$@"; do echo "$source"; done
  echo "$work/mux_output.svh"
  echo "$(pwd)/tests/netlist/band_switch_tb.sv"
} > "$work/files.f"

# RUN
start=$(date +%s)
tools/simulate.sh "$kind" "$work/files.f" band_switch_tb "$seed" "$work/sim.log" ${BAND_SWITCH_PLUSARGS:-}
code=$?
seconds=$(($(date +%s) - start))
grep '^FIGURE' "$work/sim.log" | cut -d' ' -f2-
if [ $code -eq 0 ] && grep -q '^BAND SWITCH PASS' "$work/sim.log" && ! grep -q 'BAND SWITCH FAIL' "$work/sim.log"; then
  echo "band switch $kind seed $seed: PASS (${seconds} s)"
  exit 0
fi
grep -m 10 -e '^ERROR' -e 'rror' "$work/sim.log"
echo "band switch $kind seed $seed: FAIL (exit $code, see $work/sim.log)"
exit 1
