#!/usr/bin/env bash
# usage: tb/run.sh [test ...], from the project root; no argument runs every test
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

# kit cells named by the wrappers, as plain behavioural models for this build only
cat > "$build/cells.sv" <<'CELLS'
module sky130_fd_sc_hd__clkinv_16 (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__mux2_8 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  int log_index = -1;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;

  // gated edges of each instance, read by the testbench
  initial begin
    log_index = gate_clock_log::enrol($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    gate_clock_log::count_edge(log_index);
  end
endmodule
CELLS

if [ -n "${DFE_STUB:-}" ]; then
  rtl=("$DFE_STUB")
else
  rtl=(rtl/dfe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dfe_pkg.sv$'))
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dfe_tb --timescale 1ns/1ps -Mdir "$build/obj" -o dfe_tb \
  "$build/cells.sv" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv "${rtl[@]}" tb/dfe_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload stop_mod stop_bb resets reset_min fir profiles ahb races calib cal_events scan)
fi

status=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/dfe_tb" +test="$test" +period_ns=12.1212 +clock_gate_log > "$build/$test.log" 2>&1 || true
  end=$(date +%s.%N)
  # verilator's own closing lines and the figures are not the verdict
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$build/$test.log" | grep -v '^ *$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "Assertion failed" "$build/$test.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-12s %-5s %6.1f s  %s\n' "$test" "$result" "$(echo "$end - $start" | bc)" "$build/$test.log"
done
exit $status
