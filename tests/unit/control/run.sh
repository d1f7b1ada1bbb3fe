#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/control}
mkdir -p "$out"
cd "$root"

sources="rtl/dfe_pkg.sv rtl/dfe_sync.sv rtl/dfe_rst_sync.sv rtl/dfe_icg.sv rtl/dfe_clk_mux.sv
  rtl/dfe_sram.sv rtl/dfe_ofifo.sv rtl/dfe_pmc_hclk.sv rtl/dfe_pmc_mod.sv rtl/dfe_pmc_bb.sv
  rtl/dfe_pmc.sv rtl/dfe_cmd.sv rtl/dfe_regs.sv rtl/dfe_ahb.sv
  tests/unit/control/models/kit_cells.sv tests/unit/control/models/sram_model.sv"

status=0

run() {
  bench=$1
  seed=$2
  log="$out/$bench.$seed.log"
  vvp -n "$out/$bench.vvp" +seed=$seed > "$log" 2>&1 || true
  if grep -q '^PASS' "$log"; then
    echo "$bench seed $seed: PASS"
  else
    echo "$bench seed $seed: FAIL (see $log)"
    status=1
  fi
}

for bench in tb_wrappers tb_control; do
  iverilog -g2012 -s $bench -o "$out/$bench.vvp" $sources tests/unit/control/$bench.sv 2> "$out/$bench.compile.log"
done

run tb_wrappers 1
for seed in 1 2 3 4 5 6 7 8; do
  run tb_control $seed
done
verilator --binary --timing --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_control -Mdir "$out/verilator" $sources tests/unit/control/tb_control.sv > "$out/verilator.compile.log" 2>&1
for seed in 1 2 3 4; do
  log="$out/tb_control.verilator.$seed.log"
  "$out/verilator/Vtb_control" +seed=$seed > "$log" 2>&1 || true
  if grep -q '^PASS' "$log"; then
    echo "tb_control (verilator) seed $seed: PASS"
  else
    echo "tb_control (verilator) seed $seed: FAIL (see $log)"
    status=1
  fi
done
exit $status
