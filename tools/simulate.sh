#!/bin/bash
# Usage: tools/simulate.sh rtl|netlist|timed FILES.f TOP SEED LOG [+plusarg ...]
set -u

mode=$1
files=$2
top=$3
seed=$4
log=$5
shift 5

# DELAY MODE
# The kit's cell models carry zero delays, so a zero-delay netlist run switches their paths off. The timed
# run takes a copy of the models with one delay per arc and must not let a timing check turn a flop to X.
case $mode in
  rtl) timing=() ;;
  netlist) timing=(-nospecify) ;;
  timed) timing=(-notimingchecks) ;;
  *) echo "simulate.sh: unknown mode $mode" >&2; exit 2 ;;
esac

# WIRE DELAYS
# SIM_SDF=SCOPE=FILE annotates FILE below the instance SCOPE. The timed models have no specify paths, so
# only input port delays can act, and every one of them must be applied.
annotation=()
if [ -n "${SIM_SDF:-}" ]; then
  annotation=(-sdf "typ:$SIM_SDF")
fi

# ACTIVITY
# SIM_ACTIVITY=SCOPE=FILE writes the toggle count and the time at 0 and 1 of every net below SCOPE as SAIF,
# counted from SIM_ACTIVITY_FROM_NS on. Ticks are picoseconds, the finest precision of the bench.
activity=()
if [ -n "${SIM_ACTIVITY:-}" ]; then
  from_ps=$(awk -v ns="${SIM_ACTIVITY_FROM_NS:-0}" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
  activity=(--activity "${SIM_ACTIVITY#*=}" --activity-scope "${SIM_ACTIVITY%%=*}" --activity-from "$from_ps")
fi

# RUN
# The simulator exits 1 on \$error and on a failed assertion, and that exit is passed on.
poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
  --timescale 1ns/1ps "${timing[@]}" "${annotation[@]}" "${activity[@]}" +define+FUNCTIONAL "$@" > "$log" 2>&1
code=$?
if [ -n "${SIM_SDF:-}" ]; then
  summary=$(grep -m1 '^\[sdf\] ' "$log")
  if [[ $summary =~ cells\ ([0-9]+)/([0-9]+)\ matched.*INTERCONNECT/PORT\ ([0-9]+)\ \(([0-9]+)\ applied,\ ([0-9]+)\ unresolved ]] \
     && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] && [ "${BASH_REMATCH[3]}" = "${BASH_REMATCH[4]}" ] \
     && [ "${BASH_REMATCH[3]}" -gt 0 ]; then
    echo "simulate.sh: wire delays on ${BASH_REMATCH[3]} input pins of ${BASH_REMATCH[1]} cells"
  else
    echo "simulate.sh: wire delays not all applied: ${summary:-no annotation summary in $log}"
    [ $code -eq 0 ] && code=3
  fi
fi
exit $code
