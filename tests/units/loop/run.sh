#!/bin/bash
# Usage, from the project's root: tests/units/loop/run.sh
set -u

build=${BUILD_DIR:-build}/units/loop
mkdir -p "$build"
failed=0
options=(--binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
gate=(rtl/clock_gate.sv -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v")

python3 tests/units/loop/check_model.py || failed=1

verilator "${options[@]}" --top-module timing_loop_tb --Mdir "$build/loop_obj" -o timing_loop_tb \
  tests/units/loop/timing_loop_tb.sv rtl/timing_loop.sv "${gate[@]}" > "$build/loop_build.log" 2>&1
verilator "${options[@]}" --top-module symbol_merge_tb --Mdir "$build/merge_obj" -o symbol_merge_tb \
  tests/units/loop/symbol_merge_tb.sv rtl/symbol_merge.sv "${gate[@]}" > "$build/merge_build.log" 2>&1
for bench in loop_obj/timing_loop_tb merge_obj/symbol_merge_tb; do
  if [ ! -x "$build/$bench" ]; then
    grep -h -m 10 '%Error' "$build"/*_build.log
    echo "$bench did not build"
    exit 1
  fi
done

for seed in 1 2 3 4; do
  python3 tests/units/loop/loop_vectors.py "$build/seed$seed" "$seed"
  "$build/loop_obj/timing_loop_tb" +dir="$build/seed$seed" | grep -v '^- ' > "$build/seed$seed.log"
  head -n 1 "$build/seed$seed.log"
  tail -n 1 "$build/seed$seed.log" | grep -q '^1 passed, 0 failed' || failed=1
done

"$build/merge_obj/symbol_merge_tb" | grep -v '^- ' > "$build/merge.log"
head -n -1 "$build/merge.log" | tail -n 5
tail -n 1 "$build/merge.log" | grep -q '^1 passed, 0 failed' || failed=1

if [ $failed -eq 0 ]; then
  echo "loop: 3 passed, 0 failed"
else
  echo "loop: FAILED"
fi
exit $failed
