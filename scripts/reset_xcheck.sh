#!/bin/bash
# Usage: scripts/reset_xcheck.sh fmtrx_eq|fmtrx rtl|netlist WORK SOURCE...
set -u -o pipefail

level=$1
kind=$2
work=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# FILES
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  if [ "$level" = fmtrx ]; then
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  else
    echo "+define+PARTITION"
  fi
  for source in "$@"; do echo "$source"; done
  echo "$(pwd)/tests/netlist/reset_xcheck_tb.sv"
} > "$work/files.f"

# RUN
# Every register starts X, the simulator's own start state, and the memories start empty.
status=0
for seed in ${RESET_SEEDS:-1 2 3}; do
  tools/simulate.sh "$kind" "$work/files.f" reset_xcheck_tb "$seed" "$work/sim_$seed.log"
  code=$?
  result=$(grep -h '^RESULT' "$work/sim_$seed.log" | cut -d' ' -f2-)
  if [ $code -eq 0 ] && grep -q '^RESET XCHECK PASS' "$work/sim_$seed.log" && ! grep -q 'RESET XCHECK FAIL' "$work/sim_$seed.log"; then
    echo "reset $level $kind seed $seed: PASS, $result"
  else
    grep -m 10 -e '^ERROR' -e 'rror' "$work/sim_$seed.log"
    echo "reset $level $kind seed $seed: FAIL (exit $code), ${result:-no result line}, see $work/sim_$seed.log"
    status=1
  fi
done
exit $status
