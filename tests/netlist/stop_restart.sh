#!/usr/bin/env bash
# usage: tests/netlist/stop_restart.sh NETLIST.v [SEED...]
set -euo pipefail

fail() {
  echo "stop_restart: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ $# -ge 1 ] || fail "usage: tests/netlist/stop_restart.sh NETLIST.v [SEED...]"
netlist=$1
shift
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3)
[ -f "$netlist" ] || fail "missing $netlist"

status=0
runs=()
for design in rtl "$netlist"; do
  for test in stop_mod stop_bb; do
    output=$(tests/netlist/run.sh "$design" "$test" "${seeds[@]}") || status=1
    echo "$output"
    while read -r name run_test _ seed result _ _ log; do
      runs+=("$name $run_test $seed $result $log")
    done < <(echo "$output" | grep -E ' seed [0-9]+ ')
  done
done
[ ${#runs[@]} -eq $((4 * ${#seeds[@]})) ] || fail "expected $((4 * ${#seeds[@]})) runs, found ${#runs[@]}"

# table of the record
printf '%s\n' "${runs[@]}" > build/netlist_sim/stop_restart.runs
python3 - "$netlist" build/netlist_sim/stop_restart.runs build/netlist_sim/stop_restart.rst <<'TABLE' || status=1
import re
import sys

netlist, listing, out = sys.argv[1:]
EVENTS = re.compile(r"(\d+) (mod|bb) stop and restart events within (\d+) mod_clk cycles, (\d+) between chirps")
WORDS = re.compile(r"(\d+) of (\d+) expected words taken, (\d+) missing inside allowed windows, (\d+) windows")
LOST = ("which may not be missing", "never taken")
EXTRA = ("matching none of them", "taken although window")
rows = []
bad = 0
for line in open(listing):
    name, test, seed, result, log = line.split()
    text = open(log).read()
    events = EVENTS.search(text)
    words = WORDS.search(text)
    fails = [entry for entry in text.splitlines() if "BENCH FAIL" in entry]
    if not events or not words:
        print(f"stop_restart: {log} has no event or word summary", file=sys.stderr)
        bad += 1
        continue
    count, domain, cycles, between = events.groups()
    taken, expected, missing, windows = words.groups()
    lost = sum(any(key in entry for key in LOST) for entry in fails)
    extra = sum(any(key in entry for key in EXTRA) for entry in fails)
    if int(count) < 200 or int(cycles) > 50000:
        bad += 1
    rows.append([("RTL" if name == "rtl" else "netlist"), domain, seed, count, cycles, between,
                 expected, taken, missing, str(lost), str(extra), str(len(fails)), result])
header = ["design", "domain", "seed", "events", "mod_clk cycles", "between chirps", "expected words",
          "words taken and compared", "flushed inside windows", "lost outside windows",
          "duplicated or unexpected", "BENCH FAIL lines", "verdict"]
lines = [f".. netlist: {netlist}", "", ".. list-table::", "   :header-rows: 1", ""]
for row in [header] + rows:
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {cell}" for cell in row[1:])
open(out, "w").write("\n".join(lines) + "\n")
for row in [header] + rows:
    print("  ".join(row))
sys.exit(1 if bad else 0)
TABLE

echo "stop_restart: table in build/netlist_sim/stop_restart.rst"
[ $status -eq 0 ] && echo "stop_restart: pass" || echo "stop_restart: FAIL"
exit $status
