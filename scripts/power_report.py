#!/usr/bin/env python3
# Power breakdown of a final database

import argparse
import collections
import gzip
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import ROOT, CheckError, Netlist, fail, need_file, progress, run

NAME = "power-report"
MACRO = "fakeregfile_128x64"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
UNITS = [("drift", "drift."), ("phase", "phase."), ("coef", "coef."), ("lane 0", "lane_first."),
         ("lane 1", "lane_second."), ("delay line X", "delay_line_x."), ("delay line Y", "delay_line_y."),
         ("FIR", "fir."), ("register file", "regfile.")]
TOP = "top level"
SPARES = "spare flops"
UNIT_NAMES = [name for name, _ in UNITS] + [TOP, SPARES]
PORT_BIT = 1 << len(UNIT_NAMES)
CLASSES = ["SRAMs", "combinational logic", "flops", "clock buffers", "hold buffers", "clock gates and spares"]


def readable(path):
    need_file(path)
    if not os.access(path, os.R_OK):
        raise CheckError(f"cannot read {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows, left=1):
    """Align columns, the first `left` of them to the left."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = []
    for row in cells:
        parts = [value.ljust(width) if index < left else value.rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(parts).rstrip())
    return lines


# Liberty pin directions

def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(readable(path), "rt") as handle:
        text = handle.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.find(")")].strip().strip('"')
        if name not in wanted or name in cells:
            continue
        pins = {}
        clocks = set()
        starts = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", chunk))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(chunk)
            body = chunk[start.end():end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if direction and direction.group(1) in ("input", "output", "inout"):
                pins[start.group(1)] = direction.group(1)
            if re.search(r"\bclock\s*:\s*true|\bclock_gate_clock_pin\s*:\s*true", body):
                clocks.add(start.group(1))
        for clock in re.findall(r"\bclocked_on\s*:\s*\"?!?(\w+)", chunk):
            clocks.add(clock)
        sequential = bool(re.search(r"\b(?:ff|latch|ff_bank|latch_bank)\s*\(", chunk))
        gate = "clock_gate_clock_pin" in chunk
        cells[name] = {"pins": pins, "clocks": clocks & set(pins), "sequential": sequential, "gate": gate}


def liberty_files(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    families = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
                "SEQ_{}_SS_nldm_220123.lib", "SIMPLE_{}_SS_nldm_211120.lib.gz"]
    files = [os.path.join(directory, "asap7sc7p5t_" + family.format(flavour))
             for flavour in ("LVT", "SLVT", "RVT") for family in families]
    return files + [os.path.join(directory, MACRO + ".lib")]


# Sign-off inputs

def read_instances(path):
    rows = {}
    with open(readable(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CheckError(f"{path} does not start with the header {' '.join(expected)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path} line {number} has {len(fields)} fields, 6 expected")
            try:
                rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except ValueError:
                raise CheckError(f"{path} line {number} holds a figure that is not a number")
    if not rows:
        raise CheckError(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(readable(path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise CheckError(f"{path} sets no pin activity")
    return activity


def read_leakage(path):
    leakage = {}
    with open(readable(path)) as handle:
        handle.readline()
        for line in handle:
            name, cell, value = line.rstrip("\n").split("\t")
            leakage[name] = None if value == "-" else float(value)
    return leakage


# Connectivity of the flat netlist

class Design:
    def __init__(self, netlist, liberty):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()
        for port, (direction, _) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.input_ports.add(bit)
                    self.driver[bit] = ("", bit)
                else:
                    self.output_ports.add(bit)
        for name, (cell, connections) in netlist.instances.items():
            if cell not in liberty:
                raise CheckError(f"no Liberty view of {cell} ({name})")
            self.cells[name] = cell
            directions = liberty[cell]["pins"]
            pins = {}
            for pin, net in connections.items():
                if pin not in directions:
                    raise CheckError(f"{name} connects pin {pin}, which {cell} does not have")
                nets = net if isinstance(net, list) else [net]
                for index, bit in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    pins[label] = (directions[pin], bit)
                    if bit is None or re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", bit):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, label)
                    else:
                        self.sinks[bit].append((name, label))
            self.pins[name] = pins
        for alias, source in netlist.aliases.items():
            self.sinks[source].append(("", alias))
        for port in self.output_ports:
            self.sinks[port].append(("", port))

    def outputs(self, name):
        return [net for direction, net in self.pins[name].values() if direction == "output" and net]

    def inputs(self, name):
        return [net for direction, net in self.pins[name].values() if direction != "output" and net]


def cone(roots, children, value):
    """Combine value(node) over a node's children, memoized and without recursion."""
    memo = {}
    visiting = set()
    for root in roots:
        stack = [(root, False)]
        while stack:
            node, expanded = stack.pop()
            if node in memo:
                continue
            if expanded:
                result = value(node, memo)
                memo[node] = result
                visiting.discard(node)
                continue
            visiting.add(node)
            stack.append((node, True))
            for child in children(node):
                if child not in memo and child not in visiting:
                    stack.append((child, False))
    return memo


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return SPARES if name.startswith("spare_") else TOP


def bits(mask):
    return [index for index in range(len(UNIT_NAMES)) if mask >> index & 1]


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the design")
    parser.add_argument("--build", required=True, help="flow build folder with 6_final.v and 6_final.odb")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--work", required=True, help="folder for the SS leakage table")
    parser.add_argument("--run", default="", help="run that made the build, for the title")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="power assumed for each SRAM by sign-off")
    parser.add_argument("--frequency", type=float, default=1.125e9, help="core_clk frequency in Hz")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    lines = []

    def say(text=""):
        lines.extend(textwrap.wrap(text, 110) or [""])

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the Liberty files cannot be found")
        instances_path = readable(os.path.join(arguments.signoff, "power", "instances.tsv"))
        activity_path = readable(os.path.join(arguments.signoff, "activity", "activity.tcl"))
        summary_path = readable(os.path.join(arguments.signoff, "report.json"))
        netlist_path = readable(os.path.join(arguments.build, "6_final.v"))
        database_path = readable(os.path.join(arguments.build, "6_final.odb"))

        # Read the sign-off figures
        progress(NAME, f"reading {instances_path}")
        power = read_instances(instances_path)
        try:
            signoff_mw = json.load(open(summary_path))["figures"]["power_mw"]
        except (ValueError, KeyError, TypeError):
            raise CheckError(f"{summary_path} holds no figures.power_mw")
        progress(NAME, f"reading {activity_path}")
        activity = read_activity(activity_path)

        # Read the netlist and the pin directions
        progress(NAME, f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        wanted = {cell for cell, _ in netlist.instances.values()}
        liberty = {}
        for path in liberty_files(flow_home):
            read_liberty(path, wanted, liberty)
        design = Design(netlist, liberty)

        # Match the power table with the netlist
        physical = {name for name, (cell, _) in power.items() if cell.startswith(PHYSICAL)}
        missing = sorted(set(power) - physical - set(design.cells))
        if missing:
            raise CheckError(f"{len(missing)} instances of instances.tsv are not in the netlist, such as {missing[0]}")
        absent = sorted(set(design.cells) - set(power))
        if absent:
            raise CheckError(f"{len(absent)} netlist instances have no power figure, such as {absent[0]}")
        for name in design.cells:
            if power[name][0] != design.cells[name]:
                raise CheckError(f"{name} is {power[name][0]} in instances.tsv and {design.cells[name]} in the netlist")
        physical_power = sum(power[name][1][3] for name in physical)
        if abs(physical_power) > 1e-9:
            raise CheckError(f"tap, fill and decap cells draw {mw(physical_power)} mW, zero expected")

        # Trace the clock network from the clock ports
        progress(NAME, "tracing the clock network")
        clock_buffers = {}
        branch_of = {}
        gates = {}
        stray = collections.Counter()
        queue = [(port, f"{port} free tree", 0) for port in ("core_clk", "apb_clk") if port in design.input_ports]
        if len(queue) != 2:
            raise CheckError("the netlist lacks the clock port core_clk or apb_clk")
        while queue:
            net, branch, level = queue.pop()
            for name, pin in design.sinks[net]:
                if not name:
                    stray["output port"] += 1
                    continue
                cell = liberty[design.cells[name]]
                if cell["gate"] and pin in cell["clocks"]:
                    output = design.outputs(name)[0]
                    gates[name] = (output, branch)
                    queue.append((output, f"{name} ({output})", 0))
                elif (cell["sequential"] or design.cells[name] == MACRO) and pin in cell["clocks"]:
                    branch_of.setdefault(name, branch)
                elif re.match(r"(BUF|INV)", design.cells[name]) and not name.startswith(("hold", "spare_")):
                    clock_buffers[name] = (branch, level + 1)
                    queue.append((design.outputs(name)[0], branch, level + 1))
                else:
                    stray[f"{design.cells[name]}.{pin}"] += 1

        # Sort every instance into its class
        kind = {}
        for name, cell in design.cells.items():
            if cell == MACRO:
                kind[name] = "SRAMs"
            elif liberty[cell]["sequential"]:
                kind[name] = "flops"
            elif name in clock_buffers:
                kind[name] = "clock buffers"
            elif name.startswith("hold"):
                kind[name] = "hold buffers"
            elif liberty[cell]["gate"] or name.startswith("spare_"):
                kind[name] = "clock gates and spares"
            else:
                kind[name] = "combinational logic"
        total = collections.defaultdict(float)
        count = collections.Counter()
        for name, group in kind.items():
            total[group] += power[name][1][3]
            count[group] += 1
        file_total = sum(values[3] for _, values in power.values())
        if abs(sum(total.values()) - file_total) > 1e-5:
            raise CheckError(f"the classes add up to {mw(sum(total.values()))} mW, instances.tsv to {mw(file_total)} mW")
        assumed = arguments.sram_mw * 1e-3 * count["SRAMs"]
        if abs(file_total + assumed - signoff_mw * 1e-3) > 1e-5:
            raise CheckError(f"instances.tsv and the assumed SRAM power give {mw(file_total + assumed)} mW, "
                             f"sign-off's power figure is {signoff_mw:.3f} mW")

        title = f"Power of run {arguments.run}" if arguments.run else "Power"
        say(f"{title}, generated by scripts/power_report.py (make power-report) from sign-off's power table, "
            "activity file and report.json and from the final netlist and database.")
        say()
        say(f"Workload power at TT, as sign-off reports it: {signoff_mw:.3f} mW. The table holds "
            f"{len(power)} instances, {len(physical)} of them tap, fill and decap cells at zero, which are left out.")
        say()

        # Power by class
        say("Power by class")
        say()
        rows = []
        view = total["SRAMs"]
        rows.append(["SRAMs", count["SRAMs"], mw(view + assumed)])
        for group in CLASSES[1:]:
            rows.append([group, count[group], mw(total[group])])
        standard = sum(total[group] for group in CLASSES[1:])
        rows.append(["total", sum(count.values()), mw(file_total + assumed)])
        lines.extend(table(["class", "cells", "mW"], rows))
        say()
        say(f"SRAMs: {mw(view)} mW of the view at the workload's activity plus {arguments.sram_mw:g} mW assumed for "
            f"each of {count['SRAMs']} ({mw(assumed)} mW), which sign-off adds and instances.tsv does not hold.")
        say(f"Standard cells (every class but the SRAMs): {count.total() - count['SRAMs']} cells, {mw(standard)} mW.")
        flops_by_cell = collections.Counter(re.sub(r"_ASAP7.*", "", design.cells[name])
                                            for name, group in kind.items() if group == "flops")
        spare_flops = sum(1 for name, group in kind.items() if group == "flops" and name.startswith("spare_"))
        say("Flops: " + ", ".join(f"{cell} {number}" for cell, number in sorted(flops_by_cell.items())) +
            f". The {spare_flops} spare flops sit on the clock tree and count here.")
        named = collections.Counter()
        named_power = collections.defaultdict(float)
        for name in clock_buffers:
            prefix = re.match(r"clkbuf_leaf_|clkbuf_|delaybuf_|memory_clock_buffer_|clock_split_buffer_|", name).group(0)
            named[prefix or "other"] += 1
            named_power[prefix or "other"] += power[name][1][3]
        say("Clock buffers: every buffer and inverter between core_clk or apb_clk and a clock pin of a flop or SRAM, "
            "through the clock gates. By name: " + ", ".join(
                f"{prefix.rstrip('_')}* {named[prefix]} ({mw(named_power[prefix])} mW)" for prefix in
                ("clkbuf_leaf_", "clkbuf_", "delaybuf_", "memory_clock_buffer_", "clock_split_buffer_", "other")
                if named[prefix]) + ".")
        say("Clock gates and spares: the ICG cells and every spare_* cell that is not a flop. The tie cells "
            "outside the spare clusters draw nothing and count as combinational logic.")
        if stray:
            say("Clock nets reach other pins: " +
                ", ".join(f"{pin} {number}" for pin, number in sorted(stray.items())) + ".")
        say()

        # Compare with sign-off's own groups
        figures = json.load(open(summary_path))["figures"]
        gate_power = sum(power[name][1][3] for name in design.cells if liberty[design.cells[name]]["gate"])
        groups = [("clock_power_mw", "clock buffers and clock gates", total["clock buffers"] + gate_power),
                  ("sequential_power_mw", "flops", total["flops"]),
                  ("combinational_power_mw", "combinational logic, hold buffers and spares",
                   total["combinational logic"] + total["hold buffers"] + total["clock gates and spares"]
                   - gate_power),
                  ("macro_power_mw", "SRAMs", view + assumed)]
        rows = []
        for key, classes, value in groups:
            if key in figures:
                rows.append([key, classes, f"{figures[key]:.3f}", mw(value)])
        if rows:
            say("Sign-off's own groups against these classes")
            say()
            lines.extend(table(["report.json figure", "classes", "sign-off mW", "classes mW"], rows, left=2))
            say()

        # Units reached from each combinational cell
        progress(NAME, "assigning combinational cells to units")
        gate_units = {}
        for name, (output, _) in gates.items():
            units = {unit_of(sink) for sink, branch in branch_of.items() if branch.startswith(name + " (")}
            gate_units[name] = sum(1 << UNIT_NAMES.index(unit) for unit in units) or 1 << UNIT_NAMES.index(TOP)

        def endpoint(name, pin):
            if not name:
                return PORT_BIT
            group = kind[name]
            cell = liberty[design.cells[name]]
            if group in ("flops", "SRAMs"):
                return 0 if pin in cell["clocks"] else 1 << UNIT_NAMES.index(unit_of(name))
            if cell["gate"]:
                return 0 if pin in cell["clocks"] else gate_units.get(name, 0)
            return None

        def walkable(name):
            return name and kind[name] in ("combinational logic", "hold buffers")

        def forward_children(net):
            return [output for name, _ in design.sinks[net] if walkable(name) for output in design.outputs(name)]

        def forward_value(net, memo):
            mask = 0
            for name, pin in design.sinks[net]:
                reached = endpoint(name, pin)
                if reached is not None:
                    mask |= reached
                elif walkable(name):
                    for output in design.outputs(name):
                        mask |= memo.get(output, 0)
            return mask

        combinational = [name for name, group in kind.items() if group == "combinational logic"]
        roots = [output for name in combinational for output in design.outputs(name)]
        reach = cone(roots, forward_children, forward_value)
        unit_cells = collections.defaultdict(float)
        unit_power = collections.defaultdict(float)
        shared = collections.Counter()
        unloaded = []
        spread = collections.Counter()
        for name in combinational:
            mask = 0
            for output in design.outputs(name):
                mask |= reach.get(output, 0)
            units = bits(mask)
            if not units:
                if mask & PORT_BIT:
                    units = [UNIT_NAMES.index(TOP)]
                else:
                    unloaded.append(name)
                    continue
            share = 1.0 / len(units)
            spread[len(units)] += 1
            for unit in units:
                unit_cells[UNIT_NAMES[unit]] += share
                unit_power[UNIT_NAMES[unit]] += share * power[name][1][3]
                if len(units) > 1:
                    shared[UNIT_NAMES[unit]] += 1

        flop_cells = collections.Counter()
        flop_power = collections.defaultdict(float)
        flop_toggles = collections.defaultdict(float)
        missing_activity = []
        for name, group in kind.items():
            if group != "flops":
                continue
            unit = unit_of(name)
            flop_cells[unit] += 1
            flop_power[unit] += power[name][1][3]
            toggles = activity.get(f"{name}.QN")
            if toggles is None:
                missing_activity.append(name)
            else:
                flop_toggles[unit] += toggles
        if missing_activity:
            raise CheckError(f"{len(missing_activity)} flops have no QN activity, such as {missing_activity[0]}")

        say("Power by unit")
        say()
        rows = []
        for unit in UNIT_NAMES:
            rate = flop_toggles[unit] / flop_cells[unit] / arguments.frequency if flop_cells[unit] else 0.0
            rows.append([unit, flop_cells[unit], mw(flop_power[unit]), f"{unit_cells[unit]:.0f}",
                         shared[unit], mw(unit_power[unit]), mw(flop_power[unit] + unit_power[unit]), f"{rate:.4f}"])
        unloaded_power = sum(power[name][1][3] for name in unloaded)
        if unloaded:
            rows.append(["no load", 0, mw(0), len(unloaded), 0, mw(unloaded_power), mw(unloaded_power), ""])
        rows.append(["total", sum(flop_cells.values()), mw(sum(flop_power.values())),
                     f"{sum(unit_cells.values()) + len(unloaded):.0f}", "",
                     mw(sum(unit_power.values()) + unloaded_power),
                     mw(sum(flop_power.values()) + sum(unit_power.values()) + unloaded_power), ""])
        lines.extend(table(["unit", "flops", "flop mW", "comb cells", "shared", "comb mW", "total mW",
                            "toggles/cycle"], rows))
        say()
        say("Each flop counts in the unit of its name. Each combinational cell counts in the units of the registers "
            "that it reaches through combinational cells and hold buffers: their data and scan pins, the SRAMs' "
            "inputs, and a clock gate's enable, which counts for the registers behind the gate. A cell that "
            "reaches several units is split evenly between them, in its count and its power, and \"shared\" "
            "counts such cells for each unit. A cell that reaches only output ports counts in the top level. "
            f"{sum(number for units, number in spread.items() if units > 1)} cells are split: "
            + ", ".join(f"{number} between {units}" for units, number in sorted(spread.items()) if units > 1) + ".")
        if unloaded:
            say(f"{len(unloaded)} combinational cells reach no register or port ({mw(unloaded_power)} mW), "
                "such as " + ", ".join(sorted(unloaded)[:3]) + ".")
        say(f"The toggle rate is the mean of the flops' QN transitions per second over {arguments.frequency:.4g} Hz. "
            "SRAMs, hold buffers and the clock network are not in this table.")
        say()

        # Clock buffers by branch and level
        rows = []
        branches = sorted(set(branch for branch, _ in clock_buffers.values()) | set(branch_of.values()),
                          key=lambda branch: (not branch.endswith("free tree"), branch))
        role = {}
        for name in clock_buffers:
            drives_sinks = any(sink and kind[sink] in ("flops", "SRAMs") for sink, _ in
                               design.sinks[design.outputs(name)[0]])
            if name.startswith("delaybuf_"):
                role[name] = "delay"
            elif name.startswith("clkbuf_leaf_") or drives_sinks:
                role[name] = "leaf"
            else:
                role[name] = "trunk"
        for branch in branches:
            members = [name for name, (home, _) in clock_buffers.items() if home == branch]
            roles = collections.Counter(role[name] for name in members)
            sinks = sum(1 for home in branch_of.values() if home == branch)
            rows.append([branch, sinks, roles["leaf"], roles["trunk"], roles["delay"],
                         mw(sum(power[name][1][3] for name in members))])
        rows.append(["total", len(branch_of), *(sum(1 for name in clock_buffers if role[name] == part)
                                                for part in ("leaf", "trunk", "delay")),
                     mw(sum(power[name][1][3] for name in clock_buffers))])
        say("Clock buffers by branch")
        say()
        lines.extend(table(["branch", "sinks", "leaf", "trunk", "delay", "mW"], rows))
        say()
        say("A branch is the clock gate above a buffer, named with its output net, or the free tree of a clock "
            "port. Sinks are the flops and SRAMs that the branch clocks. A leaf is a clkbuf_leaf_* buffer or any "
            "buffer that drives sinks, a delay buffer is a delaybuf_* buffer, and the rest are trunk buffers. "
            f"{sum(1 for name in clock_buffers if name.startswith('clkbuf_') and 'leaf' not in name and role[name] == 'leaf')} "
            "clkbuf_* buffers outside the clkbuf_leaf_* names drive sinks and count as leaves.")
        say()
        rows = []
        for level in sorted({level for _, level in clock_buffers.values()}):
            members = [name for name, (_, depth) in clock_buffers.items() if depth == level]
            types = collections.Counter(re.sub(r"_ASAP7.*", "", design.cells[name]) for name in members)
            rows.append([level, len(members), ", ".join(f"{cell} {number}" for cell, number in sorted(types.items())),
                         mw(sum(power[name][1][3] for name in members))])
        say("Clock buffers by level")
        say()
        lines.extend(table(["level", "buffers", "cells", "mW"], rows, left=0))
        say()
        say("The level counts the clock buffers from the branch's root (the gate's output or the port) down to "
            "the buffer, the first being 1.")
        say()

        # Hold buffers by the pins they serve
        progress(NAME, "sorting the hold buffers")
        holds = [name for name, group in kind.items() if group == "hold buffers"]

        def sink_pins(name):
            found = []
            stack = [design.outputs(name)[0]]
            while stack:
                for sink, pin in design.sinks[stack.pop()]:
                    if sink and kind[sink] == "hold buffers":
                        stack.append(design.outputs(sink)[0])
                    else:
                        found.append((sink, pin))
            return found

        branch_names = sorted(set(branch_of.values())) + ["input ports"]

        def branch_bit(name):
            return 1 << branch_names.index(branch_of.get(name, "input ports"))

        def backward_children(net):
            name, _ = design.driver.get(net, ("", ""))
            return design.inputs(name) if walkable(name) else []

        def backward_value(net, memo):
            if net not in design.driver:
                return 0
            name, pin = design.driver[net]
            if not name:
                return 1 << branch_names.index("input ports")
            if kind[name] in ("flops", "SRAMs"):
                return branch_bit(name) if name in branch_of else 0
            if walkable(name):
                mask = 0
                for net_in in design.inputs(name):
                    mask |= memo.get(net_in, 0)
                return mask
            return 0

        launch = cone([design.inputs(name)[0] for name in holds], backward_children, backward_value)

        def capture_value(net, memo):
            mask = 0
            for name, pin in design.sinks[net]:
                if not name:
                    continue
                if kind[name] in ("flops", "SRAMs"):
                    if pin not in liberty[design.cells[name]]["clocks"] and name in branch_of:
                        mask |= branch_bit(name)
                elif walkable(name):
                    for output in design.outputs(name):
                        mask |= memo.get(output, 0)
            return mask

        capture = cone([output for name in holds for output in design.outputs(name)], forward_children,
                       capture_value)
        hold_class = {}
        straight = 0
        port_bit = 1 << branch_names.index("input ports")
        for name in holds:
            pins = sink_pins(name)
            if any(sink and kind[sink] == "flops" and pin == "SI" for sink, pin in pins):
                hold_class[name] = "scan inputs"
                net = design.inputs(name)[0]
                while True:
                    driver, pin = design.driver.get(net, ("", ""))
                    if driver and kind[driver] == "hold buffers":
                        net = design.inputs(driver)[0]
                        continue
                    if driver and kind[driver] == "flops":
                        straight += 1
                    break
                continue
            if any(sink and kind[sink] == "SRAMs" for sink, _ in pins):
                hold_class[name] = "SRAM inputs"
                continue
            launched = launch.get(design.inputs(name)[0], 0)
            captured = capture.get(design.outputs(name)[0], 0)
            if launched & port_bit:
                hold_class[name] = "input ports"
            elif bin(launched | captured).count("1") > 1:
                hold_class[name] = "between branches"
            else:
                hold_class[name] = "others"
        rows = []
        for group in ("scan inputs", "SRAM inputs", "input ports", "between branches", "others"):
            members = [name for name, home in hold_class.items() if home == group]
            rows.append([group, len(members), mw(sum(power[name][1][3] for name in members))])
        rows.append(["total", len(holds), mw(sum(power[name][1][3] for name in holds))])
        say("Hold buffers by the pins they serve")
        say()
        lines.extend(table(["sink", "buffers", "mW"], rows))
        say()
        say("Each hold buffer is followed through further hold buffers to the pins it drives. A buffer that "
            "reaches a scan flop's SI pin counts under scan inputs, then one that reaches an SRAM pin under SRAM "
            "inputs. The others are traced back through hold buffers and combinational cells to the registers "
            "that launch into them and forward to the registers that capture: a launch from an input port "
            "counts under input ports, and a launch or capture on more than one clock branch under between "
            f"branches. Of the scan-input buffers, {straight} are fed straight from the previous flop's QN "
            "through hold buffers alone.")
        say()

        # Leakage at TT and SS
        progress(NAME, "running OpenROAD for the leakage at SS")
        os.makedirs(arguments.work, exist_ok=True)
        leakage_path = os.path.join(arguments.work, "leakage_SS.tsv")
        if os.path.exists(leakage_path):
            os.remove(leakage_path)
        environment = dict(os.environ, DB=database_path, ACTIVITY=activity_path, LEAKAGE=leakage_path,
                           FLOW_BUILD=arguments.work)
        output = run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
                      os.path.join(ROOT, "scripts", "power_leakage.tcl")], 900,
                     log=os.path.join(arguments.work, "power_leakage.log"), env=environment)
        counted = re.search(r"annotated (\d+) of (\d+) connected pins", output)
        if not counted or "wrote" not in output:
            raise CheckError("OpenROAD did not finish the leakage table")
        annotated, connected = int(counted.group(1)), int(counted.group(2))
        if annotated < 0.95 * connected:
            raise CheckError(f"the activity file annotated only {annotated} of {connected} pins at SS")
        slow = read_leakage(leakage_path)
        unlisted = sorted(set(slow) - set(power))
        if unlisted:
            raise CheckError(f"{len(unlisted)} instances of the database are not in instances.tsv, "
                             f"such as {unlisted[0]}")
        unplaced = sorted(set(power) - set(slow))
        if unplaced:
            raise CheckError(f"{len(unplaced)} instances of instances.tsv are not in the database, "
                             f"such as {unplaced[0]}")
        unmodelled = [name for name in design.cells if slow.get(name) is None]
        if unmodelled:
            raise CheckError(f"{len(unmodelled)} instances have no SS leakage, such as {unmodelled[0]}")
        rows = []
        for group in CLASSES:
            members = [name for name, home in kind.items() if home == group]
            rows.append([group, count[group], mw(sum(power[name][1][2] for name in members)),
                         mw(sum(slow[name] for name in members))])
        standard_names = [name for name, group in kind.items() if group != "SRAMs"]
        typical_total = sum(power[name][1][2] for name in standard_names)
        slow_total = sum(slow[name] for name in standard_names)
        rows.append(["standard cells", len(standard_names), mw(typical_total), mw(slow_total)])
        say("Cell leakage")
        say()
        lines.extend(table(["class", "cells", "TT mW", "SS 100 C mW"], rows))
        say()
        say(f"TT comes from instances.tsv. SS comes from OpenROAD's STA with the SS Liberty of the L, SL and R cells "
            f"({os.path.basename(liberty_files(flow_home)[0])} and the rest of that set), the final database and "
            f"the sign-off activity file, which annotated {annotated} of {connected} connected pins "
            "(scripts/power_leakage.tcl). The SRAM has a typical view only, so its "
            "row repeats that view at both corners and is an estimate.")
    except CheckError as error:
        fail(NAME, str(error))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{NAME}: PASS: {mw(file_total + assumed)} mW in all, standard cells {mw(standard)} mW, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
