#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (CheckError, GATE_MODEL, MEMORY_MODEL, ROOT, Netlist, cell_models, fail, progress,
                          simulate, verdict)

NAME = "scan-shift"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
DEFAULT_CLOCKS = ",".join(["core_clk"] * 8 + ["apb_clk"])


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.all_drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                    self.all_drivers.setdefault(net, []).append(f"{name} ({cell})")
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, net in netlist.aliases.items():
            self.port_of[net] = port
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                self.port_of.setdefault(bit, bit)

    def endpoints(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, parity, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = self.port_of.get(current)
            if port and port.startswith("scan_out"):
                found.append(("port", port, parity, inverters))
            for instance, pin in self.loads.get(current, []):
                cell, pins = self.netlist.instances[instance]
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, parity, inverters))
                elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                    inverting = cell.startswith(INVERTERS)
                    pending.append((pins.get("Y"), parity ^ inverting, inverters + inverting))
        return found

    def port_drivers(self, bit):
        drivers = list(self.all_drivers.get(bit, []))
        if bit in self.netlist.aliases:
            drivers.append(f"assign from {self.netlist.aliases[bit]}")
        return drivers

    def clock_of(self, instance):
        net = self.netlist.instances[instance][1].get("CLK")
        for _ in range(200):
            if not isinstance(net, str):
                return None
            port = self.port_of.get(net)
            if port in self.netlist.ports:
                return port
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, pins = self.netlist.instances[driver[0]]
            if cell.startswith(BUFFERS + INVERTERS):
                net = pins.get("A")
            elif cell.startswith("ICG"):
                net = pins.get("CLK")
            else:
                return None
        return None

    def chain(self, index, clock):
        """Follow scan_in[index] towards scan_out[index], giving the flops, the inverters and the faults met."""
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        faults = []
        if net not in self.loads:
            return flops, inverters, [f"scan_in[{index}] drives nothing"]
        visited = set()
        stray = []
        while True:
            reached = self.endpoints(net)
            last = flops[-1] if flops else f"scan_in[{index}]"
            if not reached:
                faults.append(f"broken link after {last} (reaches no scan input and no scan_out)")
                break
            if len(reached) > 1:
                names = ", ".join(item[1] for item in reached[:4])
                faults.append(f"fork after {last} (reaches {len(reached)} scan inputs: {names})")
                break
            kind, target, inversion, count = reached[0]
            inverters += count
            if kind == "port":
                if target != f"scan_out[{index}]":
                    faults.append(f"ends on {target} instead of scan_out[{index}]")
                elif not flops:
                    faults.append("holds no flop")
                break
            if target in visited:
                faults.append(f"loops back to {target}")
                break
            visited.add(target)
            flop_clock = self.clock_of(target)
            if flop_clock != clock:
                stray.append((target, flop_clock))
            flops.append(target)
            net = self.netlist.instances[target][1].get("QN")
            if not isinstance(net, str):
                faults.append(f"flop {target} has no QN net")
                break
        if stray:
            more = f" and {len(stray) - 1} more" if len(stray) > 1 else ""
            faults.insert(0, f"flop {stray[0][0]} clocked by {stray[0][1]} instead of {clock}{more}")
        return flops, inverters, faults


