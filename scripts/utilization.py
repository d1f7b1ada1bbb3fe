import argparse
import faulthandler
import math
import os
import re
import sys

import odb
import openroad

TARGET_PCT = 46.0
RATIO_MOST = 1.5
TIMEOUT_S = 900


def stop(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def read(design, path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    # one database at a time, so the chip of the previous one goes first
    chip = openroad.get_db().getChip()
    if chip is not None:
        odb.dbChip.destroy(chip)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        stop(f"{path} holds no block")
    return block


def measure(design, block, path):
    text = design.evalTclString("with_output_to_variable text { report_design_area }; set text").strip()
    match = re.fullmatch(r"Design area (\d+(?:\.\d+)?) um\^2 (\d+)% utilization\.", text)
    if not match:
        stop(f"report_design_area on {path} gave {text!r}")
    reported_area, reported_pct = float(match.group(1)), int(match.group(2))

    dbu = block.getDbUnitsPerMicron()
    figures = {"standard": 0.0, "taps": 0.0, "fillers": 0.0, "macros": 0.0, "cells": 0, "placed": 0, "macro_count": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            figures["macros"] += area
            figures["macro_count"] += 1
        elif master.isFiller():
            figures["fillers"] += area
        else:
            figures["standard"] += area
            if master.getType() == "CORE_WELLTAP":
                figures["taps"] += area
            else:
                figures["cells"] += 1
                figures["placed"] += inst.isPlaced()

    core = block.getCoreArea()
    die = block.getDieArea()
    figures["core_width"] = core.dx() / dbu
    figures["core_height"] = core.dy() / dbu
    figures["die_width"] = die.dx() / dbu
    figures["die_height"] = die.dy() / dbu
    figures["margins"] = ((core.xMin() - die.xMin() + die.xMax() - core.xMax()) / dbu,
                          (core.yMin() - die.yMin() + die.yMax() - core.yMax()) / dbu)
    core_area = figures["core_width"] * figures["core_height"]
    if core_area <= 0:
        stop(f"{path} has no core area")
    figures["core_area"] = core_area

    # report_design_area may count fillers in a finished layout, so either sum is accepted
    used = figures["standard"] + figures["macros"]
    if abs(used - reported_area) <= 1.0:
        figures["fillers_counted"] = False
    elif abs(used + figures["fillers"] - reported_area) <= 1.0:
        figures["fillers_counted"] = True
    else:
        stop(f"report_design_area gives {reported_area:.0f} um2 for {path}, the cells sum to {used:.0f} um2")
    figures["reported"] = text
    figures["used"] = used
    figures["percent"] = 100.0 * used / core_area
    reported_used = reported_area / core_area * 100.0
    if round(reported_used) != reported_pct:
        stop(f"report_design_area gives {reported_pct}% for {path}, its area over the core is {reported_used:.2f}%")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="database at the floorplan, before placement")
    parser.add_argument("later", nargs="*", help="later databases of the same run")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    # a hung read fails the run instead of holding it
    faulthandler.dump_traceback_later(TIMEOUT_S, exit=True)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    block = read(design, args.floorplan)
    plan = measure(design, block, args.floorplan)
    if plan["cells"] == 0:
        stop(f"{args.floorplan} holds no standard cells")
    if plan["placed"] > plan["cells"] / 2:
        stop(f"{args.floorplan} is not a floorplan: {plan['placed']} of {plan['cells']} cells are placed")

    print(f"floorplan database {args.floorplan}")
    print(f"OpenROAD: {plan['reported']}")
    print()
    print(f"{'item':<28} figure")
    print(f"{'standard cells':<28} {plan['standard']:.0f} um2 ({plan['cells']} cells and the taps, taps {plan['taps']:.0f} um2)")
    print(f"{'macros':<28} {plan['macros']:.0f} um2 ({plan['macro_count']} macros)")
    print(f"{'core':<28} {plan['core_width']:.3f} x {plan['core_height']:.3f} um, {plan['core_area']:.0f} um2")
    print(f"{'outline (die)':<28} {plan['die_width']:.3f} x {plan['die_height']:.3f} um")

    width, height = plan["die_width"], plan["die_height"]
    ratio = width / height
    landscape = width >= height
    ratio_ok = landscape and ratio <= RATIO_MOST
    shape = "landscape" if landscape else "portrait"
    deviation = plan["percent"] - TARGET_PCT

    # the outline that the target would give, keeping the core's proportions and the margins
    target_core = plan["used"] / (TARGET_PCT / 100.0)
    core_ratio = plan["core_width"] / plan["core_height"]
    target_width = math.sqrt(target_core * core_ratio)
    target_height = math.sqrt(target_core / core_ratio)
    margin_x, margin_y = plan["margins"]
    target_die = (target_width + margin_x, target_height + margin_y)

    print()
    print(f"{'check':<28} {'figure':<18} {'bound':<34} result")
    print(f"{'outline aspect ratio':<28} {f"{ratio:.3f}:1 {shape}":<18} {'limit: landscape, at most 1.5:1':<34} {'PASS' if ratio_ok else 'FAIL'}")
    print(f"{'utilization':<28} {f"{plan['percent']:.2f}%":<18} {'target: 46% (not judged)':<34} {deviation:+.2f} points")
    print(f"{'outline at 46%':<28} {target_die[0]:.1f} x {target_die[1]:.1f} um, core {target_width:.1f} x {target_height:.1f} um, {target_die[0] / target_die[1]:.3f}:1")

    if args.later:
        print()
        print(f"{'database':<48} {'std cells um2':>14} {'growth':>8} {'macros um2':>12} {'utilization':>12}  OpenROAD")
        print(f"{args.floorplan:<48} {plan['standard']:>14.0f} {'':>8} {plan['macros']:>12.0f} {plan['percent']:>11.2f}%  {plan['reported']}")
        for path in args.later:
            block = read(design, path)
            later = measure(design, block, path)
            growth = 100.0 * (later["standard"] / plan["standard"] - 1.0)
            note = f"  {later['reported']}" + (f" (counts {later['fillers']:.0f} um2 of fillers)" if later["fillers_counted"] else "")
            print(f"{path:<48} {later['standard']:>14.0f} {growth:>+7.1f}% {later['macros']:>12.0f} {later['percent']:>11.2f}%{note}")
        print("standard cells include the taps and leave out fillers")

    print()
    if not ratio_ok:
        print(f"UTILIZATION FAIL: outline {width:.3f} x {height:.3f} um is {shape} at {ratio:.3f}:1")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
