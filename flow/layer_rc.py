#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import sys

LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
CORNERS = {"slow": "max", "fast": "min"}


def first_rows(path, kind):
    # {metal: first data row of "Metal N KIND 0"}
    rows = {}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        found = re.fullmatch(rf"Metal (\d) {kind} 0", line.strip())
        if not found:
            continue
        for row in lines[index + 1:]:
            numbers = row.split()
            if len(numbers) == 4 and not row.startswith("DIST"):
                rows[int(found.group(1))] = [float(value) for value in numbers]
                break
    return rows


def figures(path):
    # resistance per um, and total capacitance per um at the tightest spacing over substrate
    resistance = {metal: row[3] for metal, row in first_rows(path, "RESOVER").items()}
    capacitance = {metal: 2 * row[1] + row[2] for metal, row in first_rows(path, "OVER").items()}
    if set(resistance) != set(LAYERS) or set(capacitance) != set(LAYERS):
        sys.exit(f"{path}: expected RESOVER and OVER tables for metals 1 to 6")
    return resistance, capacitance


def platform_rc(path):
    rc = {}
    for layer, capacitance, resistance in re.findall(
            r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", path.read_text()):
        rc[layer] = (float(capacitance), float(resistance))
    vias = re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", path.read_text())
    if set(rc) != set(LAYERS.values()) or not vias:
        sys.exit(f"{path}: expected layer and via figures for li1 to met5")
    return rc, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    rules = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.tech/openlane"
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/setRC.tcl"
    nominal_r, nominal_c = figures(rules / "rules.openrcx.sky130A.nom.calibre")
    rc, vias = platform_rc(platform)

    # the platform's correlated figures, scaled by each corner's rules against the nominal ones
    lines = []
    for corner, rule in CORNERS.items():
        corner_r, corner_c = figures(rules / f"rules.openrcx.sky130A.{rule}.calibre")
        for metal, layer in LAYERS.items():
            capacitance = rc[layer][0] * corner_c[metal] / nominal_c[metal]
            resistance = rc[layer][1] * corner_r[metal] / nominal_r[metal]
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -capacitance {capacitance:.6g} -resistance {resistance:.6g}")
        for via, resistance in vias:
            lines.append(f"set_layer_rc -corner {corner} -via {via} -resistance {resistance}")
        lines.append(f"set_wire_rc -corner {corner} -signal -layer met1")
        lines.append(f"set_wire_rc -corner {corner} -clock -layer met3")
        lines.append("")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
