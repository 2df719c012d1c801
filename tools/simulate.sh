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

# RUN
# The simulator exits 1 on \$error and on a failed assertion, and that exit is passed on.
poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
  --timescale 1ns/1ps "${timing[@]}" +define+FUNCTIONAL "$@" > "$log" 2>&1
