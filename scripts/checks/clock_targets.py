#!/usr/bin/env python3
"""Insertion delay, skew and port register alignment of the clock trees of both levels."""

import argparse
import json
import statistics
import time
from pathlib import Path

from common import (ANNOTATION_KEYS, BUILD, CORNERS, LEVELS, annotation, annotation_problems, fail,
                    final_results, flow_results, kit_liberty, latest_stage, main_guard, records, relative, require_file,
                    require_tool, run, run_all, spef_name_clashes, sram_liberty, table)

MODES = {"FULL": "pll_a", "REDUCED": "pll_b"}
STAGES = ("6_final.odb", "5_route.odb", "5_1_grt.odb", "4_cts.odb")
UNCLOCKED = 1e20

# limits of the specification, in ps
LIMITS = {
    "moorhen_lane": {"insertion": 350.0, "skew": 80.0, "port_offset": 35.0},
    "moorhen_hdr": {"insertion": 600.0, "skew": 80.0, "lane_skew": 100.0},
}
# Ungated port registers are a lane's. The top's outputs are gated by the core reset at the
# ports, so that its registers are held to the skew between top and lanes instead.
PORTS = {
    "moorhen_lane": ("rd_* th_*", "mo_* hb_*"),
    "moorhen_hdr": ("", ""),
}
KEYS = {"clash", "nolib", "parasitics", "clockport", "root", "noroot", "sink", "macro", "stop", "lanepin",
        "portreg", "done"} | ANNOTATION_KEYS


def session(level, database, spef, liberty, mode, corner, timeout):
    log = BUILD / "clock_targets" / f"{level}_{mode}_{corner}.log"
    inputs, outputs = PORTS[level]
    environment = {
        "CHECK_LEVEL": level,
        "CHECK_MODE": mode,
        "CHECK_ODB": str(database),
        "CHECK_SPEF": str(spef) if spef else "",
        "CHECK_SDC": str(require_file(Path("constraints") / level / f"{mode}.sdc", "mode SDC")),
        "CHECK_LIBERTY": " ".join(str(item) for item in liberty),
        "CHECK_INPUTS": inputs,
        "CHECK_OUTPUTS": outputs,
        "OMP_NUM_THREADS": "1",
    }
    script = Path(__file__).with_suffix(".tcl")
    output = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log, timeout,
                 environment)
    return parse(output, log, level, mode, corner)


def parse(output, log, level, mode, corner):
    found = {"groups": {}, "macros": [], "lanepins": {}, "ports": {"in": {}, "out": {}}, "problems": []}
    output, found["lost"], found["clashes"] = spef_name_clashes(output)
    done = False
    for words in records(output, KEYS, log):
        key = words[0]
        try:
            if key == "clash":
                pass
            elif key in ANNOTATION_KEYS:
                annotation(words, found)
            elif key == "nolib":
                found["problems"].append(f"{words[1]} has no Liberty view")
            elif key == "parasitics":
                found["parasitics"] = " ".join(words[1:])
            elif key == "clockport":
                found["port"] = (float(words[2]) + float(words[3])) / 2
            elif key == "root":
                found["groups"].setdefault(words[1], [])
            elif key == "noroot":
                found["problems"].append(f"tree {words[1]} has no root {words[2]}")
            elif key in ("sink", "macro"):
                group, pin, ref, parity, early, late = words[1:7]
                early, late = float(early), float(late)
                if max(abs(early), abs(late)) > UNCLOCKED:
                    found["problems"].append(f"{pin} on tree {group} is not clocked in {mode}")
                    continue
                if parity != "0":
                    found["problems"].append(f"{pin} on tree {group} sits behind an odd number of inverters")
                    continue
                sink = (pin, ref, (early + late) / 2)
                if key == "sink":
                    found["groups"][group].append(sink)
                else:
                    found["macros"].append((group,) + sink)
            elif key == "stop":
                found["problems"].append(f"tree {words[1]} reaches {words[2]} ({words[3]}), "
                                         "which is no buffer, clock gate, register or macro")
            elif key == "lanepin":
                found["lanepins"].setdefault(words[1], {})[words[2]] = (float(words[3]) + float(words[4])) / 2
            elif key == "portreg":
                registers = [] if words[3] == "-" else words[3].split(",")
                found["ports"][words[1]][words[2]] = registers
            elif key == "done":
                done = words[1:] == [level, mode]
        except (IndexError, ValueError):
            fail(f"unparsed line in {relative(log)}: {' '.join(words)}")
    if not done:
        fail(f"{relative(log)} ends before its last line")
    for what in ("port", "parasitics"):
        if what not in found:
            fail(f"{relative(log)} has no {what} line")
    found["annotation_problems"] = annotation_problems(found) if found["parasitics"].startswith("spef") else []
    found["mode"], found["corner"], found["log"] = mode, corner, log
    return found


