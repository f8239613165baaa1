#!/usr/bin/env python3
"""Outline, starting utilisation, top channels, SLVT share and routing layers of both levels."""

import argparse
import time
from pathlib import Path

from common import (BUILD, LEVELS, fail, flow_results, final_results, latest_stage, main_guard, records, relative,
                    require_file, require_tool, run, run_all, table)

STAGES = ("6_final.odb", "5_route.odb", "5_2_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb",
          "2_floorplan.odb")
ROUTED = ("6_final.odb", "5_route.odb", "5_2_route.odb")
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LANES = 4

# targets of the specification
LANE_ASPECT = 2.0
LANE_ASPECT_TOLERANCE = 0.1
LANE_UTILISATION_PCT = 62.0
LANE_UTILISATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 32.0
TOP_LAYER = {"moorhen_lane": "M6", "moorhen_hdr": "M7"}

KEYS = {"die", "core", "master", "macro", "routed", "wire", "via", "pin", "done"}


def session(level, database, wires, timeout):
    log = BUILD / "targets" / f"{level}_{database.stem}.log"
    environment = {"CHECK_ODB": str(database), "CHECK_WIRES": "1" if wires else "0"}
    script = Path(__file__).with_suffix(".tcl")
    output = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log, timeout, environment)
    found = {"masters": {}, "macros": [], "wires": {}, "vias": {}, "pins": {}, "routed": None}
    done = False
    for words in records(output, KEYS, log):
        key = words[0]
        try:
            if key in ("die", "core"):
                found[key] = tuple(float(value) for value in words[1:5])
            elif key == "master":
                found["masters"][words[1]] = (words[2], int(words[3]), float(words[4]))
            elif key == "macro":
                found["macros"].append((words[1], words[2], words[3], words[4],
                                        tuple(float(value) for value in words[5:9])))
            elif key == "routed":
                found["routed"] = int(words[1])
            elif key == "wire":
                found["wires"][words[1]] = int(words[2])
            elif key == "via":
                found["vias"][words[1]] = int(words[2])
            elif key == "pin":
                found["pins"].setdefault(words[2], []).append(words[1])
            elif key == "done":
                done = True
        except (IndexError, ValueError):
            fail(f"unparsed line in {relative(log)}: {' '.join(words)}")
    if not done:
        fail(f"{relative(log)} ends before its last line")
    if "die" not in found or not found["masters"]:
        fail(f"{relative(log)} has no outline or no cells")
    if wires and found["routed"] is None:
        fail(f"{relative(log)} has no wiring lines")
    return found


def area(found):
    return sum(count * size for kind, count, size in found["masters"].values() if kind not in PHYSICAL)


def box_size(box):
    return box[2] - box[0], box[3] - box[1]


def cell_mix(found):
    """Standard cells and SLVT cells, taps, fill and macros aside."""
    cells = slvt = 0
    for name, (kind, count, _) in found["masters"].items():
        if kind in PHYSICAL or kind == "BLOCK" or not kind.startswith("CORE"):
            continue
        cells += count
        if name.endswith("_ASAP7_75t_SL"):
            slvt += count
    if cells == 0:
        fail("no standard cell found")
    return cells, slvt


def layer_number(name):
    if not name.startswith("M") or not name[1:].isdigit():
        fail(f"unexpected routing layer {name}")
    return int(name[1:])


