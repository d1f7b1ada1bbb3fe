import argparse
import faulthandler
import os
import sys
import tomllib

import odb

NETS = ("VPWR", "VGND")
LAYER = "met5"
TIMEOUT_S = 600

problems = []


def stop(message):
    print(f"FEED POINTS FAIL: {message}")
    sys.exit(1)


def problem(message):
    problems.append(message)
    print(f"FAIL {message}")


def read_sources(path):
    if not os.path.isfile(path):
        stop(f"no configuration {path}")
    with open(path, "rb") as file:
        try:
            config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            stop(f"{path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        stop(f"{path} has no [power] sources")
    found = []
    for net, points in sources.items():
        if not isinstance(points, list):
            stop(f"{path}: power.sources.{net} is not a list")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                stop(f"{path}: power.sources.{net} entry {point!r} is not [layer, x, y]")
            found.append({"net": net, "layer": point[0], "x": float(point[1]), "y": float(point[2]), "end": None})
    return found


def read_straps(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # pieces of one strap are merged where they touch
    straps = []
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            stop(f"{path} has no net {name}")
        rows = {}
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                    continue
                if wire.getDX() <= wire.getDY():
                    problem(f"{name} {LAYER} shape at x {wire.xMin() / dbu:.3f} um is not a horizontal strap")
                    continue
                rows.setdefault((wire.yMin(), wire.yMax()), []).append((wire.xMin(), wire.xMax()))
        for (bottom, top), spans in sorted(rows.items()):
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                straps.append({
                    "net": name,
                    "y": (bottom + top) / 2 / dbu,
                    "half": (top - bottom) / 2 / dbu,
                    "west": low / dbu,
                    "east": high / dbu,
                    "west_edge": low == die.xMin(),
                    "east_edge": high == die.xMax(),
                })
    if not straps:
        stop(f"{path} has no {LAYER} straps on {' or '.join(NETS)}")
    return straps


def end_point(strap, side):
    # a feed point stands half a strap width inside the end, at the middle of the end square
    if side == "west":
        return strap["west"] + strap["half"], strap["y"]
    return strap["east"] - strap["half"], strap["y"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/results/sky130hd/dfe/base/6_final.odb")
    parser.add_argument("--config", default="signoff/dfe.toml")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    # a hung read fails the run instead of holding it
    faulthandler.dump_traceback_later(TIMEOUT_S, exit=True)

    sources = read_sources(args.config)
    straps = read_straps(args.db)

    # each source must lie on the end square of a strap of its own net
    for source in sources:
        where = f"{source['net']} source ({source['x']:.3f}, {source['y']:.3f}) on {source['layer']}"
        if source["net"] not in NETS:
            problem(f"{where}: no such supply net")
            continue
        if source["layer"] != LAYER:
            problem(f"{where}: not on {LAYER}")
            continue
        for strap in straps:
            for side in ("west", "east"):
                x, y = end_point(strap, side)
                if abs(source["x"] - x) <= strap["half"] and abs(source["y"] - y) <= strap["half"]:
                    source["end"] = (strap, side)
        if source["end"] is None:
            problem(f"{where}: at no strap end")
            continue
        strap, side = source["end"]
        if strap["net"] != source["net"]:
            problem(f"{where}: at the {side} end of the {strap['net']} strap at y {strap['y']:.3f} um")
        elif not strap[f"{side}_edge"]:
            problem(f"{where}: at the {side} end of a strap that stops short of the {side} edge")
        else:
            strap.setdefault(side + "_sources", []).append(source)

    print()
    print(f"{'net':<5} {'strap y um':>10} {'west end um':>12} {'east end um':>12}  {'west source':<22} east source")
    interior = 0
    for strap in sorted(straps, key=lambda strap: (strap["net"], -strap["y"])):
        cells = []
        for side in ("west", "east"):
            found = strap.get(side + "_sources", [])
            if not strap[f"{side}_edge"]:
                cells.append("interior, none needed")
            elif not found:
                cells.append("MISSING")
                problem(f"{strap['net']} strap at y {strap['y']:.3f} um has no source at its {side} end")
            elif len(found) > 1:
                cells.append(f"{len(found)} sources")
                problem(f"{strap['net']} strap at y {strap['y']:.3f} um has {len(found)} sources at its {side} end")
            else:
                cells.append(f"({found[0]['x']:.3f}, {found[0]['y']:.3f})")
        if not strap["west_edge"] and not strap["east_edge"]:
            interior += 1
        print(f"{strap['net']:<5} {strap['y']:>10.3f} {strap['west']:>12.3f} {strap['east']:>12.3f}  {cells[0]:<22} {cells[1]}")

    edge_ends = sum(strap["west_edge"] + strap["east_edge"] for strap in straps)
    print()
    print(f"{len(straps)} straps on {LAYER}, {edge_ends} ends at the west and east edges, {len(sources)} sources in {args.config}")
    if interior:
        print(f"{interior} straps reach neither edge, so they take no source")
    print("a source matches an end when it lies inside the strap's end square, within half a strap width of the end point")
    print()
    if problems:
        print(f"FEED POINTS FAIL: {len(problems)} mismatch{'es' if len(problems) > 1 else ''}")
        sys.exit(1)
    print("FEED POINTS PASS")


if __name__ == "__main__":
    main()