def spread(values):
    return max(values) - min(values)


def measure(level, found):
    """Figures of one session, in ps from the level's clock port."""
    mode, corner = found["mode"], found["corner"]
    problems = [f"{mode} {corner}: {item}" for item in found["problems"]]
    groups = {name: {pin: latency - found["port"] for pin, _, latency in sinks}
              for name, sinks in found["groups"].items()}
    for name in ("core", "sync_a", "sync_b", "ring"):
        if not groups.get(name):
            problems.append(f"{mode} {corner}: tree {name} has no register")
    if problems:
        fail("\n".join(problems))

    core = groups["core"]
    branch = "sync_a" if MODES[mode] == "pll_a" else "sync_b"
    # the mean arrival of the mode's clock, over every register that it reaches
    mean = statistics.fmean(list(core.values()) + list(groups[branch].values()))

    ports = {}
    bare = []
    for direction in ("in", "out") if PORTS[level][0] else ():
        if not found["ports"][direction]:
            fail(f"{mode} {corner}: no {direction}put port matched {PORTS[level][direction == 'out']}")
        for port, registers in found["ports"][direction].items():
            if not registers:
                bare.append(port)
            for register in registers:
                if register not in core:
                    fail(f"{mode} {corner}: port register {register} of {port} is not on the core tree")
                ports[register] = core[register]
    if PORTS[level][0] and not ports:
        fail(f"{mode} {corner}: no port register found from {' '.join(PORTS[level])}")

    figures = {
        "insertion": max(core.values()),
        "insertion_min": min(core.values()),
        "skew": spread(core.values()),
        "mean": mean,
        "port_registers": len(ports),
        "registers": len(core),
    }
    if ports:
        figures["port_offset"] = max(abs(value - mean) for value in ports.values())
    for name in ("sync_a", "sync_b", "ring"):
        figures[name] = list(groups[name].values())
    return figures, core, ports, bare


def group_row(label, name, latencies, mean):
    return [label, name, str(len(latencies)), f"{min(latencies):.1f}", f"{max(latencies):.1f}",
            f"{statistics.fmean(latencies) - mean:+.1f}"]


def lane_figures(found, lane):
    """Lane flops and lane port registers seen from the top's clock port, each lane's
    internal latency taken from the lane's own run in the same mode and corner."""
    mode, corner = found["mode"], found["corner"]
    key = f"{mode}_{corner}"
    if key not in lane["sessions"]:
        fail(f"the lane's run has no {mode} {corner} figures")
    inside = lane["sessions"][key]
    if not found["lanepins"]:
        fail(f"{mode} {corner}: the top has no moorhen_lane instance")
    insertion = {}
    ports = {}
    for inst, pins in sorted(found["lanepins"].items()):
        arrival = pins[MODES[mode]] - found["port"]
        if abs(arrival) > UNCLOCKED:
            fail(f"{mode} {corner}: {inst}/{MODES[mode]} is not clocked")
        insertion[inst] = arrival + inside["insertion"]
        for register, latency in inside["ports"].items():
            ports[f"{inst}/{register}"] = arrival + latency
    return insertion, ports


