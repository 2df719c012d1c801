#!/bin/bash
# Usage: scripts/glitch_power_sim.sh WORK timed|netlist FROM_NS TO_NS EQ_NETLIST TOP_NETLIST
# With GLITCH_SDF set, the timed run takes the input pin delays of that file as well.
set -u -o pipefail

work=$1
mode=$2
from_ns=$3
to_ns=$4
eq_netlist=$5
top_netlist=$6

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
rm -f "$work/activity.saif" "$work/sim.log"

# CELL MODELS
case $mode in
  timed)
    python3 scripts/band_switch_sim.py --models "$cells/sg13g2_stdcell.v" \
      --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
      --output "$work/sg13g2_stdcell_timed.v" --table "$work/cell_delays.txt" || exit 1
    cell_models=$work/sg13g2_stdcell_timed.v ;;
  netlist) cell_models=$cells/sg13g2_stdcell.v ;;
  *) echo "FAIL: unknown mode $mode"; exit 1 ;;
esac

# MEMORIES
# Every word starts from the same pseudo-random value in both runs, as in the band-switch runs, so that the
# two runs see the same data. The timed run gives each read port its slowest typical arc.
for model in 1P_core_behavioral_bm_bist:1P_64x64_c2_bm_bist 2P_core_behavioral_bm_bist_ideal:2P_256x32_c2_bm_bist; do
  core=RM_IHPSG13_${model%%:*}
  read_delay=0
  if [ "$mode" = timed ]; then
    read_delay=$(python3 scripts/band_switch_sim.py --read-pin A_DOUT \
      --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_${model##*:}_typ_1p20V_25C.lib") || exit 1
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

# FILES
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$work/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$eq_netlist"
  echo "$top_netlist"
  for source in tb/fmtrx_tb.sv tb/ring_master.sv tb/symbol_sink.sv tests/netlist/workload_rounds.sv; do
    echo "$(pwd)/$source"
  done
} > "$work/files.f"

# WORKLOAD RUN
# The bench's watchdog ends the run at the end of the window, so the bench prints its summary there and
# counts exactly one error, its own. Any other error means a wrong symbol before the window closed.
wires=
if [ -n "${GLITCH_SDF:-}" ]; then
  if [ "$mode" != timed ] || [ ! -s "$GLITCH_SDF" ]; then
    echo "FAIL: a delay file needs the timed mode and a file, not $mode and '$GLITCH_SDF'"
    exit 1
  fi
  wires="fmtrx_tb.dut=$GLITCH_SDF"
fi
watchdog_us=$(awk -v ns="$to_ns" 'BEGIN { printf "%.4f", ns / 1000 }')
start=$(date +%s)
SIM_SDF=$wires SIM_ACTIVITY="fmtrx_tb.dut=$work/activity.saif" SIM_ACTIVITY_FROM_NS=$from_ns \
  tools/simulate.sh $mode "$work/files.f" fmtrx_tb 1 "$work/sim.log" \
  --top workload_rounds +test=workload +period_ns=7.5 "+watchdog_us=$watchdog_us" ${GLITCH_PLUSARGS:-}
code=$?
seconds=$(($(date +%s) - start))

# VERDICT
verdict=PASS
summary=$(grep -m1 '^run workload: ' "$work/sim.log")
echo "${summary:-run workload: no summary}"
if [ $code -ne 0 ] || ! [[ $summary =~ ([0-9]+)\ symbols\ checked.*\ ([0-9]+)\ errors$ ]] \
   || [ "${BASH_REMATCH[2]}" != 1 ] || ! grep -q "watchdog: run workload still going" "$work/sim.log"; then
  grep -m 20 -e '^ERROR' -e 'rror' "$work/sim.log"
  echo "workload run: failed (exit $code) or not ended by the watchdog alone"
  verdict=FAIL
fi
if [ ! -s "$work/activity.saif" ]; then
  echo "workload run: no activity written"
  verdict=FAIL
fi
echo "workload $mode${wires:+ with ${GLITCH_SDF##*/}} from $from_ns to $to_ns ns: $verdict (${seconds} s, see $work/sim.log)"
[ $verdict = PASS ]
