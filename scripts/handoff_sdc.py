#!/usr/bin/env python3
# usage: handoff_sdc.py MODE ARRIVAL_TSV OUT.sdc [--model OUT_MODEL.sdc] [--source SDC] [--run NAME]

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SOURCES = {"func": "constraints/dfe_func.sdc", "shift": "constraints/dfe_shift.sdc"}

ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$")
TREE_GUARD = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=sorted(SOURCES))
parser.add_argument("arrival")
parser.add_argument("out")
parser.add_argument("--model")
parser.add_argument("--run", default="")
parser.add_argument("--source")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
source = args.source or os.path.join(root, SOURCES[args.mode])
label = os.path.relpath(source, root)
for path in (source, args.arrival):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# arrivals of this mode
arrival = {}
judged = None
with open(args.arrival) as file:
    for line in file:
        if line.startswith(f"# sdc {args.mode} "):
            judged = line.split()[3]
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{args.arrival}: cannot read '{line.rstrip()}'")
        mode, clock, corner, value = fields
        if mode == args.mode:
            arrival.setdefault(clock, {})[corner] = float(value)
for clock, corners in arrival.items():
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        fail(f"{args.arrival} has no {args.mode} arrival of {clock} at {', '.join(missing)}")

# the figures hold only for the SDC that sign-off judged
if judged is None:
    fail(f"{args.arrival} names no {args.mode} SDC")
if hashlib.sha256(open(source, "rb").read()).hexdigest() != judged:
    fail(f"{source} is not the {args.mode} SDC that the arrivals in {args.arrival} were measured with")

lines = open(source).read().splitlines()
body = []
variables = {}
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()

    if stripped == "source /opt/signoff/sdc.tcl":
        index += 1
        if index < len(lines) and not lines[index].strip():
            index += 1
        continue

    # the hand-off views are timed with the tree built
    if TREE_GUARD.match(stripped):
        if index + 2 >= len(lines) or lines[index + 2].strip() != "}":
            fail(f"{label}:{index + 1}: unexpected clock-tree guard")
        body.append(lines[index + 1].strip())
        index += 3
        continue

    match = ARRIVAL.match(stripped)
    if match:
        name, clock = match.groups()
        if clock not in arrival:
            fail(f"no {args.mode} arrival of {clock} in {args.arrival}")
        variables[name] = clock
        body.append(f"set {name} [dict get $::mean_arrival $::dfe_corner {clock}]")
        index += 1
        continue

    match = DELAY.match(stripped)
    if match:
        kind, name, side, budget, ports = match.groups()
        if name not in variables:
            fail(f"{label}:{index + 1}: ${name} is not a clock arrival")
        sign = "+" if kind == "input" else "-"
        body.append(f"set_{kind}_delay -clock {variables[name]} -{side} "
                    f"[expr {{{budget} {sign} ${name}}}] {ports}")
        index += 1
        continue

    if "at_mean_arrival" in line or "mean_clock_arrival" in line or "/opt/" in line or "{*}$" in line:
        fail(f"{label}:{index + 1}: cannot rewrite '{stripped}'")
    body.append(line)
    index += 1

if not variables:
    fail(f"{label} names no clock arrival")

table = []
for corner in CORNERS:
    pairs = " ".join(f"{clock} {arrival[clock][corner]:.4f}" for clock in sorted(arrival))
    table.append(f"  {corner} {{{pairs}}}")
run = f" of {args.run}" if args.run else ""
head = [
    f"# written by scripts/handoff_sdc.py from {SOURCES[args.mode]} and the sign-off figures{run}",
    "# Port delays count from the clock at the block's pin. Each is the budget of the mode plus",
    "# (inputs) or minus (outputs) the mean clock arrival at the block's registers, measured by",
    "# sign-off on the routed layout with extracted parasitics. Set ::dfe_corner before reading",
    "# this file to pick the corner.",
    "if {![info exists ::dfe_corner]} {",
    "  set ::dfe_corner ss_100C_1v60",
    "}",
    "set ::mean_arrival [dict create \\",
    " \\\n".join(table) + "]",
    "",
]
text = "\n".join(head + body) + "\n"
with open(args.out, "w") as file:
    file.write(text)

# the timing model's copy leaves out the drivers, which write_timing_model would count into
# every arc, and the derates, which it would bake into the arcs' delays
# The model then holds nominal delays, and the integration SDC derates them like any cell.
if args.model:
    model = [line for line in body if not line.startswith(("set_driving_cell", "set_timing_derate"))]
    if not any(line.startswith("set_driving_cell") for line in body):
        fail(f"{label} sets no driving cell, so the model copy would keep its arcs' drivers")
    if not any(line.startswith("set_timing_derate") for line in body):
        fail(f"{label} sets no derate, so the model copy cannot leave one out")
    with open(args.model, "w") as file:
        file.write("\n".join(head + model) + "\n")
print(f"handoff_sdc: {args.out}, clocks {', '.join(sorted(arrival))}")
