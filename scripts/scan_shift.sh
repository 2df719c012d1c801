#!/bin/bash
# Usage: scripts/scan_shift.sh fmtrx_eq|fmtrx WORK EQ_NETLIST EQ_PLACE_LOG [TOP_NETLIST TOP_PLACE_LOG]
set -u -o pipefail

level=$1
work=$2
eq_netlist=$3
eq_log=$4
top_netlist=${5:-}
top_log=${6:-}
mode=${SCAN_SIM_MODE:-timed}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# FLOW COUNTS
# The stitching reports every chain of a level. A top chain is its two top segments and the partition
# chain that it passes.
declare -a eq_length
while read -r chain flops; do
  eq_length[$chain]=$flops
done < <(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops$/\1 \2/p' "$eq_log")
if [ ${#eq_length[@]} -ne 4 ]; then
  echo "FAIL: $eq_log reports ${#eq_length[@]} partition chains, not 4"
  exit 1
fi

declare -a expected
if [ "$level" = fmtrx_eq ]; then
  chains=4
  expected=("${eq_length[@]}")
else
  chains=16
  while read -r chain before port after; do
    if [ -z "${eq_length[$port]:-}" ]; then
      echo "FAIL: chain $chain passes partition chain $port, which the partition does not report"
      exit 1
    fi
    expected[$chain]=$((before + eq_length[port] + after))
  done < <(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops ahead of u_eq[0-3]\/scan_in\[\([0-3]\)\] and \([0-9]*\) after it$/\1 \2 \3 \4/p' "$top_log")
  if [ ${#expected[@]} -ne 16 ]; then
    echo "FAIL: $top_log reports ${#expected[@]} top chains through a partition, not 16"
    exit 1
  fi
fi

# CELL DELAYS
# The timed run gives every cell its typical delay, so the lockup latches meet the clock skew that the mux
# puts between the domains.
if [ "$mode" = timed ]; then
  python3 scripts/band_switch_sim.py --models "$cells/sg13g2_stdcell.v" \
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" --output "$work/sg13g2_stdcell_timed.v" > /dev/null || exit 1
  cell_models=$work/sg13g2_stdcell_timed.v
else
  cell_models=$cells/sg13g2_stdcell.v
fi

# FILES
bench=$(pwd)/tests/netlist/scan_shift_tb.sv
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$eq_netlist"
  if [ "$level" = fmtrx ]; then
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$top_netlist"
  else
    echo "+define+PARTITION"
  fi
  echo "$bench"
} > "$work/files.f"

# RUN
lengths=()
for ((k = 0; k < chains; k++)); do lengths+=("+length$k=${expected[$k]}"); done
start=$(date +%s)
tools/simulate.sh "$mode" "$work/files.f" scan_shift_tb 1 "$work/sim.log" "${lengths[@]}"
code=$?
seconds=$(($(date +%s) - start))

# REPORT
printf '%-6s %-10s %-10s %s\n' chain measured flow result
sed -n 's/^CHAIN \([0-9]*\) length \([0-9a-z]*\) expected \([0-9]*\) \(.*\)$/\1 \2 \3 \4/p' "$work/sim.log" |
  while read -r chain measured flow result; do printf '%-6s %-10s %-10s %s\n' "$chain" "$measured" "$flow" "$result"; done
reported=$(grep -c '^CHAIN ' "$work/sim.log")
if [ $code -eq 0 ] && [ "$reported" -eq "$chains" ] && grep -q '^SCAN SHIFT PASS' "$work/sim.log" \
   && ! grep -q -e 'SCAN SHIFT FAIL' -e 'FATAL' "$work/sim.log"; then
  echo "scan shift $level: $chains chains PASS ($mode, ${seconds} s)"
  exit 0
fi
grep -m 10 -i -e error -e fatal "$work/sim.log"
echo "scan shift $level: FAIL (exit $code, $reported of $chains chains reported, see $work/sim.log)"
exit 1
