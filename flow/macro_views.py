#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
LIMITED_BUSES = ("addr0", "addr1", "wmask0")
PIN_SLEW_NS = 0.12
GATE_AREA_UM2 = 0.06


def liberty(text):
    # the macro's 0.04 ns limit on the address and mask buses stops repair at the slow corner
    out = []
    bus = None
    changed = 0
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if found:
            bus = found.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            line = re.sub(r":\s*[\d.]+", f": {PIN_SLEW_NS}", line)
            changed += 1
        out.append(line)
    if changed != len(LIMITED_BUSES):
        sys.exit(f"expected one max_transition on each of {LIMITED_BUSES}, found {changed}")
    return "".join(out)


def lef(text):
    # the LEF states no antenna gate area, so nets into the macro are never repaired
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA_UM2} ;\n")
            added += 1
    if added == 0:
        sys.exit("no input pin found in the SRAM LEF")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)

    # one copy for each corner, since OpenSTA reads a library name only once
    lib_text = liberty((kit / "lib" / f"{MACRO}_TT_1p8V_25C.lib").read_text())
    for corner in ("slow", "fast"):
        text = re.sub(r"library\s*\(\s*(\w+)\s*\)", rf"library (\1_{corner})", lib_text, count=1)
        (args.out / f"{MACRO}_TT_1p8V_25C_{corner}.lib").write_text(text)

    lef_text = (kit / "lef" / f"{MACRO}.lef").read_text()
    (args.out / f"{MACRO}.lef").write_text(lef(lef_text))


if __name__ == "__main__":
    main()
