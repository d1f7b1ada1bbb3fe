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
for bench in tb_control; do
  iverilog -g2012 -s $bench -o "$out/$bench.vvp" $sources tests/unit/control/$bench.sv
  for seed in 1 2 3; do
    log="$out/$bench.$seed.log"
    vvp -n "$out/$bench.vvp" +seed=$seed > "$log" 2>&1 || true
    if grep -q '^PASS' "$log"; then
      echo "$bench seed $seed: PASS"
    else
      echo "$bench seed $seed: FAIL (see $log)"
      status=1
    fi
  done
done
exit $status