def check_level(level, args, lane=None):
    results = final_results(level, args.work.get(level))
    database = Path(args.odb[level]) if level in args.odb else latest_stage(results, STAGES, "database after CTS")
    require_file(database, "database")
    spef = None
    if level in args.spef:
        spef = require_file(args.spef[level], "parasitics")
    elif database.name == "6_final.odb":
        spef = require_file(database.with_suffix(".spef"), "parasitics of the routed database")
    print(f"{level}: {relative(database)} of {time.ctime(database.stat().st_mtime)}, "
          f"parasitics {relative(spef) if spef else 'estimated'}")

    tasks = []
    for corner in args.corners:
        liberty = kit_liberty(corner)
        if level == "moorhen_hdr":
            views = Path(args.lane_views) if args.lane_views else final_results("moorhen_lane", args.work.get("moorhen_lane"))
            liberty += [require_file(views / f"moorhen_lane_{corner}.lib", "lane view"), sram_liberty()]
        for mode in args.modes:
            tasks.append(lambda m=mode, c=corner, lib=liberty:
                         session(level, database, spef, lib, m, c, args.timeout))
    sessions = run_all(args.jobs, tasks)

    limits = LIMITS[level]
    misses = []
    rows = []
    groups = []
    saved = {"database": f"{relative(database)} of {time.ctime(database.stat().st_mtime)}", "sessions": {}}
    figures_all = {}
    for found in sessions:
        mode, corner = found["mode"], found["corner"]
        figures, core, ports, bare = measure(level, found)
        label = f"{mode} {corner}"
        print(f"{level} {label}: parasitics {found['parasitics']}, {figures['registers']} core registers"
              + (f", {figures['port_registers']} port registers" if ports else ""))
        if bare:
            print(f"{level} {label}: ports with logic ahead of their register: {' '.join(sorted(bare))}")
        saved["sessions"][f"{mode}_{corner}"] = {
            "insertion": figures["insertion"],
            "ports": {register: latency for register, latency in ports.items()},
        }
        row = [label, f"{figures['insertion_min']:.1f}", f"{figures['insertion']:.1f}",
               f"{figures['skew']:.1f}", f"{figures['mean']:.1f}"]
        checks = [("insertion", figures["insertion"]), ("skew", figures["skew"])]
        if "port_offset" in figures:
            row.append(f"{figures['port_offset']:.1f}")
            checks.append(("port_offset", figures["port_offset"]))

        if level == "moorhen_hdr":
            insertion, lane_ports = lane_figures(found, lane)
            lane_insertion = max(insertion.values())
            union = list(core.values()) + list(lane_ports.values())
            lane_skew = spread(union)
            row += [f"{lane_insertion:.1f}", f"{lane_skew:.1f}"]
            checks += [("insertion", lane_insertion), ("lane_skew", lane_skew)]
            figures["lane_insertion"], figures["lane_skew"] = lane_insertion, lane_skew
            arrivals = [pins[MODES[mode]] - found["port"] for pins in found["lanepins"].values()]
            groups.append(group_row(label, f"lane {MODES[mode]} pins", arrivals, figures["mean"]))
        macros = {}
        for group, pin, ref, latency in found["macros"]:
            macros.setdefault(f"{ref} pins on {group}", []).append(latency - found["port"])
        for name, latencies in sorted(macros.items()):
            groups.append(group_row(label, name, latencies, figures["mean"]))
        rows.append(row)
        for name in ("sync_a", "sync_b", "ring"):
            groups.append(group_row(label, f"{name} registers", figures[name], figures["mean"]))
        # figures on a partly annotated tree are printed, and the check fails
        misses += [f"{label}: {problem}" for problem in found["annotation_problems"]]
        for name, value in checks:
            if value > limits[name]:
                misses.append(f"{label}: {name} {value:.1f} ps over the specification's {limits[name]:.0f} ps")
        for name, value in figures.items():
            if isinstance(value, float):
                figures_all.setdefault(name, []).append(value)

    header = ["mode corner", "insertion min", "insertion max", "skew", "mean"]
    header += ["port offset"] if PORTS[level][0] else ["lane flops max", "top and lane skew"]
    print(f"\n{level}, core registers behind the clock switch, ps from the clock port")
    print(table(header, rows))
    print(f"\n{level}, sinks ahead of the switch, off the core tree or in the lanes, not held to the core's limits")
    print(table(["mode corner", "sinks", "count", "from", "to", "offset from mean"], groups))
    print()

    for name in ("insertion", "skew", "port_offset", "lane_insertion", "lane_skew"):
        if name in figures_all:
            print(f"FIGURE {level}_{name}_ps {max(figures_all[name]):.1f}")
    for miss in misses:
        print(f"MISS {level} {miss}")
    return saved, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS + ("both",), default="both")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--work", action="append", default=[], metavar="LEVEL=DIR",
                        help="flow folder of a level (default build/flow/LEVEL)")
    parser.add_argument("--lane-views", help="folder of the lane's Liberty views for the top")
    parser.add_argument("--modes", nargs="+", choices=sorted(MODES), default=["FULL", "REDUCED"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for option in ("odb", "spef", "work"):
        pairs = {}
        for item in getattr(args, option):
            name, _, value = item.partition("=")
            if name not in LEVELS or not value:
                fail(f"--{option} wants LEVEL=VALUE with LEVEL one of {', '.join(LEVELS)}, not {item}")
            pairs[name] = value
        setattr(args, option, pairs)

    require_tool("openroad")
    levels = LEVELS if args.level == "both" else (args.level,)
    saved_lane = BUILD / "clock_targets" / "moorhen_lane.json"
    if "moorhen_lane" in levels and "moorhen_lane" not in args.odb:
        saved_lane.unlink(missing_ok=True)
    misses = []
    lane = None
    for level in levels:
        if level == "moorhen_hdr" and lane is None:
            require_file(saved_lane, "lane figures (run the lane first)")
            lane = json.loads(saved_lane.read_text())
            print(f"lane figures from {relative(saved_lane)}, database {lane['database']}")
        saved, level_misses = check_level(level, args, lane)
        misses += level_misses
        # Only the flow's own lane database is kept for a later run of the top alone, so
        # that a run on a doctored copy never stands in for it.
        if level == "moorhen_lane":
            lane = saved
            if "moorhen_lane" not in args.odb:
                saved_lane.parent.mkdir(parents=True, exist_ok=True)
                saved_lane.write_text(json.dumps(saved, indent=1))

    print("CLOCK TARGETS " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    main_guard("CLOCK TARGETS", main)
