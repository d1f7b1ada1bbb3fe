#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST.v [--break CHAIN] [--pulse RESET] [--icarus]
set -euo pipefail

fail() {
  echo "scan_flush: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
broken=""
pulsed=""
simulator=verilator
while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [ $# -ge 2 ] || fail "--break needs a chain number"
      [[ $2 =~ ^[0-7]$ ]] || fail "no chain $2"
      broken=$2
      shift 2
      ;;
    --pulse)
      [ $# -ge 2 ] || fail "--pulse needs a reset port"
      [[ $2 =~ ^(por_n|srst_mod_n|srst_bb_n|hresetn)$ ]] || fail "no reset port $2"
      pulsed=$2
      shift 2
      ;;
    --icarus)
      simulator=icarus
      shift
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      [ -z "$netlist" ] || fail "usage: scripts/scan_flush.sh NETLIST.v [--break CHAIN] [--pulse RESET] [--icarus]"
      netlist=$1
      shift
      ;;
  esac
done
[ -n "$netlist" ] || fail "usage: scripts/scan_flush.sh NETLIST.v [--break CHAIN] [--pulse RESET] [--icarus]"
[ -f "$netlist" ] || fail "missing $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

tools="python3 yosys timeout"
if [ $simulator = verilator ]; then
  tools="$tools verilator make c++"
else
  tools="$tools iverilog vvp"
fi
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
for file in "$liberty" "$sram" "$root/scripts/scan_flush.py"; do
  [ -f "$file" ] || fail "missing $file"
done

work=$root/build/scan/flush_$(basename "$netlist" .v)${broken:+_break$broken}${pulsed:+_pulse_$pulsed}
[ $simulator = verilator ] || work=${work}_$simulator
case $netlist in
  "$work"/*) fail "$netlist lies in the work folder $work" ;;
esac
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# cell models
# yosys leaves out the clock gates and the cells without a function, which scan_flush.py writes
timeout 300 yosys -q -l "$work/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not read $liberty, see $work/yosys.log"
timeout 600 python3 "$root/scripts/scan_flush.py" prepare "$netlist" "$work/cells.v" "$work" \
  ${broken:+--break $broken} ${pulsed:+--pulse $pulsed} || fail "the netlist could not be read or traced"
design=$netlist
[ -z "$broken" ] || design=$work/netlist.v
sources=("$work/scan_tb.sv" "$work/cells.v" "$work/extra_cells.v" "$sram" "$design")

# shift
logs=()
if [ $simulator = verilator ]; then
  jobs=${SCAN_FLUSH_JOBS:-2}
  timeout 1800 verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module scan_tb -Mdir "$work/obj" -o scan_sim "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"

  # verilator has two states, so the shift runs from all-zero, all-one and random flop contents
  for reset in 0 1 2; do
    timeout 300 "$work/obj/scan_sim" +verilator+rand+reset+$reset +verilator+seed+7 \
      > "$work/shift_$reset.log" 2>&1 || fail "simulation failed, see $work/shift_$reset.log"
    logs+=("$work/shift_$reset.log")
  done
else
  timeout 600 iverilog -g2012 -s scan_tb -o "$work/scan_sim.vvp" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "iverilog build failed, see $work/build.log"
  timeout 1800 vvp -n "$work/scan_sim.vvp" > "$work/shift_x.log" 2>&1 \
    || fail "simulation failed, see $work/shift_x.log"
  logs+=("$work/shift_x.log")
fi

status=0
python3 "$root/scripts/scan_flush.py" check "$work" "${logs[@]}" || status=$?
echo "scan_flush: $(basename "$netlist")${broken:+ with chain $broken cut}${pulsed:+ with $pulsed pulsed}, $simulator, $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "chain check failed"
echo "scan_flush: pass"
