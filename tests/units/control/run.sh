#!/bin/sh

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${BUILD_DIR:-${TMPDIR:-/tmp}/fmtrx_units_control}
seeds=${*:-1 2 3}
status=0

mkdir -p "$build"

if ! verilator --binary --timing -j 4 --threads 4 -Wno-SPECIFYIGN -Wno-fatal \
  --timescale 1ns/10fs --top-module tb_clock_mux -Mdir "$build/tb_clock_mux" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$rtl/cdc_sync.sv" "$rtl/clk_inv_pair.sv" "$rtl/clk_gated_or.sv" "$rtl/clk_mux2.sv" \
  "$rtl/clock_mux.sv" "$here/tb_clock_mux.sv" > "$build/tb_clock_mux.log" 2>&1; then
  echo "FAIL tb_clock_mux (build, see $build/tb_clock_mux.log)"
  exit 1
fi

if ! verilator --binary --timing -j 4 --threads 4 -Wno-SPECIFYIGN -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --timescale 1ns/10fs --top-module tb_control -Mdir "$build/tb_control" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$rtl/cdc_sync.sv" "$rtl/reset_sync.sv" "$rtl/clk_inv_pair.sv" "$rtl/clk_gated_or.sv" \
  "$rtl/clk_mux2.sv" "$rtl/clock_mux.sv" "$rtl/top_ring_port.sv" "$rtl/ring_node.sv" \
  "$rtl/ctrl_bridge.sv" "$rtl/ctrl_counter.sv" "$rtl/ctrl_switch.sv" "$rtl/core_ctrl.sv" \
  "$rtl/clock_gate.sv" "$here/tb_control.sv" > "$build/tb_control.log" 2>&1; then
  echo "FAIL tb_control (build, see $build/tb_control.log)"
  exit 1
fi

for seed in $seeds; do
  for bench in tb_clock_mux tb_control; do
    if ! "$build/$bench/V$bench" +verilator+seed+"$seed" > "$build/$bench.$seed.out" 2>&1; then
      status=1
    fi
    result=$(grep -E '^(PASS|FAIL)' "$build/$bench.$seed.out" || echo "FAIL $bench (no result line)")
    echo "seed $seed: $result"
    case $result in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
done

exit $status
