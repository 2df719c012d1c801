#!/bin/bash
# Usage, from the project's root: tests/run_bench.sh [RTL_DIR]
# BUILD_DIR sets the build folder (default build). BENCH_ONLY=NAME runs only
# the runs whose name starts with NAME, and BENCH_BUILD_ONLY=1 builds and runs
# nothing. The bench is built with BENCH_RTL_PROBES, which adds the checks that
# look inside the RTL (the band select checker); sign-off builds it without.
set -u

rtl=${1:-rtl}
build=${BUILD_DIR:-build}/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=7.5

runs=(
  "+test=workload"
  "+test=ready_random +case=workload +seed=11"
  "+test=band_switch"
  "+test=core_reset +case=workload"
  "+test=ring_reset +case=tones"
  "+test=registers +case=tones"
  "+test=slip_slow"
  "+test=slip_fast"
  "+test=scan_capture +case=tones"
  "+test=tap_clear"
  "+test=ring_timeout +case=tones"
  "+test=band_traffic +case=workload"
  "+test=round_spacing +case=workload"
  "+test=adapt_enable +case=workload"
  "+test=short_guard +case=tones"
  "+test=bridge_resets +case=tones"
  "+test=proto_clock_stop +case=tones"
  "+test=core_reset_short +case=tones"
  "+test=proto_double_write +case=tones"
)

mkdir -p "$build"
rm -f "$build/obj/fmtrx_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL +define+BENCH_RTL_PROBES --top-module fmtrx_tb \
  --Mdir "$build/obj" -o fmtrx_tb \
  tb/*.sv "$rtl"/*.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/fmtrx_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

if [ -n "${BENCH_BUILD_ONLY:-}" ]; then
  echo "built $build/obj/fmtrx_tb"
  exit 0
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "${BENCH_ONLY:-}" ] && [[ "$name" != "test=$BENCH_ONLY"* ]]; then
    continue
  fi
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/fmtrx_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep -m 1 '^FIGURE' "$log" | cut -d' ' -f2-)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-45s %6.1f s  %s\n' "$verdict" "$name" "$seconds" "$figure"
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
