#!/usr/bin/env python3
"""Flat setup and hold of moorhen_hdr with its four lanes as netlists, every mode and corner."""

import argparse
import time
from pathlib import Path

from common import (ANNOTATION_KEYS, BUILD, ROOT, annotation, annotation_problems, fail, final_results,
                    kit_liberty, main_guard, records, relative, require_file, require_tool, run, run_all,
                    spef_name_clashes, sram_liberty, table)

MODES = ("FULL", "REDUCED", "SHIFT")
LANES = 4
# names that sign-off gives its parasitics of each corner in ASAP7
SIGNOFF_CORNERS = {"slow": ("SS", "WC"), "fast": ("FF", "BC")}
BOUNDARIES = ("lane_to_top", "top_to_lane", "readout")
KEYS = {"clash", "lane", "slack", "boundary", "done"} | ANNOTATION_KEYS
# The top's SDC removes the unused arcs of the lane's Liberty cell, which the flat netlist
# replaces, so that command finds no cell here.
NOTICES = [
    r"Warning 1212: .*/asap7sc7p5t_\w+_nldm_\d+\.lib(\.gz)? line \d+, timing group from output port\.",
    r"Warning 354: (FULL|REDUCED)\.sdc line \d+, cell 'moorhen_lane' not found\.",
]


def level_inputs(level, signoff_out, work, netlist=None, spef=None):
    """Netlist and parasitics of a level: sign-off's own, else the flow's final ones."""
    if netlist or spef:
        if not (netlist and spef):
            found = level_inputs(level, signoff_out, work)
            netlist = netlist or found[0]
            spef = spef or found[1]["slow"]
        parasitics = require_file(spef, f"{level} parasitics")
        return require_file(netlist, f"{level} netlist"), {"slow": parasitics, "fast": parasitics}, "given"
    signoff_out = Path(signoff_out) if signoff_out else ROOT / "build" / "signoff" / level
    netlist = signoff_out / "layout" / "final.v"
    if netlist.is_file():
        spef = {}
        for corner, names in SIGNOFF_CORNERS.items():
            found = [signoff_out / "parasitics" / f"{name}.spef" for name in names
                     if (signoff_out / "parasitics" / f"{name}.spef").is_file()]
            if not found:
                fail(f"{level}: {relative(netlist)} has no {corner} parasitics "
                     f"({' or '.join(names)}.spef in {relative(signoff_out / 'parasitics')})")
            spef[corner] = found[0]
        return netlist, spef, "sign-off"
    results = final_results(level, work)
    netlist = results / "6_final.v"
    parasitics = results / "6_final.spef"
    missing = [relative(path) for path in (netlist, parasitics) if not path.is_file()]
    if missing:
        fail(f"{level}: no final netlist and parasitics, neither {relative(signoff_out / 'layout' / 'final.v')} "
             f"from sign-off nor {' and '.join(missing)} from the flow")
    return netlist, {"slow": parasitics, "fast": parasitics}, "flow"