def channels(found):
    """Gaps between lanes, from the lane row to the SRAMs over each lane, and between the
    SRAMs of one lane. The gaps between the SRAM groups of neighbouring lanes are reported
    as the top's own placement area."""
    lanes = sorted((m for m in found["macros"] if m[1] == "moorhen_lane"), key=lambda m: m[4][0])
    others = [m for m in found["macros"] if m[1] != "moorhen_lane"]
    if len(lanes) != LANES:
        fail(f"{len(lanes)} moorhen_lane instances in the top, {LANES} expected")
    unplaced = [m[0] for m in found["macros"] if m[3] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if unplaced:
        fail(f"macros not placed: {' '.join(unplaced)}")

    gaps = []
    for west, east in zip(lanes, lanes[1:]):
        gaps.append(("lanes", f"{west[0]} to {east[0]}", east[4][0] - west[4][2], True))

    groups = {lane[0]: [] for lane in lanes}
    for macro in others:
        centre = (macro[4][0] + macro[4][2]) / 2
        below = [lane for lane in lanes if lane[4][0] <= centre <= lane[4][2] and lane[4][3] <= macro[4][1]]
        if len(below) != 1:
            fail(f"macro {macro[0]} ({macro[1]}) lies over no lane, so its channel is not defined")
        groups[below[0][0]].append(macro)
    for lane in lanes:
        group = sorted(groups[lane[0]], key=lambda m: m[4][0])
        for macro in group:
            gaps.append(("over lane", f"{lane[0]} to {macro[0]}", macro[4][1] - lane[4][3], True))
        for west, east in zip(group, group[1:]):
            gaps.append(("between banks", f"{west[0]} to {east[0]}", east[4][0] - west[4][2], True))
    for west, east in zip(lanes, lanes[1:]):
        if groups[west[0]] and groups[east[0]]:
            left = max(groups[west[0]], key=lambda m: m[4][2])
            right = min(groups[east[0]], key=lambda m: m[4][0])
            gaps.append(("placement area", f"{left[0]} to {right[0]}", right[4][0] - left[4][2], False))

    overlaps = [g for g in gaps if g[2] < 0]
    if overlaps:
        fail("macros overlap or are out of order: " + "; ".join(f"{g[1]} {g[2]:.3f} um" for g in overlaps))
    return gaps


def check_level(level, args):
    results = flow_results(level, args.work.get(level))
    final = final_results(level, args.work.get(level))
    database = Path(args.odb[level]) if level in args.odb else latest_stage(final, STAGES, "database")
    require_file(database, "database")
    synthesised = require_file(Path(args.synth[level]) if level in args.synth else results / "1_synth.odb",
                               "synthesised database")
    routed = database.name in ROUTED or level in args.routed
    print(f"{level}: {relative(database)} of {time.ctime(database.stat().st_mtime)}"
          f"{'' if routed else ', not routed'}")

    layout, synthesis = run_all(args.jobs, [lambda: session(level, database, routed, args.timeout),
                                            lambda: session(level, synthesised, False, args.timeout)])
    rows = []
    misses = []
    figures = {}

    # outline and starting utilisation
    die_width, die_height = box_size(layout["die"])
    core_width, core_height = box_size(layout["core"])
    start = 100.0 * area(synthesis) / (core_width * core_height)
    placed = 100.0 * area(layout) / (core_width * core_height)
    aspect = die_width / die_height
    figures["aspect"] = aspect
    figures["start_utilisation_pct"] = start
    if level == "moorhen_lane":
        rows.append(["outline", f"{die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}",
                     f"{LANE_ASPECT:.1f} +- {LANE_ASPECT_TOLERANCE:.1f}"])
        if abs(aspect - LANE_ASPECT) > LANE_ASPECT_TOLERANCE:
            misses.append(f"aspect {aspect:.3f}, the specification's {LANE_ASPECT:.1f}")
        rows.append(["starting utilisation", f"{start:.2f}%", f"{LANE_UTILISATION_PCT:.0f}% +- "
                     f"{LANE_UTILISATION_TOLERANCE_PCT:.0f}"])
        if abs(start - LANE_UTILISATION_PCT) > LANE_UTILISATION_TOLERANCE_PCT:
            misses.append(f"starting utilisation {start:.2f}%, the specification's {LANE_UTILISATION_PCT:.0f}%")
    else:
        rows.append(["outline", f"{die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}", "none"])
        rows.append(["starting utilisation", f"{start:.2f}%, macros included", "none"])
    rows.append([f"utilisation of {database.stem}", f"{placed:.2f}%, taps and fill aside", "none"])

    # SLVT share
    cells, slvt = cell_mix(layout)
    share = 100.0 * slvt / cells
    figures["slvt_pct"] = share
    rows.append(["SLVT share", f"{slvt} of {cells} cells, {share:.2f}%", f"at most {SLVT_MAX_PCT:.0f}%"])
    if share > SLVT_MAX_PCT:
        misses.append(f"SLVT share {share:.2f}%, over the specification's {SLVT_MAX_PCT:.0f}%")

    # channels
    if level == "moorhen_hdr":
        gaps = channels(layout)
        judged = [g for g in gaps if g[3]]
        widest = max(judged, key=lambda g: g[2])
        figures["channel_um"] = widest[2]
        for kind, where, width, held in gaps:
            rows.append([f"channel {kind}" if held else kind, f"{where} {width:.3f} um",
                         f"at most {CHANNEL_MAX_UM:.0f} um" if held else "none"])
            if held and width > CHANNEL_MAX_UM + 1e-6:
                misses.append(f"channel {where} {width:.3f} um wide, over the specification's {CHANNEL_MAX_UM:.0f} um")

    # routing layers of signal and clock nets, pins included
    if routed:
        if not layout["routed"] or not layout["wires"]:
            fail(f"{relative(database)} has no signal wiring, so it is not routed")
        used = set(layout["wires"]) | set(layout["vias"]) | set(layout["pins"])
        highest = max(used, key=layer_number)
        figures["top_signal_layer"] = layer_number(highest)
        limit = TOP_LAYER[level]
        points = ", ".join(f"{layer} {layout['wires'][layer]}" for layer in sorted(layout["wires"], key=layer_number))
        rows.append(["signal routing", f"{layout['routed']} nets, wire points by layer: {points}", f"up to {limit}"])
        if layer_number(highest) > layer_number(limit):
            high = sorted((layer for layer in used if layer_number(layer) > layer_number(limit)), key=layer_number)
            pins = [name for layer in high for name in layout["pins"].get(layer, [])]
            misses.append(f"signal wiring on {' '.join(high)}, over the specification's {limit}"
                          + (f" (pins {' '.join(pins[:4])})" if pins else ""))
    else:
        rows.append(["signal routing", f"not measured, {database.name} is not routed", f"up to {TOP_LAYER[level]}"])
        misses.append(f"no routed database in {relative(results)}, so the routing layers are unchecked")

    print(table(["target", "measured", "limit"], rows))
    print()
    for name, value in figures.items():
        print(f"FIGURE {level}_{name} {value:.3f}" if isinstance(value, float) else f"FIGURE {level}_{name} {value}")
    for miss in misses:
        print(f"MISS {level} {miss}")
    return misses, cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS + ("both",), default="both")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--synth", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--work", action="append", default=[], metavar="LEVEL=DIR",
                        help="flow folder of a level (default build/flow/LEVEL)")
    parser.add_argument("--routed", action="append", default=[], choices=LEVELS,
                        help="read the wiring of a database given with --odb under another name")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for option in ("odb", "synth", "work"):
        pairs = {}
        for item in getattr(args, option):
            name, _, value = item.partition("=")
            if name not in LEVELS or not value:
                fail(f"--{option} wants LEVEL=VALUE with LEVEL one of {', '.join(LEVELS)}, not {item}")
            pairs[name] = value
        setattr(args, option, pairs)

    require_tool("openroad")
    levels = LEVELS if args.level == "both" else (args.level,)
    misses = []
    mix = {}
    for level in levels:
        level_misses, cells, slvt = check_level(level, args)
        misses += level_misses
        mix[level] = (cells, slvt)
        print()

    # the block as built, every lane counted
    if len(mix) == 2:
        cells = mix["moorhen_hdr"][0] + LANES * mix["moorhen_lane"][0]
        slvt = mix["moorhen_hdr"][1] + LANES * mix["moorhen_lane"][1]
        share = 100.0 * slvt / cells
        print(f"block: {slvt} SLVT of {cells} cells with four lanes, {share:.2f}%")
        print(f"FIGURE block_slvt_pct {share:.3f}")
        if share > SLVT_MAX_PCT:
            misses.append(f"block SLVT share {share:.2f}%, over the specification's {SLVT_MAX_PCT:.0f}%")
            print(f"MISS block SLVT share {share:.2f}%")

    print("TARGETS " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    main_guard("TARGETS", main)
