#!/usr/bin/env bash
# usage: tests/netlist/run.sh NETLIST.v|rtl TEST SEED...
set -euo pipefail

fail() {
  echo "netlist_sim: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ $# -ge 3 ] || fail "usage: tests/netlist/run.sh NETLIST.v|rtl TEST SEED..."
design=$1
test=$2
shift 2
seeds=("$@")
for seed in "${seeds[@]}"; do
  [[ $seed =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"
done
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
for file in tb/dfe_tb.sv "$sram"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ "$design" = rtl ]; then
  name=rtl
else
  [ -f "$design" ] || fail "missing $design"
  name=$(basename "$(cd "$(dirname "$design")" && pwd)")_$(basename "$design" .v)
fi
work=build/netlist_sim/$name
mkdir -p "$work"

# cell models
# The RTL names three kit cells in its wrappers. A netlist needs every cell it uses: yosys
# writes those with a Liberty function, and the clock gates, which have none, get a latch.
if [ "$design" = rtl ]; then
  cat > "$work/cells.sv" <<'CELLS'
module sky130_fd_sc_hd__clkinv_16 (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__mux2_8 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
CELLS
  sources=("$work/cells.sv" "$sram" rtl/dfe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dfe_pkg.sv$') tb/dfe_tb.sv)
else
  liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  [ -f "$liberty" ] || fail "missing $liberty"
  timeout 300 yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > /dev/null || fail "yosys could not read $liberty, see $work/yosys.log"
  python3 - "$design" "$work/cells.v" "$work/gates.v" <<'MODELS' || fail "no model for some cells of $design"
import re
import sys

netlist, cells, out = sys.argv[1:]
modeled = set(re.findall(r"^module\s+(\w+)", open(cells).read(), re.M))
used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(netlist).read(), re.M))
models = []
for cell in sorted(used - modeled):
    if re.fullmatch(r"sky130_fd_sc_hd__sdlclkp_\d+", cell):
        models.append(f"""module {cell} (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""")
    else:
        print(f"netlist_sim: no model of {cell}", file=sys.stderr)
        sys.exit(1)
open(out, "w").write("\n".join(models))
print(f"netlist_sim: {len(used)} cell types, {len(models)} clock-gate models added")
MODELS
  sources=("$work/cells.v" "$work/gates.v" "$sram" "$design" tb/dfe_tb.sv)
fi

# build
# The RTL is simulated as the testbench's own build does it, from zeroed flops. A netlist
# starts from random flop values drawn from the run's seed.
initial=()
random=()
if [ "$design" != rtl ]; then
  initial=(--x-initial unique)
  random=(+verilator+rand+reset+2)
fi
start=$SECONDS
timeout 3600 verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  "${initial[@]}" --top-module dfe_tb --timescale 1ns/1ps -Mdir "$work/obj" -o dfe_tb "${sources[@]}" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator build failed, see $work/build.log"; }
echo "netlist_sim: $name built in $((SECONDS - start)) s"

# runs
status=0
for seed in "${seeds[@]}"; do
  log=$work/$test.seed$seed.log
  start=$SECONDS
  timeout 3600 "$work/obj/dfe_tb" +test="$test" +period_ns=12.1212 +seed="$seed" \
    +verilator+seed+"$seed" "${random[@]}" > "$log" 2>&1 || true
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "Assertion failed" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-8s %-10s seed %-4s %-5s %5d s  %s\n' "$name" "$test" "$seed" "$result" $((SECONDS - start)) "$log"
done
exit $status
