#!/usr/bin/env python3
import argparse
import json
import random
import re
import time
from pathlib import Path

from cells import delayed_macro_model, unit_delay_library
from common import (BUILD, ROOT, compile_messages, design, fail, main_guard, parse_result, require_file,
                    require_tools, run)
from netlist import read_modules

NAME = "SCAN"
LEVELS = {"moorhen_lane": 8, "moorhen_hdr": 40}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# stages after the chains are stitched, latest first
STAGES = ["6_final", "5_route", "5_1_grt", "4_cts", "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp",
          "3_2_place_iop", "3_1_place_gp_skip_io"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
SYNCHRONISER = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_\w+$")


def normal(name):
    return name.replace("\\", "")


# The flow variant that holds each level's final database: each level's routed hold ECO is a
# variant of its own (eco). The chain order is written in the base variant at placement.
FINAL_VARIANT = {"moorhen_lane": "eco", "moorhen_hdr": "eco"}


def flow_results(level, variant="base"):
    return ROOT / "build" / "flow" / level / "results" / "asap7" / level / variant


def level_netlist(level, work, timeout, edit=None):
    chains = flow_results(level) / "scan_chains.json"
    folder = flow_results(level, FINAL_VARIANT[level])
    if not (folder / "6_final.v").is_file():
        folder = flow_results(level)
    source = None
    if (folder / "6_final.v").is_file():
        source = folder / "6_final.v"
        netlist = source
    else:
        for stage in STAGES:
            if (folder / f"{stage}.odb").is_file():
                source = folder / f"{stage}.odb"
                break
        if source is None:
            fail(f"no netlist with scan chains for {level} in {folder}")
        require_tools("openroad")
        netlist = work / f"{level}_{source.stem}.v"
        if not netlist.is_file() or netlist.stat().st_mtime < source.stat().st_mtime:
            script = work / f"{level}_write.tcl"
            script.write_text(f"read_db {source}\nwrite_verilog {netlist}.tmp\n")
            run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], work / f"{level}_write.log",
                timeout)
            Path(f"{netlist}.tmp").rename(netlist)
    if edit:
        edited = work / f"{level}_edited.v"
        with open(edited, "w") as handle:
            result = run(["sed", "-f", Path(edit).resolve(), netlist], work / f"{level}_edit.log", timeout)
            handle.write(result)
        netlist = edited
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime))
    print(f"INFO: {level}: netlist from {source} ({stamp})")
    return netlist, chains if chains.is_file() else None


class Tracer:
    def __init__(self, module, lanes):
        self.module = module
        self.lanes = lanes
        self.loads = {}
        self.drivers = {}
        for name, (kind, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.direction(kind, pin)
                for index, bit in enumerate(bits):
                    net = module.find(bit)
                    if direction == "output":
                        self.drivers[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))

    def direction(self, kind, pin):
        if kind in self.lanes:
            return self.lanes[kind]["module"].ports.get(pin, "input")
        if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rdata"):
            return "output"
        return "input"

    def net(self, name, pin, index=0):
        bits = self.module.instances[name][1].get(pin)
        if not bits:
            return None
        return self.module.find(bits[index])

    def lane_bit(self, kind, pin, index):
        # bus pins list their bits from the most significant one
        high, low = self.lanes[kind]["module"].ranges.get(pin, (0, 0))
        return high - index if high >= low else high + index

    def terminals(self, start, parity):
        found = []
        stack = [(start, parity, 0)]
        seen = set()
        while stack:
            net, parity, depth = stack.pop()
            if net in seen or depth > 32:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("out", int(match.group(1)), parity))
            for name, pin, index in self.loads.get(net, []):
                kind = self.module.instances[name][0]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", name, parity))
                elif LOCKUP.match(kind) and pin == "D":
                    found.append(("latch", name, parity))
                elif BUFFER.match(kind) and pin == "A":
                    stack.append((self.net(name, "Y"), parity, depth + 1))
                elif INVERTER.match(kind) and pin == "A":
                    stack.append((self.net(name, "Y"), parity ^ 1, depth + 1))
                elif kind in self.lanes and pin == "scan_in":
                    found.append(("lane", name, self.lane_bit(kind, pin, index), parity))
        return found

    def chain(self, index):
        net = self.module.find(f"scan_in[{index}]")
        parity = 0
        flops = []
        stored = []
        visited = set()
        while True:
            found = self.terminals(net, parity)
            if len(found) != 1:
                where = ", ".join(f"{item[0]} {item[1]}" for item in found[:4]) or "nothing"
                fail(f"{self.module.name} chain {index}: after {len(flops)} flops net {net} reaches {where}")
            kind = found[0][0]
            if kind == "out":
                _, port, parity = found[0]
                if port != index:
                    fail(f"{self.module.name} chain {index} ends at scan_out[{port}]")
                return {"flops": flops, "stored": stored, "length": len(flops), "inverted": parity}
            name = found[0][1]
            if name in visited:
                fail(f"{self.module.name} chain {index} loops at {name}")
            visited.add(name)
            if kind == "flop":
                flops.append(name)
                stored.append(found[0][2])
                net, parity = self.net(name, "QN"), found[0][2] ^ 1
            elif kind == "latch":
                net, parity = self.net(name, "Q"), found[0][2]
            else:
                _, lane, bit, parity = found[0]
                inner = self.lanes[self.module.instances[lane][0]]["chains"][bit]
                flops += [f"{lane}/{item}" for item in inner["flops"]]
                stored += [value ^ parity for value in inner["stored"]]
                position = self.module.instances[lane][1]["scan_out"]
                high, low = self.lanes[self.module.instances[lane][0]]["module"].ranges["scan_out"]
                net = self.module.find(position[high - bit if high >= low else bit - high])
                parity ^= inner["inverted"]
            if net is None:
                fail(f"{self.module.name} chain {index}: {name} has an unconnected output")

    def from_port(self, net, port):
        # back through buffers to the port that drives a pin
        for _ in range(32):
            if net == port:
                return True
            driver = self.drivers.get(net)
            if driver is None or not BUFFER.match(self.module.instances[driver[0]][0]):
                return False
            net = self.net(driver[0], "A")
        return False


