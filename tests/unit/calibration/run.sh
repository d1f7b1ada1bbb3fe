#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/calibration/unit}
sources="$root/rtl/dfe_lms_csa.sv $root/rtl/dfe_lms_adder.sv $root/rtl/dfe_lms_tree.sv
  $root/rtl/dfe_lms_model.sv $root/rtl/dfe_lms_mult.sv $root/rtl/dfe_lms.sv $root/rtl/dfe_est.sv
  $here/est_sram_model.sv $here/tb_calibration.sv"

mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_calibration -Mdir "$out/obj" $sources > "$out/build.log"
iverilog -g2012 -o "$out/tb_calibration.vvp" $sources 2> "$out/iverilog.log"

# a free-running clock, then the gated clock without a drain count; the Icarus runs are four-state
status=0
for clocking in free gated; do
  python3 "$here/make_vectors.py" "$out/$clocking" "$clocking"
  "$out/obj/Vtb_calibration" "+vectors=$out/$clocking" > "$out/$clocking/verilator.log"
  vvp -n "$out/tb_calibration.vvp" "+vectors=$out/$clocking" > "$out/$clocking/icarus.log"
  for simulator in verilator icarus; do
    echo "$clocking clock, $simulator: $(grep -E 'mismatches' "$out/$clocking/$simulator.log")"
    grep -q "^1 passed, 0 failed" "$out/$clocking/$simulator.log" || status=1
  done
done
# the gate may move events by a few cycles, never change what is stored
cut -c9- "$out/free/writes.hex" > "$out/free/stored.txt"
cut -c9- "$out/gated/writes.hex" > "$out/gated/stored.txt"
if cmp -s "$out/free/stored.txt" "$out/gated/stored.txt"; then
  echo "gated clock stores the same words as the free clock"
else
  echo "gated clock stores other words than the free clock"
  status=1
fi
exit $status
