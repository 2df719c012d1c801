#!/bin/bash
# Usage: scripts/band_switch_traffic.sh WORK typ|slow|fast|rtl SEED SOURCE...
# With BAND_SWITCH_SDF set, the netlist run takes the wire delays of that file as well.
set -u -o pipefail

work=$1
corner=$2
seed=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
rtl_sources=$(ls rtl/*.sv | sort)
mkdir -p "$work/replay"

# CORNER
# The memories have no view at -40 C, so the fast corner takes theirs at -55 C.
case $corner in
  typ) cell_view=typ_1p20V_25C; memory_view=typ_1p20V_25C ;;
  slow) cell_view=slow_1p08V_125C; memory_view=slow_1p08V_125C ;;
  fast) cell_view=fast_1p32V_m40C; memory_view=fast_1p32V_m55C ;;
  rtl) cell_view=; memory_view= ;;
  *) echo "FAIL: unknown corner $corner"; exit 1 ;;
esac

# CELL DELAYS
if [ -n "$cell_view" ]; then
  python3 scripts/band_switch_sim.py --models "$cells/sg13g2_stdcell.v" \
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib" \
    --output "$work/sg13g2_stdcell_timed.v" --table "$work/cell_delays.txt" || exit 1
fi

# MEMORIES
# As in the exact-value run, every word starts from the same pseudo-random value and each read port of the
# timed copy gets its slowest arc at the corner. The replay takes the models without delay.
memory_models() {
  local folder=$1 view=$2 model core read_delay
  for model in 1P_core_behavioral_bm_bist:1P_64x64_c2_bm_bist 2P_core_behavioral_bm_bist_ideal:2P_256x32_c2_bm_bist; do
    core=RM_IHPSG13_${model%%:*}
    read_delay=0
    if [ -n "$view" ]; then
      read_delay=$(python3 scripts/band_switch_sim.py --read-pin A_DOUT \
        --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_${model##*:}_$view.lib") || return 1
      echo "memory RM_IHPSG13_${model##*:} read ${read_delay} ns at $view"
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
      END { exit !(started && (read_delay == 0 || delayed)) }' "$sram/$core.v" > "$folder/$core.v" \
      || { echo "FAIL: no memory array or read port in $core"; return 1; }
  done
}

# FILES
file_list() {
  local folder=$1 cell_models=$2
  shift 2
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cell_models"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$folder/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$folder/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for source in "$@"; do echo "$source"; done
  echo "$folder/nets.svh"
  echo "$(pwd)/tb/band_select_check.sv"
  echo "$(pwd)/tests/netlist/band_switch_traffic_tb.sv"
}

if [ ! -f tb/band_select_check.sv ]; then
  echo "FAIL: no tb/band_select_check.sv"
  exit 1
fi
memory_models "$work" "$memory_view" || exit 1
memory_models "$work/replay" "" || exit 1
python3 scripts/band_switch_nets.py --output "$work/replay/nets.svh" > /dev/null || exit 1
if [ "$corner" = rtl ]; then
  python3 scripts/band_switch_nets.py --output "$work/nets.svh" || exit 1
  file_list "$work" "$cells/sg13g2_stdcell.v" "$@" > "$work/files.f"
  mode=rtl
else
  python3 scripts/band_switch_nets.py --netlist "${!#}" --output "$work/nets.svh" || exit 1
  file_list "$work" "$work/sg13g2_stdcell_timed.v" "$@" > "$work/files.f"
  mode=timed
fi
file_list "$work/replay" "$cells/sg13g2_stdcell.v" $rtl_sources > "$work/replay/files.f"

# TRAFFIC RUN
wires=
if [ -n "${BAND_SWITCH_SDF:-}" ] && [ "$mode" = timed ]; then
  if [ ! -s "$BAND_SWITCH_SDF" ]; then
    echo "FAIL: no wire delays in $BAND_SWITCH_SDF"
    exit 1
  fi
  wires="band_switch_traffic_tb.dut=$BAND_SWITCH_SDF"
fi
rm -f "$work/plan.txt" "$work/symbols.txt" "$work/replay/symbols.txt"
start=$(date +%s)
SIM_SDF=$wires tools/simulate.sh $mode "$work/files.f" band_switch_traffic_tb "$seed" "$work/sim.log" \
  "+seed=$seed" "+plan=$work/plan.txt" "+symbols=$work/symbols.txt" ${BAND_SWITCH_PLUSARGS:-}
code=$?
seconds=$(($(date +%s) - start))

# REPLAY ON THE RTL
replay_code=1
if [ -s "$work/plan.txt" ]; then
  tools/simulate.sh rtl "$work/replay/files.f" band_switch_traffic_tb "$seed" "$work/replay/sim.log" \
    "+seed=$seed" "+replay=$work/plan.txt" "+symbols=$work/replay/symbols.txt"
  replay_code=$?
fi

# VERDICT
# Every result must be there and parse: the testbench's own verdict, the select checker's summary, the
# replay's verdict and the comparison of every symbol.
verdict=PASS
grep '^FIGURE' "$work/sim.log" | cut -d' ' -f2-
summary=$(grep '^band_select_check: ' "$work/sim.log" | tail -1)
echo "${summary:-band_select_check: no summary}"
switches=$(sed -n 's/^FIGURE switches \([0-9]*\) .*/\1/p' "$work/sim.log")
if ! [[ $summary =~ ^band_select_check:\ ([0-9]+)\ changes.*,\ ([0-9]+)\ within ]] \
   || [ "${BASH_REMATCH[1]}" != "${switches:-none}" ] || [ "${BASH_REMATCH[2]}" != 0 ]; then
  echo "select check: missing, early changes, or not one change a switch"
  verdict=FAIL
fi
if [ $code -ne 0 ] || ! grep -q '^BAND SWITCH TRAFFIC PASS' "$work/sim.log" || grep -q 'TRAFFIC FAIL' "$work/sim.log"; then
  grep -m 20 -e '^ERROR' -e 'rror' "$work/sim.log"
  echo "traffic run: failed (exit $code)"
  verdict=FAIL
fi
if [ $replay_code -ne 0 ] || ! grep -q '^BAND SWITCH TRAFFIC PASS' "$work/replay/sim.log"; then
  grep -m 10 -e '^ERROR' -e 'rror' "$work/replay/sim.log"
  echo "replay: failed (exit $replay_code, see $work/replay/sim.log)"
  verdict=FAIL
fi
python3 scripts/band_switch_compare.py "$work/symbols.txt" "$work/replay/symbols.txt" || verdict=FAIL
echo "band switch in traffic $corner${wires:+ with wire delays} seed $seed: $verdict (${seconds} s, see $work/sim.log)"
[ $verdict = PASS ]
