#!/bin/sh
# Builds and runs the partition smoke test with Verilator. MACS=1 or MACS=2 builds that variant
# from a copy of the package, otherwise the package's own setting is used.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/slice_rtl/unit_${MACS:-package}
mkdir -p "$out"
package=$root/rtl/peu_pkg.sv
if [ -n "$MACS" ]; then
  sed "s/localparam int MACS = [0-9]*;/localparam int MACS = $MACS;/" "$package" > "$out/peu_pkg.sv"
  grep -q "localparam int MACS = $MACS;" "$out/peu_pkg.sv"
  package=$out/peu_pkg.sv
fi
cd "$root"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module slice_tb -Mdir "$out/obj" -o slice_tb \
  "$package" rtl/peu_clock_gate.sv rtl/peu_parity_generate.sv rtl/peu_parity_check.sv \
  rtl/peu_mem_collar.sv rtl/peu_march.sv rtl/peu_adder.sv rtl/peu_compressor.sv rtl/peu_fold.sv rtl/peu_mulred.sv \
  rtl/peu_accumulator.sv rtl/peu_mac.sv rtl/peu_operand_buffer.sv rtl/peu_result_fifo.sv \
  rtl/peu_slice_config.sv rtl/peu_basis_sequencer.sv rtl/peu_slice.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tests/unit/slice/ICGx1_ASAP7_75t_L.sv tests/unit/slice/slice_tb.sv
"$out/obj/slice_tb" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
