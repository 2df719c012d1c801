#!/bin/bash
# Usage: scripts/band_switch_sim.sh WORK rtl|timed SEED REFERENCE|- SOURCE...
set -u -o pipefail

work=$1
kind=$2
seed=$3
reference=$4
shift 4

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

# MEMORIES
# Every memory word starts from the same pseudo-random value in the RTL and netlist runs, as a powered-up
# memory holds some value. Left unknown, the words that the filter bank reads before its delay line has
# filled keep the partitions' symbols unknown for the whole netlist run. The kit's functional model
# answers a read at the clock edge itself, so a capture register whose clock comes a little later takes
# the word one cycle early. The timed run therefore gives each read port its slowest typical arc.
memory_lib=$kit/sg13g2_sram/lib
for model in 1P_core_behavioral_bm_bist:1P_64x64_c2_bm_bist 2P_core_behavioral_bm_bist_ideal:2P_256x32_c2_bm_bist; do
  core=RM_IHPSG13_${model%%:*}
  read_delay=0
  if [ "$kind" = timed ]; then
    read_delay=$(python3 scripts/band_switch_sim.py --read-pin A_DOUT \
      --liberty "$memory_lib/RM_IHPSG13_${model##*:}_typ_1p20V_25C.lib") || exit 1
    echo "memory RM_IHPSG13_${model##*:} read ${read_delay} ns"
  fi
  awk -v read_delay="$read_delay" '
    /^assign [AB]_DOUT *= *dr_/ && read_delay > 0 { sub(/^assign /, "assign #(" read_delay ") "); delayed++ }
    { print }
    /^reg \[P_DATA_WIDTH-1:0\] +(memory|mem_arr) \[/ {
      name = $0; sub(/^reg \[P_DATA_WIDTH-1:0\] +/, "", name); sub(/ .*/, "", name)
      print "integer start_seed, start_word;"
      print "initial begin"
      print "  start_seed = 1;"
      print "  for (start_word = 0; start_word < 2**P_ADDR_WIDTH; start_word = start_word + 1)"
      print "    " name "[start_word] = {$random(start_seed), $random(start_seed)};"
      print "end"
      started = 1 }
    END { exit !(started && (read_delay == 0 || delayed)) }' "$sram/$core.v" > "$work/$core.v" \
    || { echo "FAIL: no memory array or read port in $core"; exit 1; }
done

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

# BAND SELECT
# The select net at the clk_plc synchronizer of the mux, for the checker of the band select crossing.
if [ ! -f tb/band_select_check.sv ]; then
  echo "FAIL: no tb/band_select_check.sv"
  exit 1
fi
if [ "$kind" = rtl ]; then
  python3 scripts/band_switch_nets.py --only SELECT_NET --output "$work/nets.svh" || exit 1
else
  python3 scripts/band_switch_nets.py --only SELECT_NET --netlist "$top_netlist" --output "$work/nets.svh" || exit 1
fi

# FILES
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$work/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for source in "$@"; do echo "$source"; done
  echo "$work/mux_output.svh"
  echo "$work/nets.svh"
  echo "$(pwd)/tb/band_select_check.sv"
  echo "$(pwd)/tests/netlist/band_switch_tb.sv"
} > "$work/files.f"

# RUN
# Every run writes its symbols. A run given a reference compares each symbol with it.
plusargs=("+seed=$seed" "+symbols=$work/symbols.txt")
if [ "$reference" != - ]; then
  if [ ! -s "$reference" ]; then
    echo "FAIL: no reference symbols in $reference"
    exit 1
  fi
  plusargs+=("+reference=$reference")
fi
rm -f "$work/symbols.txt"
start=$(date +%s)
tools/simulate.sh "$kind" "$work/files.f" band_switch_tb "$seed" "$work/sim.log" "${plusargs[@]}" ${BAND_SWITCH_PLUSARGS:-}
code=$?
seconds=$(($(date +%s) - start))
grep '^FIGURE' "$work/sim.log" | cut -d' ' -f2-
grep '^band_select_check: ' "$work/sim.log" || echo "band_select_check: no summary"
if [ $code -eq 0 ] && [ -s "$work/symbols.txt" ] && grep -q '^BAND SWITCH PASS' "$work/sim.log" \
   && grep -q '^band_select_check: ' "$work/sim.log" \
   && ! grep -q 'BAND SWITCH FAIL' "$work/sim.log"; then
  echo "band switch $kind seed $seed: PASS (${seconds} s)"
  exit 0
fi
grep -m 20 -e '^ERROR' -e 'rror' -e '^stream ' "$work/sim.log"
echo "band switch $kind seed $seed: FAIL (exit $code, see $work/sim.log)"
exit 1