def expected_lengths(clocks, counts):
    """Deal the scan flops of each clock out to its chains as the scan stitching does."""
    lengths = []
    for index, clock in enumerate(clocks):
        total = clocks.count(clock)
        share = clocks[:index].count(clock)
        flops = counts.get(clock, 0)
        lengths.append((share + 1) * flops // total - share * flops // total)
    return lengths


RESULT = re.compile(r"chain (\d+): (\d+) flops expected, (none|\d+) found( with the opposite polarity)?, "
                    r"(inverting|non-inverting), (\d+) bits compared, (\d+) mismatches(?:, first at bit (\d+))?")


def shift_fault(match):
    """Describe a chain that did not return its pattern, or give None."""
    length, found, opposite, compared, mismatches, first = (
        int(match.group(2)), match.group(3), match.group(4), int(match.group(6)), int(match.group(7)),
        match.group(8))
    if compared <= length:
        return "not shifted"
    if mismatches == 0:
        return None
    if found == "none":
        seen = "no length found"
    else:
        seen = f"length found {found}" + (" with the opposite polarity" if opposite else "")
    return f"{mismatches} of {compared} shifted bits wrong from bit {first} ({seen})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", default=DEFAULT_CLOCKS, help="clock port of each chain, in chain order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        # Count the scan flops of each clock
        progress(NAME, f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        tracer = Tracer(netlist)
        clocks = arguments.clocks.split(",")
        # The spare flops (spare_*) stand on no chain until a metal-only change takes one;
        # scripts/check_spares.tcl checks them
        spare_flops = [name for name, (cell, _) in netlist.instances.items()
                       if is_scan_flop(cell) and name.startswith("spare_")]
        scan_flops = [name for name, (cell, _) in netlist.instances.items()
                      if is_scan_flop(cell) and not name.startswith("spare_")]
        other_flops = [name for name, (cell, _) in netlist.instances.items()
                       if is_flop(cell) and not is_scan_flop(cell)]
        counts = Counter(tracer.clock_of(name) for name in scan_flops)
        lengths = expected_lengths(clocks, counts)
        elsewhere = len(scan_flops) - sum(counts[clock] for clock in set(clocks))
        progress(NAME, f"{len(scan_flops)} scan flops ("
                       + ", ".join(f"{counts[clock]} on {clock}" for clock in sorted(set(clocks)))
                       + (f", {elsewhere} on other clocks" if elsewhere else "")
                       + f"), {len(other_flops)} flops without scan, {len(spare_flops)} spare flops left out")

        # Trace every chain in the netlist
        faults = {}
        table = []
        chained = set()
        for index, clock in enumerate(clocks):
            flops, inverters, chain_faults = tracer.chain(index, clock)
            chained.update(flops)
            if not chain_faults and len(flops) != lengths[index]:
                chain_faults.append(f"{len(flops)} flops traced where {lengths[index]} are expected")
            faults[index] = chain_faults
            parity = (lengths[index] + inverters) % 2
            table.append((index, 0 if clock == "core_clk" else 1, lengths[index], parity))
            ends = f", {flops[0]} to {flops[-1]}" if flops else ""
            progress(NAME, f"chain {index} on {clock}: {len(flops)} flops traced, {lengths[index]} expected, "
                           f"{inverters} {'inverter' if inverters == 1 else 'inverters'}{ends}")
            for fault in chain_faults:
                progress(NAME, f"chain {index}: {fault}")

        # Every scan output must have exactly one driver
        for index in range(len(clocks)):
            drivers = tracer.port_drivers(f"scan_out[{index}]")
            if len(drivers) != 1:
                faults[index].append(f"scan_out[{index}] has {len(drivers)} drivers: {', '.join(drivers)}")
                progress(NAME, faults[index][-1])

        # Shift an LFSR pattern through every chain, broken ones too
        table_path = os.path.join(arguments.work, "scan_chains.txt")
        with open(table_path, "w") as handle:
            handle.write(f"{len(table)}\n")
            for row in table:
                handle.write(" ".join(str(value) for value in row) + "\n")
        models = cell_models(arguments.work)
        progress(NAME, "simulating the shift in Icarus")
        sources = [os.path.join(ROOT, "scripts", "scan_shift_tb.v"), arguments.netlist, models, GATE_MODEL,
                   MEMORY_MODEL]
        output = simulate("scan_shift", arguments.work, sources, "scan_shift_tb",
                          [f"+table={table_path}", f"+seed={arguments.seed}"], arguments.timeout)

        # Read the result of each chain
        results = {}
        for line in output.splitlines():
            if not line.startswith(("chain", "FAIL", "shifting")):
                continue
            progress(NAME, line)
            if line.startswith("chain"):
                match = RESULT.fullmatch(line.strip())
                if not match:
                    raise CheckError(f"unparsed line of the bench: {line.strip()}")
                results[int(match.group(1))] = match
        if sorted(results) != list(range(len(clocks))):
            verdict(NAME, output)
            raise CheckError(f"the bench gave results for {len(results)} of {len(clocks)} chains")
        problems = []
        for index in range(len(clocks)):
            shifted = shift_fault(results[index])
            chain_faults = ([shifted] if shifted else []) + faults[index]
            if chain_faults:
                problems.append(f"chain {index}: " + ", ".join(chain_faults))
        try:
            verdict(NAME, output)
        except CheckError as error:
            if not problems:
                problems.append(f"the shift failed, {error}")

        # Every scan flop must sit on a chain
        # A trace stops at its first broken link, so the flops behind it count here as well.
        unchained = [name for name in scan_flops if name not in chained]
        progress(NAME, f"{len(chained)} scan flops on the traced chains")
        if unchained:
            problems.append(f"{len(unchained)} scan flops reached from no scan_in, for example {unchained[0]}")

        if problems:
            for problem in problems[1:]:
                progress(NAME, problem)
            extra = f" ({len(problems)} faults in all)" if len(problems) > 1 else ""
            raise CheckError(problems[0] + extra)
    except CheckError as error:
        fail(NAME, str(error))
    bits = sum(int(match.group(6)) for match in results.values())
    print(f"{NAME}: PASS: {len(table)} chains return {bits} bits of an LFSR pattern after their expected length "
          f"and polarity")


if __name__ == "__main__":
    main()