def trace(module, count, lanes):
    tracer = Tracer(module, lanes)
    chains = [tracer.chain(index) for index in range(count)]

    # every scan flop on exactly one chain, and its SE on scan_en
    on_chain = {name for item in chains for name in item["flops"]}
    scan_enable = module.find("scan_en")
    loose = []
    outside = []
    synchronisers = 0
    for name, (kind, pins) in module.instances.items():
        if SCAN_FLOP.match(kind):
            if name not in on_chain:
                loose.append(name)
            if not tracer.from_port(tracer.net(name, "SE"), scan_enable):
                fail(f"{module.name}: SE of {name} does not come from scan_en")
        elif SYNCHRONISER.match(kind):
            synchronisers += 1
        elif SEQUENTIAL.match(kind) and not LOCKUP.match(kind):
            outside.append(name)
        elif kind in lanes:
            if not tracer.from_port(tracer.net(name, "scan_en"), scan_enable):
                fail(f"{module.name}: scan_en of {name} does not come from scan_en")
    if loose:
        fail(f"{module.name}: {len(loose)} scan flops on no chain, first {loose[0]}")
    if outside:
        fail(f"{module.name}: {len(outside)} flops without scan, first {outside[0]}")
    print(f"INFO: {module.name}: {len(on_chain)} flops on {count} chains, {synchronisers} reset synchroniser "
          f"flops outside them")
    return chains


def compare_record(level, chains, record):
    with open(record) as handle:
        data = json.load(handle)
    recorded = {item["scan_in"]: item for item in data["chains"]}
    for index, chain in enumerate(chains):
        item = recorded.get(f"scan_in[{index}]")
        if item is None:
            continue
        names = [normal(cell["name"]) for cell in item["cells"] if cell["kind"] == "flop"]
        traced = [normal(name) for name in chain["flops"]]
        if item["length"] != chain["length"] or traced != names:
            differences = [position for position, pair in enumerate(zip(traced, names)) if pair[0] != pair[1]]
            first = differences[0] if differences else min(len(traced), len(names))
            fail(f"{level} chain {index}: {chain['length']} flops traced, {item['length']} in {record.name}, "
                 f"first difference at flop {first}")
        if bool(item["output_inverted"]) != bool(chain["inverted"]):
            fail(f"{level} chain {index}: output inversion differs from {record.name}")
    return len(recorded)


