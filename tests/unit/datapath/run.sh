#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/datapath/unit
here=$root/tests/unit/datapath
rtl="$root/rtl/dfe_pkg.sv $root/rtl/dfe_input.sv $root/rtl/dfe_gate_ctl.sv $root/rtl/dfe_cic.sv \
  $root/rtl/dfe_irc.sv $root/rtl/dfe_fir_mac.sv $root/rtl/dfe_fir_sched.sv $root/rtl/dfe_fir_rail.sv \
  $root/rtl/dfe_fir.sv"

python3 "$here/port_budget.py" --macs 4
python3 "$here/port_budget.py" --macs 3

for macs in 3 4; do
  python3 "$here/gen_vectors.py" --macs $macs --seed $macs --out "$out/vectors_$macs"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GMACS=$macs \
    --top-module tb_datapath --Mdir "$out/obj_$macs" -o tb \
    $rtl "$here/sram_model.sv" "$here/tb_datapath.sv" > "$out/build_$macs.log" 2>&1 \
    || { cat "$out/build_$macs.log"; exit 1; }
  "$out/obj_$macs/tb" +dir="$out/vectors_$macs"

  # forty more chirps with random D, T and lengths
  python3 "$here/gen_vectors.py" --macs $macs --seed $((20 + macs)) --random-chirps 40 \
    --out "$out/random_$macs"
  "$out/obj_$macs/tb" +dir="$out/random_$macs"

  # four-state run of the fixed case
  iverilog -g2012 -P tb_datapath.MACS=$macs -s tb_datapath -o "$out/icarus_$macs" $rtl \
    "$here/sram_model.sv" "$here/tb_datapath.sv"
  vvp -n "$out/icarus_$macs" +dir="$out/vectors_$macs"
done
