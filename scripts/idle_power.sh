#!/usr/bin/env bash
# usage: scripts/idle_power.sh ODB [SPEF]
set -euo pipefail

fail() {
  echo "IDLE_POWER FAIL: $*" >&2
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/idle_power.sh ODB [SPEF]"
[ -f "$1" ] || fail "$1 is missing"
odb=$(realpath "$1")
spef=""
if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "$2 is missing"
  spef=$(realpath "$2")
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/power
mkdir -p "$build"

for tool in verilator openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib \
    "$FLOW_HOME/platforms/sky130hd/setRC.tcl" constraints/dfe_func.sdc tests/cases/workload/stim.hex; do
  [ -f "$file" ] || fail "$file is missing"
done

# testbench build with an activity dump
# the kit cell models are taken from tb/run.sh, so both builds simulate the same cells
sed -n "/<<'CELLS'\$/,/^CELLS\$/p" tb/run.sh | sed '1d;$d' > "$build/cells.sv"
[ -s "$build/cells.sv" ] || fail "no kit cell models found in tb/run.sh"
rtl=(rtl/dfe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dfe_pkg.sv$'))
verilator --binary --timing --trace -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_tb --timescale 1ns/1ps -Mdir "$build/obj" -o power_tb \
  "$build/cells.sv" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv "${rtl[@]}" tb/dfe_tb.sv tests/power/power_tb.sv \
  > "$build/build.log" 2>&1 || fail "the Verilator build failed, see $build/build.log"

# workload run
rm -f "$build/workload.vcd" "$build/full.saif" "$build/idle.saif"
"$build/obj/power_tb" +test=workload +period_ns=12.1212 +vcd="$build/workload.vcd" > "$build/workload.log" 2>&1 \
  || fail "the workload run stopped, see $build/workload.log"
last=$(grep -v -e '^- ' -e '^FIGURE ' "$build/workload.log" | grep -v '^ *$' | tail -n 1 || true)
if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$build/workload.log"; then
  fail "the workload run failed, see $build/workload.log"
fi

# activity of each window
python3 scripts/idle_power.py "$build/workload.log" "$build/workload.vcd" "$build" \
  || fail "no activity for the windows"

# power at the typical corner
status=0
ODB="$odb" SPEF="$spef" LOG="$build/workload.log" FULL_SAIF="$build/full.saif" IDLE_SAIF="$build/idle.saif" \
  openroad -exit -no_init -threads 3 scripts/idle_power.tcl > "$build/power.log" 2>&1 || status=$?
grep -e '^CLOCK ' -e '^GATE ' -e '^ANNOTATION ' -e '^UNMATCHED ' -e '^POWER .* W' -e '^IDLE_POWER ' "$build/power.log" || true
result=$(grep '^IDLE_POWER ' "$build/power.log" | tail -n 1 || true)
echo "IDLE_POWER run time $SECONDS s, log $build/power.log"
if [ $status -ne 0 ] || [[ "$result" != *" PASS" ]]; then
  [ -n "$result" ] || { tail -20 "$build/power.log"; fail "openroad stopped without a result (exit $status)"; }
  exit 1
fi