def dut_include(module, count, shifts, target):
    lines = ["// generated by scripts/sim/scan_shift.py from the netlist under test",
             f"  localparam int CHAINS = {count};", f"  localparam int SHIFTS = {shifts};",
             "  logic [CHAINS-1:0] scan_in;", "  wire [CHAINS-1:0] scan_out;", ""]
    driven = {"scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in",
              "core_rst_n": "1'b1", "ring_rst_n": "1'b1"}
    connections = []
    for port in module.order:
        kind = module.ports.get(port)
        if kind == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        else:
            connections.append(f".{port}({driven.get(port, chr(39) + '0')})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    target.write_text("\n".join(lines) + "\n")


def check_shift(output, chains):
    streams = {}
    for line in output.splitlines():
        match = re.fullmatch(r"INFO: CHAIN (\d+) (IN|OUT) ([01xz]+)", line)
        if match:
            streams[(int(match.group(1)), match.group(2))] = match.group(3)[::-1]
    problems = []
    for index, chain in enumerate(chains):
        if (index, "IN") not in streams or (index, "OUT") not in streams:
            problems.append(f"chain {index}: no shift record")
            continue
        pattern, response = streams[(index, "IN")], streams[(index, "OUT")]
        length, inverted = chain["length"], chain["inverted"]

        # response[k] holds scan_out after k + 1 shifts
        expected = "".join(str(int(bit) ^ inverted) for bit in pattern[:len(response) - length + 1])
        seen = response[length - 1:]
        if seen != expected:
            observed = "no length"
            for delay in range(1, len(response) - 32):
                for parity in (0, 1):
                    if response[delay - 1:] == "".join(str(int(bit) ^ parity) for bit in
                                                       pattern[:len(response) - delay + 1]):
                        observed = f"{delay} flops, {'inverted' if parity else 'not inverted'}"
            wrong = sum(1 for first, second in zip(seen, expected) if first != second)
            problems.append(f"chain {index}: {wrong} of {len(expected)} bits wrong for {length} flops, "
                            f"{'inverted' if inverted else 'not inverted'}; the response fits {observed}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level's netlist")
    parser.add_argument("--level", nargs="+", choices=sorted(LEVELS), default=["moorhen_lane", "moorhen_hdr"])
    parser.add_argument("--netlist-edit", help="sed script applied to a copy of each level's netlist")
    parser.add_argument("--cell-model", nargs="+", default=[], help="Verilog models that replace kit cells")
    parser.add_argument("--register-ps", type=float, default=50.0, help="clock-to-output delay of registers")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of each tool in seconds")
    arguments = parser.parse_args()

    require_tools("iverilog", "vvp")
    _, _, models = design()
    bench = require_file(ROOT / "tests" / "sim" / "scan_tb.sv", "testbench")
    summary = []
    for level in arguments.level:
        work = BUILD / "scan" / level
        work.mkdir(parents=True, exist_ok=True)

        # netlists and the stitcher's record, lanes first for the top
        files = []
        lanes = {}
        if level == "moorhen_hdr":
            lane_file, lane_record = level_netlist("moorhen_lane", work, arguments.timeout, arguments.netlist_edit)
            lane_module = read_modules([lane_file])["moorhen_lane"]
            lane_chains = trace(lane_module, LEVELS["moorhen_lane"], {})
            if lane_record:
                compare_record("moorhen_lane", lane_chains, lane_record)
            lanes["moorhen_lane"] = {"module": lane_module, "chains": lane_chains}
            files.append(lane_file)
        netlist, record = level_netlist(level, work, arguments.timeout, arguments.netlist_edit)
        files.append(netlist)
        modules = read_modules([netlist])
        if level not in modules:
            fail(f"module {level} is not in {netlist}")
        module = modules[level]
        if level == "moorhen_hdr" and not all(module.instances.get(lane, ("",))[0] == "moorhen_lane"
                                              for lane in LANES):
            fail("the top netlist does not hold the four lanes as moorhen_lane instances")
        chains = trace(module, LEVELS[level], lanes)
        if record:
            print(f"INFO: {level}: {compare_record(level, chains, record)} chains agree with {record}")
        else:
            print(f"INFO: {level}: no chain record from the flow, chains traced from the netlist only")

        # shift simulation
        overrides = [require_file(item, "cell model") for item in arguments.cell_model]
        replaced = set()
        for item in overrides:
            replaced |= set(re.findall(r"^\s*module\s+(\w+)", item.read_text(), re.MULTILINE))
        cells, _ = unit_delay_library(work / "cells_unit.v", 1.0, arguments.register_ps, skip=replaced)
        sram = [delayed_macro_model(item, work / f"{item.stem}_unit.sv", arguments.register_ps) for item in models]
        shifts = max(chain["length"] for chain in chains) + 64
        dut_include(module, LEVELS[level], shifts, work / "scan_dut.svh")
        command = ["iverilog", "-g2012", "-I", work, "-s", "scan_tb", "-o", work / "scan.vvp", bench, *files, cells,
                   *sram, *overrides]
        compile_messages(run(command, work / "compile.log", arguments.timeout))
        output = run(["vvp", "-n", work / "scan.vvp", f"+seed={random.Random(level).randrange(1 << 30)}"],
                     work / "scan.log", arguments.timeout)
        _, _, errors = parse_result(output, "SCAN-SIM")
        errors += check_shift(output, chains)
        if errors:
            fail(f"{level}:\n" + "\n".join(errors[:20]))
        lengths = [chain["length"] for chain in chains]
        print(f"FIGURE {level}_scan_chains {len(chains)}")
        print(f"FIGURE {level}_scan_flops {sum(lengths)}")
        print(f"FIGURE {level}_longest_chain {max(lengths)}")
        summary.append(f"{level} {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    print(f"{NAME} PASS: {', '.join(summary)} shift their patterns with the traced length and inversion")


if __name__ == "__main__":
    main_guard(NAME, main)
