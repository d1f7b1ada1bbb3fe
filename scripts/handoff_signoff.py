#!/usr/bin/env python3
# usage: handoff_signoff.py SIGNOFF_OUT ODB OUT_DIR [SDC_DIR]

import hashlib
import json
import os
import shutil
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = {"func": ("mod_clk", "bb_clk", "hclk"), "shift": ("scan_clk",)}
SDC = {"func": "constraints/dfe_func.sdc", "shift": "constraints/dfe_shift.sdc"}


def fail(message):
    print(f"handoff_signoff: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


if len(sys.argv) not in (4, 5):
    fail("usage: handoff_signoff.py SIGNOFF_OUT ODB OUT_DIR [SDC_DIR]")
signoff_out, odb, out = sys.argv[1:4]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sdc_dir = sys.argv[4] if len(sys.argv) == 5 else os.path.join(root, "constraints")
report_path = os.path.join(signoff_out, "report.json")
for path in (report_path, odb):
    if not os.path.isfile(path):
        fail(f"missing {path}")
with open(report_path) as file:
    try:
        report = json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
if report.get("top") != "dfe":
    fail(f"{report_path} is a run of {report.get('top')}, not dfe")

# provenance
inputs = report.get("inputs", {})
odb_relative = os.path.relpath(os.path.abspath(odb), root)
if odb_relative not in inputs:
    fail(f"{report_path} did not judge {odb_relative}; its database is "
         + ", ".join(name for name in inputs if name.endswith(".odb")))
if inputs[odb_relative] != digest(odb):
    fail(f"{odb_relative} has changed since the sign-off run in {signoff_out}")
sdc_digests = {}
for mode, sdc in SDC.items():
    path = os.path.join(sdc_dir, os.path.basename(sdc))
    if not os.path.isfile(path):
        fail(f"missing {path}")
    sdc_digests[mode] = digest(path)
    if inputs.get(sdc) != sdc_digests[mode]:
        fail(f"{path} is not the {sdc} that the sign-off run in {signoff_out} judged, so its port figures do not apply")

# parasitics
os.makedirs(os.path.join(out, "spef"), exist_ok=True)
for corner in CORNERS:
    source = os.path.join(signoff_out, "parasitics", f"{corner}.spef")
    if not os.path.isfile(source):
        fail(f"missing {source}")
    with open(source) as file:
        head = [file.readline() for _ in range(3)]
    if '*DESIGN "dfe"' not in "".join(head):
        fail(f"{source} is not a SPEF of dfe")
    shutil.copyfile(source, os.path.join(out, "spef", f"dfe_{corner}.spef"))

# mean clock arrivals at the registers
figures = report.get("figures", {})
rows = []
for mode, clocks in CLOCKS.items():
    for clock in clocks:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{report_path} has no figure {key}")
            rows.append(f"{mode}\t{clock}\t{corner}\t{figures[key]:.4f}\n")
with open(os.path.join(out, "arrival.tsv"), "w") as file:
    file.write(f"# mean clock arrival in ns, sign-off run {signoff_out} on {odb_relative}\n")
    for mode, value in sdc_digests.items():
        file.write(f"# sdc {mode} {value}\n")
    file.writelines(rows)
print(f"handoff_signoff: 3 SPEF files and {len(rows)} arrivals from {signoff_out}")
