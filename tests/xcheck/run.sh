#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [file.sv ...]
# a file given here stands in for the rtl/ file of the same name
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/xcheck
mkdir -p "$build"

fail() {
  echo "xcheck: $*" >&2
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/xcheck/tb_xcheck.sv design.json; do
  [ -f "$file" ] || fail "missing $file"
done

# rtl list in design order, each glob expanded in place
mapfile -t rtl < <(python3 - <<'LIST'
import glob
import json
for pattern in json.load(open("design.json"))["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        print("MISSING " + pattern)
    for name in found:
        print(name)
LIST
)
[ ${#rtl[@]} -gt 0 ] || fail "no rtl files from design.json"
for file in "${rtl[@]}"; do
  case $file in
    MISSING*) fail "no file matches ${file#MISSING }" ;;
  esac
done

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "missing $replacement"
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$replacement")" ]; then
      rtl[$i]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no rtl file"
  echo "xcheck: using $replacement"
done

# kit cells from the PDK's functional views, read in place
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s tb_xcheck -o "$build/tb_xcheck.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv "${rtl[@]}" tests/xcheck/tb_xcheck.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; fail "build failed"; }

status=0
vvp -n "$build/tb_xcheck.vvp" > "$build/sim.log" 2>&1 || status=$?
grep -e '^FAIL ' -e '^por_n low' -e '^words seen' -e ' passed, ' "$build/sim.log" || true

[ $status -eq 0 ] || fail "vvp exited with $status, see $build/sim.log"
summary=$(grep -v '^ *$' "$build/sim.log" | tail -n 1)
[[ $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] || fail "the simulation did not reach its end, see $build/sim.log"
if grep -q -i -e 'error' -e 'assert' -e 'fatal' "$build/sim.log"; then
  fail "error or assertion message in $build/sim.log"
fi
[[ $summary =~ \ 0\ failed$ ]] || fail "$summary"
echo "xcheck: pass"
