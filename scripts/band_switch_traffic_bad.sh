#!/bin/bash
# Usage: scripts/band_switch_traffic_bad.sh WORK SEED EQ_NETLIST TOP_NETLIST
set -u -o pipefail

work=$1
seed=$2
eq_netlist=$3
top_netlist=$4
mkdir -p "$work"

# FAULTS
# Each bad input must fail the traffic run, and on the check that it was made for. The demapper that is
# ready in 5% of the cycles is a bad input of the plan, on the good netlist. Faults that break the mux or
# the select show at the first switch and stall the windows, so they run 3 switches.
declare -A expected=(
  [value]='values [0-9]* of [0-9]* symbols compared with the replay, [1-9][0-9]* differ'
  [unknown]='[1-9][0-9]* symbols with an unknown value'
  [flush]='[1-9][0-9]* breaks of the subchannel order'
  [window]='sym_valid high in [1-9][0-9]* cycles inside a window'
  [hold]='[1-9][0-9]* waiting symbols changed'
  [ready]='[1-9][0-9]* streams of another length'
  [mux]='phase of [0-9.]* ns at clk_core'
  [select]='band_select_check: band select changed again'
  [guard]='adc_valid honoured from new-clock edge 100, not 99'
  [drops]='FIFO_DROPS is [1-9]'
)

pids=()
for fault in "${!expected[@]}"; do
  rm -rf "$work/$fault"
  mkdir -p "$work/$fault"
  netlist=$top_netlist
  plusargs=+switches=20
  case $fault in
    drops) plusargs="$plusargs +ready_percent=5" ;;
    mux|select) plusargs=+switches=3 ;;
  esac
  if [ "$fault" != drops ]; then
    netlist=$work/$fault/final.v
    python3 scripts/band_switch_faults.py "$fault" "$top_netlist" "$netlist" || exit 1
  fi
  BAND_SWITCH_PLUSARGS=$plusargs scripts/band_switch_traffic.sh "$work/$fault/run" typ "$seed" "$eq_netlist" "$netlist" \
    > "$work/$fault/run.log" 2>&1 &
  pids+=("$!:$fault")
done

# VERDICT
failed=0
for entry in "${pids[@]}"; do
  fault=${entry#*:}
  if wait "${entry%%:*}"; then
    echo "band-switch-traffic-bad $fault: the run passed a bad input"
    failed=1
  elif ! grep -q -e "${expected[$fault]}" "$work/$fault/run.log" "$work/$fault/run/sim.log"; then
    echo "band-switch-traffic-bad $fault: the run failed, but not on '${expected[$fault]}'"
    failed=1
  else
    echo "band-switch-traffic-bad $fault: rejected as it must be ($(grep -h -m1 -o -e "${expected[$fault]}[^,]*" \
      "$work/$fault/run.log" "$work/$fault/run/sim.log" | head -1))"
  fi
done
exit $failed
