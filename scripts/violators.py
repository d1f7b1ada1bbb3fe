#!/usr/bin/env python3
"""Sorts sign-off's slew and capacitance violators by the cell that drives their net."""

import argparse
import collections
import fnmatch
import re
import subprocess
import sys


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return directions


def read_def(path):
    masters = {}
    locations = {}
    nets = {}
    section = None
    net = None
    length = 0
    scale = 1000.0
    previous = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                if "(" in words:
                    at = words.index("(")
                    locations[name] = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
            elif section == "nets":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = {"pins": [], "length": 0.0}
                    previous = None
                if net is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst != "*" and not re.match(r"^-?\d+$", inst):
                        nets[net]["pins"].append((inst.replace("\\", ""), pin))
                if "ROUTED" in words or "NEW" in words:
                    previous = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    nets[net]["length"] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                    previous = point
                if words[-1] == ";":
                    net = None
    return masters, locations, nets


def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * 1000.0
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                if key[1:].isdigit():
                    names[key] = value
    return caps


def read_violators(path, held=(), held_limit=None):
    violators = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)", line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            value = float(match.group(3))
            if held_limit is not None and any(fnmatch.fnmatchcase(pin, pattern) for pattern in held):
                if value <= held_limit:
                    continue
            violators[pin] = max(violators.get(pin, 0.0), value)
    return violators


def stage_names(odb_paths):
    found = {}
    for stage, path in odb_paths:
        text = subprocess.run(["strings", "-n", "4", path], capture_output=True, text=True).stdout
        found[stage] = set(text.split())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slew", required=True)
    parser.add_argument("--capacitance", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--stages", nargs="*", default=[], help="STAGE=ODB, in flow order")
    parser.add_argument("--nets", type=int, default=25)
    parser.add_argument("--macro-pins", nargs="*", default=[], help="pins held to the SDC's limit in place of Liberty's")
    parser.add_argument("--sdc-slew", type=float, default=0.75)
    parser.add_argument("--detail", help="every violating net, tab-separated")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    masters, locations, nets = read_def(arguments.def_path)
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name

    slew = read_violators(arguments.slew, arguments.macro_pins, arguments.sdc_slew)
    capacitance = read_violators(arguments.capacitance)
    if not slew:
        sys.exit("no slew violator read from " + arguments.slew)

    def split(pin):
        inst, _, port = pin.rpartition("/")
        return inst, port

    def driver(net_name):
        for inst, pin in nets[net_name]["pins"]:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master and directions.get((master, pin)) == "OUTPUT":
                return inst, pin, master
        for inst, pin in nets[net_name]["pins"]:
            if inst == "PIN":
                return "PIN", pin, "port"
        return None, None, None

    stages = [item.split("=", 1) for item in arguments.stages]
    present = stage_names(stages)

    def origin(inst):
        for stage, _ in stages:
            if inst in present[stage] or inst.replace("[", "\\[").replace("]", "\\]") in present[stage]:
                return stage
        return "later"

    def classify(net_name, drv, drv_master, sink_pins):
        diodes = sum(1 for inst, _ in nets[net_name]["pins"] if masters.get(inst, "").endswith("diode_2"))
        if drv_master and "dlygate" in drv_master:
            return "hold buffer"
        if drv and drv.startswith("hold"):
            return "hold buffer"
        if drv_master and drv_master.startswith("sky130_sram") or any(masters.get(i, "").startswith("sky130_sram") for i, _ in sink_pins):
            return "SRAM pin"
        if drv_master and "clk" in drv_master and "dlygate" not in drv_master:
            return "clock"
        if diodes:
            return "antenna diodes"
        return "other"

    records = collections.OrderedDict()
    for kind, violators in (("slew", slew), ("capacitance", capacitance)):
        for pin, value in violators.items():
            inst, port = split(pin)
            name = pin_net.get((inst, port))
            if name is None:
                print("unmatched pin", pin, file=sys.stderr)
                continue
            record = records.setdefault(name, {"slew": [], "capacitance": []})
            record[kind].append((pin, value))

    wanted = set(records)
    caps = read_spef_caps(arguments.spef, wanted)

    table = collections.OrderedDict()
    detail = []
    for name, record in records.items():
        drv, drv_pin, drv_master = driver(name)
        pins = nets[name]["pins"]
        sinks = [(i, p) for i, p in pins if (i, p) != (drv, drv_pin)]
        diodes = sum(1 for i, _ in sinks if masters.get(i, "").endswith("diode_2"))
        fanout = len(sinks) - diodes
        net_class = classify(name, drv, drv_master, sinks)
        stage = origin(drv) if drv and drv != "PIN" else "port"
        entry = table.setdefault(net_class, {"slew_pins": 0, "slew_nets": 0, "cap_pins": 0, "worst_slew": 0.0,
                                             "worst_cap": 0.0, "worst_pin": "", "masters": collections.Counter(),
                                             "stages": collections.Counter(), "lengths": [], "diodes": 0})
        if record["slew"]:
            entry["slew_nets"] += 1
            entry["slew_pins"] += len(record["slew"])
            worst = max(record["slew"], key=lambda item: item[1])
            if worst[1] > entry["worst_slew"]:
                entry["worst_slew"] = worst[1]
                entry["worst_pin"] = worst[0]
        if record["capacitance"]:
            entry["cap_pins"] += len(record["capacitance"])
            entry["worst_cap"] = max(entry["worst_cap"], max(v for _, v in record["capacitance"]))
        entry["masters"][drv_master.replace("sky130_fd_sc_hd__", "") if drv_master else "?"] += 1
        entry["stages"][stage] += 1
        entry["lengths"].append(nets[name]["length"])
        entry["diodes"] += diodes
        detail.append((max([v for _, v in record["slew"]] + [0.0]), name, net_class, drv, drv_master, stage, fanout,
                       diodes, nets[name]["length"], caps.get(name, float("nan")), len(record["slew"]),
                       len(record["capacitance"])))

    print("| class | nets | slew pins | worst slew ns | cap pins | worst cap fF | median wire um | diodes | drivers | driver inserted at |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    total_pins = 0
    for net_class, entry in table.items():
        lengths = sorted(entry["lengths"])
        median = lengths[len(lengths) // 2] if lengths else 0.0
        total_pins += entry["slew_pins"]
        print("| {} | {} | {} | {:.2f} | {} | {:.0f} | {:.0f} | {} | {} | {} |".format(
            net_class, len(entry["lengths"]), entry["slew_pins"], entry["worst_slew"], entry["cap_pins"],
            entry["worst_cap"], median, entry["diodes"],
            ", ".join("{} {}".format(m, c) for m, c in entry["masters"].most_common(4)),
            ", ".join("{} {}".format(s, c) for s, c in entry["stages"].most_common())))
    print("slew pins in all: {}".format(total_pins))
    print()
    print("worst nets: slew ns, net, class, driver, master, driver inserted at, fanout, diodes, wire um, cap fF, slew pins, cap pins")
    for row in sorted(detail, reverse=True)[:arguments.nets]:
        print("{:.2f} {} {} {} {} {} {} {} {:.0f} {:.1f} {} {}".format(*row))
    if arguments.detail:
        with open(arguments.detail, "w") as table_file:
            table_file.write("slew_ns\tnet\tclass\tdriver\tmaster\tinserted\tfanout\tdiodes\twire_um\tcap_ff\tslew_pins\tcap_pins\n")
            for row in sorted(detail, reverse=True):
                table_file.write("\t".join(str(item) for item in row) + "\n")


if __name__ == "__main__":
    main()
