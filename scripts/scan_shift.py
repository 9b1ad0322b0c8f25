#!/usr/bin/env python3
"""Scan chains of a tmu netlist, traced from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

CLOCKS = ("clk", "clk_csr")
CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    inputs = set()
    for direction, high, low, name in PORT.findall(text):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        if direction == "input":
            inputs.update(bits)
    instances = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if not net.startswith("{")}
        instances[name] = (cell, pins)
        if cell in cells:
            for pin, net in pins.items():
                if cells[cell]["pins"][pin]["direction"] == "output":
                    drivers[net] = (name, pin)
    for port in inputs:
        drivers[port] = (None, port)
    aliases = {net_name(target): net_name(source) for target, source in ASSIGN.findall(text)}
    return instances, drivers, aliases


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: match.group(0) if match.group(0) in ("not", "and", "or")
                        else str(int(values[match.group(0)])), expression)
    return bool(eval(expression))


def buffer_sense(cell):
    """1 for a buffer, -1 for an inverter, 0 for anything else."""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["sequential"] or cell["clock_gate"]:
        return 0
    function = cell["pins"][outputs[0]]["function"]
    high = evaluate(function, {inputs[0]: 1})
    low = evaluate(function, {inputs[0]: 0})
    return 1 if high and not low else -1 if low and not high else 0


def is_scan_flop(cell):
    return any(item["kind"] == "ff" for item in cell["sequential"]) and {"SI", "SE"} <= set(cell["pins"])


def scan_inversion(cell, pin):
    """True when the output pin shows the complement of SI one clock later."""
    flop = next(item for item in cell["sequential"] if item["kind"] == "ff")
    values = {name: 0 for name in cell["pins"]}
    values.update(SI=1, SE=1)
    state = evaluate(flop["next_state"], values)
    values[flop["states"][0]] = state
    if len(flop["states"]) > 1:
        values[flop["states"][1]] = not state
    return not evaluate(cell["pins"][pin]["function"], values)


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances, self.drivers, self.aliases = read_netlist(netlist, cells)
        self.senses = {name: buffer_sense(cell) for name, cell in cells.items()}
        self.clock_roots = {}

    def source(self, net):
        """Driver of net through buffers and inverters: (instance or None, pin or port, inverted)."""
        inverted = False
        seen = set()
        while True:
            if net in seen:
                return None, None, inverted
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return None, None, inverted
            instance, pin = self.drivers[net]
            if instance is None:
                return None, pin, inverted
            cell, pins = self.instances[instance]
            sense = self.senses.get(cell, 0)
            if sense == 0:
                return instance, pin, inverted
            inverted ^= sense < 0
            net = next(net for other, net in pins.items() if other != pin)

    def clock_root(self, net):
        """(root port, inversions, gates on the way, problem or None) for a clock net."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        instance, pin, inverted = self.source(net)
        if instance is None:
            result = (pin, int(inverted), 0, None if pin in CLOCKS else f"clock net {net} starts at {pin}")
        else:
            cell_name, pins = self.instances[instance]
            cell = self.cells.get(cell_name)
            if cell is None or cell["clock_gate"] is None:
                result = (None, 0, 0, f"clock net {net} passes through {instance} ({cell_name})")
            else:
                role = {key: name for name, data in cell["pins"].items() for key in data["clock_gate"]}
                root, inversions, gates, problem = self.clock_root(pins[role["clock_gate_clock_pin"]])
                result = (root, inversions + int(inverted), gates + 1, problem)
        self.clock_roots[net] = result
        return result

    def on_scan_enable(self, net):
        instance, pin, inverted = self.source(net)
        return instance is None and pin == "scan_en" and not inverted

    def trace(self, chain):
        """Flops from scan_in to scan_out, the number of inversions, and a problem or None."""
        flops = []
        inversions = 0
        net = f"scan_out[{chain}]"
        while True:
            instance, pin, inverted = self.source(net)
            inversions += inverted
            if instance is None:
                if pin == f"scan_in[{chain}]":
                    return flops[::-1], inversions, None
                return flops[::-1], inversions, f"reaches {pin or 'an undriven net'} at net {net}"
            cell_name, pins = self.instances[instance]
            cell = self.cells.get(cell_name)
            if cell is None or not is_scan_flop(cell) or pin == "SI":
                return flops[::-1], inversions, f"reaches {instance}/{pin} ({cell_name}) at net {net}"
            if instance in flops:
                return flops[::-1], inversions, f"loops at {instance}"
            flops.append(instance)
            inversions += scan_inversion(cell, pin)
            net = pins["SI"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="cells.json from gate_cells.py")
    parser.add_argument("plusargs", help="file for the testbench's chain settings")
    options = parser.parse_args()

    with open(options.cells) as handle:
        cells = json.load(handle)
    design = Design(options.netlist, cells)
    problems = []

    # Flops and clock gates
    scan_flops = set()
    gates = []
    for name, (cell_name, pins) in design.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if is_scan_flop(cell):
            scan_flops.add(name)
        elif any(item["kind"] == "ff" for item in cell["sequential"]):
            problems.append(f"flop {name} ({cell_name}) has no scan input")
        if cell["clock_gate"] is not None:
            gates.append(name)

    # Scan enable at every flop and clock gate
    enable_missing = [name for name in sorted(scan_flops)
                      if not design.on_scan_enable(design.instances[name][1].get("SE", ""))]
    gate_missing = []
    for name in gates:
        cell_name, pins = design.instances[name]
        test = [pin for pin, data in cells[cell_name]["pins"].items() if "clock_gate_test_pin" in data["clock_gate"]]
        if not test or not design.on_scan_enable(pins.get(test[0], "")):
            gate_missing.append(name)
    print(f"scan enable: {len(scan_flops) - len(enable_missing)} of {len(scan_flops)} scan flops, "
          f"{len(gates) - len(gate_missing)} of {len(gates)} clock gates on scan_en")
    for name in enable_missing[:10]:
        problems.append(f"scan flop {name} has SE off scan_en")
    for name in gate_missing[:10]:
        problems.append(f"clock gate {name} has its test pin off scan_en, so its flops do not shift")
    if len(enable_missing) + len(gate_missing) > 20:
        problems.append(f"{len(enable_missing)} flops and {len(gate_missing)} clock gates off scan_en in all")

    # Chains
    stitched = {}
    lines = []
    for chain in range(CHAINS):
        flops, inversions, problem = design.trace(chain)
        if problem:
            problems.append(f"chain {chain}: {problem} after {len(flops)} flops")
            continue
        roots = {}
        gated = 0
        for name in flops:
            cell_name, pins = design.instances[name]
            root, clock_inversions, gate_count, clock_problem = design.clock_root(pins["CLK"])
            flop = next(item for item in cells[cell_name]["sequential"] if item["kind"] == "ff")
            falling = flop["clocked_on"].strip("() ").startswith("!")
            if clock_problem:
                problems.append(f"chain {chain}: {name}: {clock_problem}")
            elif (clock_inversions + falling) % 2:
                problems.append(f"chain {chain}: {name} takes the falling edge of {root}")
            roots[root] = roots.get(root, 0) + 1
            gated += gate_count > 0
            if name in stitched:
                problems.append(f"{name} is on chains {stitched[name]} and {chain}")
            stitched[name] = chain
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {chain}: flops on clocks {roots}")
            continue
        root = next(iter(roots))
        print(f"chain {chain}: {len(flops)} flops on {root}, {gated} behind clock gates, "
              f"{inversions} inversions ({'inverting' if inversions % 2 else 'true'}), {flops[0]} to {flops[-1]}")
        lines += [f"+chain{chain}_length={len(flops)}", f"+chain{chain}_invert={inversions % 2}",
                  f"+chain{chain}_clock={CLOCKS.index(root)}"]

    unstitched = sorted(scan_flops - set(stitched))
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops on no chain, such as {unstitched[0]}")
    print(f"chains: {len(stitched)} of {len(scan_flops)} scan flops stitched")

    for problem in problems:
        print(f"TRACE FAIL {problem}")
    if problems:
        sys.exit(1)
    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