def session(top, lane, mode, corner, timeout):
    reports = BUILD / "flat_timing" / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    environment = {
        "CHECK_MODE": mode,
        "CHECK_LIBERTY": " ".join(str(item) for item in kit_liberty(corner) + [sram_liberty()]),
        "CHECK_TOP_NETLIST": str(top[0]),
        "CHECK_LANE_NETLIST": str(lane[0]),
        "CHECK_TOP_SPEF": str(top[1][corner]),
        "CHECK_LANE_SPEF": str(lane[1][corner]),
        "CHECK_SDC": str(require_file(ROOT / "constraints" / "moorhen_hdr" / f"{mode}.sdc", "mode SDC")),
        "CHECK_REPORTS": str(reports),
    }
    log = BUILD / "flat_timing" / f"{mode}_{corner}.log"
    script = Path(__file__).with_suffix(".tcl")
    output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, timeout, environment)

    found = {"lanes": {}, "slack": {}, "boundary": {}, "mode": mode, "corner": corner}
    output, found["lost"], found["clashes"] = spef_name_clashes(output)
    done = False
    for words in records(output, KEYS, log, NOTICES):
        key = words[0]
        try:
            if key == "clash":
                pass
            elif key == "lane":
                found["lanes"][words[1]] = int(words[2])
            elif key in ANNOTATION_KEYS:
                annotation(words, found)
            elif key == "slack":
                found["slack"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
            elif key == "boundary":
                if words[2] == "pins":
                    fail(f"{mode} {corner}: the lanes have no {words[1]} pins")
                found["boundary"][(words[1], words[2])] = None if words[3] == "none" else (
                    float(words[3]), words[4], words[5])
            elif key == "done":
                done = words[1:] == [mode]
        except (IndexError, ValueError):
            fail(f"unparsed line in {relative(log)}: {' '.join(words)}")
    if not done:
        fail(f"{relative(log)} ends before its last line")

    problems = []
    if len(found["lanes"]) != LANES or min(found["lanes"].values(), default=0) == 0:
        problems.append(f"lanes linked as netlists: {found['lanes']}")
    found["annotation_problems"] = annotation_problems(found)
    if set(found["slack"]) != {"max", "min"}:
        problems.append("no slack lines")
    for name in BOUNDARIES:
        for side in ("max", "min"):
            if (name, side) not in found["boundary"]:
                problems.append(f"no {name} {side} line")
            elif found["boundary"][(name, side)] is None and mode != "SHIFT":
                problems.append(f"no {name} path is timed for {'setup' if side == 'max' else 'hold'}")
    if problems:
        fail(f"{mode} {corner} ({relative(log)}):\n  " + "\n  ".join(problems))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-out", help="sign-off folder of moorhen_hdr (default build/signoff/moorhen_hdr)")
    parser.add_argument("--lane-out", help="sign-off folder of moorhen_lane (default build/signoff/moorhen_lane)")
    parser.add_argument("--top-work", help="flow folder of moorhen_hdr (default build/flow/moorhen_hdr)")
    parser.add_argument("--lane-work", help="flow folder of moorhen_lane (default build/flow/moorhen_lane)")
    for level in ("top", "lane"):
        parser.add_argument(f"--{level}-netlist", help=f"netlist of the {level}, in place of the one found")
        parser.add_argument(f"--{level}-spef", help=f"parasitics of the {level} at both corners, in place of those found")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=("slow", "fast"), default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    require_tool("sta")
    top = level_inputs("moorhen_hdr", args.top_out, args.top_work, args.top_netlist, args.top_spef)
    lane = level_inputs("moorhen_lane", args.lane_out, args.lane_work, args.lane_netlist, args.lane_spef)
    for level, (netlist, spef, source) in (("moorhen_hdr", top), ("moorhen_lane", lane)):
        files = sorted({relative(path) for path in spef.values()})
        print(f"{level}: {source} netlist {relative(netlist)} of {time.ctime(netlist.stat().st_mtime)}, "
              f"parasitics {' '.join(files)}")

    tasks = [lambda m=mode, c=corner: session(top, lane, m, c, args.timeout)
             for mode in args.modes for corner in args.corners]
    sessions = run_all(args.jobs, tasks)

    rows = []
    misses = []
    worst = {}
    for found in sessions:
        label = f"{found['mode']} {found['corner']}"
        setup, hold = found["slack"]["max"], found["slack"]["min"]
        row = [label, f"{setup[0]:.1f}", f"{setup[1]:.1f}", str(setup[2]), f"{hold[0]:.1f}", f"{hold[1]:.1f}",
               str(hold[2])]
        for name in BOUNDARIES:
            for side in ("max", "min"):
                path = found["boundary"][(name, side)]
                row.append("none" if path is None else f"{path[0]:.1f}")
                if path is not None:
                    key = f"{name}_{'setup' if side == 'max' else 'hold'}"
                    if key not in worst or path[0] < worst[key][0]:
                        worst[key] = (path[0], label, path[1], path[2])
        rows.append(row)
        # slack on partly annotated nets is printed, and the check fails
        misses += [f"{label}: {problem}" for problem in found["annotation_problems"]]
        for kind, values in (("setup", setup), ("hold", hold)):
            key = f"{kind}_wns"
            if key not in worst or values[0] < worst[key][0]:
                worst[key] = (values[0], label)
            worst[f"{kind}_tns"] = min(worst.get(f"{kind}_tns", (0.0,))[0], values[1]), label
            if values[0] < 0:
                misses.append(f"{label}: {kind} WNS {values[0]:.1f} ps, TNS {values[1]:.1f} ps, "
                              f"{values[2]} endpoints")

    header = ["mode corner", "setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing"]
    for name in BOUNDARIES:
        header += [f"{name} setup", f"{name} hold"]
    print("\nflat timing of moorhen_hdr with four lanes, slack in ps")
    print(table(header, rows))
    print("\nworst paths between the levels")
    for name in BOUNDARIES:
        for kind in ("setup", "hold"):
            key = f"{name}_{kind}"
            if key in worst:
                slack, label, start, end = worst[key]
                print(f"  {name} {kind}: {slack:.1f} ps in {label}, {start} to {end}")
    print(f"reports in {relative(BUILD / 'flat_timing')}\n")

    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        print(f"FIGURE flat_{key}_ps {worst[key][0]:.1f}")
    for name in BOUNDARIES:
        for kind in ("setup", "hold"):
            if f"{name}_{kind}" in worst:
                print(f"FIGURE flat_{name}_{kind}_ps {worst[f'{name}_{kind}'][0]:.1f}")
    for miss in misses:
        print(f"MISS {miss}")
    print("FLAT TIMING " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    main_guard("FLAT TIMING", main)
