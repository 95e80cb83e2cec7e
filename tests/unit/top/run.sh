#!/bin/bash
# Smoke test of the top with behavioural partitions: builds under build/top_rtl/smoke and runs once.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/top_rtl/smoke
mkdir -p "$out"
top_files="rtl/peu_pkg.sv rtl/peu_clock_gate.sv rtl/peu_scan_async_flop.sv rtl/peu_clock_mux.sv rtl/peu_sync.sv
  rtl/peu_reset_sync.sv rtl/peu_reset.sv rtl/peu_skid_buffer.sv rtl/peu_stream_input.sv rtl/peu_stream_output.sv rtl/peu_decoder.sv
  rtl/peu_distribution.sv rtl/peu_result_buffer.sv rtl/peu_collection.sv rtl/peu_partition_link.sv rtl/peu_tap.sv
  rtl/peu_bist_sequencer.sv rtl/peu_scheduler.sv rtl/peu.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module peu_top_smoke \
  -Mdir "$out/obj" $top_files tests/unit/top/kit_cells.sv tests/unit/top/slice_stub.sv \
  tests/unit/top/peu_top_smoke.sv -o peu_top_smoke > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/peu_top_smoke" | tee "$out/run.log" | grep -E "SMOKE|Assertion|Error" || true
grep -q "^SMOKE PASS" "$out/run.log"
