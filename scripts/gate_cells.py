#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells that a tmu netlist uses, from the kit's Liberty functions."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

LIBERTY_KINDS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

WRITE_NETLIST = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def fail(text):
    print(f"gate_cells: {text}", file=sys.stderr)
    sys.exit(1)


# Netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def used_cells(netlist):
    cells = set()
    with open(netlist) as handle:
        for match in INSTANCE.finditer(handle.read()):
            if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.add(match.group(1))
    return cells


# Liberty

STATEMENT = re.compile(
    r'\s*(?:(?P<close>\})'
    r'|(?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;'
    r'|(?P<name>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n))')


def parse_group(text, position):
    """Parse the body of one group from position; returns (children, attributes, end)."""
    children = []
    attributes = {}
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            rest = text[position:position + 60].strip()
            if not rest:
                return children, attributes, len(text)
            fail(f"Liberty syntax near '{rest}'")
        position = match.end()
        if match.group("close"):
            return children, attributes, position
        if match.group("group"):
            inner, inner_attributes, position = parse_group(text, position)
            children.append((match.group("group"), match.group("group_args").strip(), inner, inner_attributes))
        elif match.group("name"):
            attributes.setdefault(match.group("name"), match.group("value").strip('"'))
        else:
            attributes.setdefault(match.group("complex"), match.group("complex_args"))


def read_cells(wanted):
    """Liberty description of each wanted cell: pins, sequential groups, clock gating."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    tags = {name.rsplit("_", 1)[1] for name in wanted if "_ASAP7_75t_" in name}
    found = {}
    for tag in sorted(tags):
        if tag not in VT_TAGS:
            fail(f"unknown threshold tag {tag}")
        for kind in LIBERTY_KINDS:
            files = glob.glob(os.path.join(platform, f"asap7sc7p5t_{kind}_{VT_TAGS[tag]}_TT_nldm_2*.lib*"))
            if len(files) != 1:
                fail(f"expected one {kind} {VT_TAGS[tag]} TT Liberty file in {platform}, found {len(files)}")
            opener = gzip.open if files[0].endswith(".gz") else open
            with opener(files[0], "rt") as handle:
                text = re.sub(r"/\*.*?\*/", " ", handle.read().replace("\\\n", " "), flags=re.S)
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\((\w+)\)\s*\{", text)]
            for start, name in starts:
                if name not in wanted:
                    continue
                children, attributes, _ = parse_group(text, text.index("{", start) + 1)
                found[name] = describe(name, children, attributes)
    missing = sorted(set(wanted) - set(found))
    return found, missing


def describe(name, children, attributes):
    cell = {"pins": {}, "sequential": [], "clock_gate": None}
    for kind, args, inner, inner_attributes in children:
        if kind == "pin":
            cell["pins"][args] = {
                "direction": inner_attributes.get("direction", ""),
                "function": inner_attributes.get("function"),
                "clock_gate": [key for key in inner_attributes if key.startswith("clock_gate_") and key.endswith("_pin")],
            }
        elif kind in ("ff", "latch"):
            states = [state.strip() for state in args.split(",")]
            if "clear" in inner_attributes or "preset" in inner_attributes:
                fail(f"{name}: asynchronous clear or preset has no model here")
            cell["sequential"].append({"kind": kind, "states": states, **inner_attributes})
    if "clock_gating_integrated_cell" in attributes:
        cell["clock_gate"] = attributes["clock_gating_integrated_cell"]
    return cell


# Models

def verilog_expression(function, names, cell):
    if not re.fullmatch(r"[\w\s()!*+]+", function):
        fail(f"{cell}: function '{function}' uses an operator that has no translation here")
    for token in re.findall(r"[A-Za-z_]\w*", function):
        if token not in names:
            fail(f"{cell}: function '{function}' names {token}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def model(name, cell):
    pins = {pin: data for pin, data in cell["pins"].items() if data["direction"] in ("input", "output")}
    ports = [f"{data['direction']} {pin}" for pin, data in pins.items()]
    lines = [f"module {name} ({', '.join(ports)});"]
    names = set(pins)
    for sequential in cell["sequential"]:
        names.update(sequential["states"])

    if cell["clock_gate"] is not None:
        if cell["clock_gate"] != "latch_posedge_precontrol":
            fail(f"{name}: clock gate style {cell['clock_gate']} has no model here")
        role = {}
        for pin, data in pins.items():
            for key in data["clock_gate"]:
                role[key] = pin
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        gated = role["clock_gate_out_pin"]
        open_when = f"{enable} | {test}" if test else enable
        # The latch is open while the clock is low, so the enable is taken before the rising edge.
        lines += ["  reg enabled;",
                  f"  always_latch if (!{clock}) enabled = {open_when};",
                  f"  assign {gated} = {clock} & enabled;",
                  "endmodule", ""]
        return "\n".join(lines)

    for sequential in cell["sequential"]:
        state, inverse = (sequential["states"] + [""])[:2]
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        if sequential["kind"] == "ff":
            clock = sequential["clocked_on"].strip().strip("()")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!").strip()
            data = verilog_expression(sequential["next_state"], names, name)
            lines.append(f"  always @({edge} {clock}) {state} <= {data};")
        else:
            enable = verilog_expression(sequential["enable"], names, name)
            data = verilog_expression(sequential["data_in"], names, name)
            lines.append(f"  always_latch if ({enable}) {state} = {data};")

    for pin, data in pins.items():
        if data["direction"] != "output":
            continue
        if data["function"] is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(data['function'], names, name)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("out", help="folder for tmu.v, cells.v and cells.json")
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        fail(f"no file {options.design}")
    os.makedirs(options.out, exist_ok=True)
    netlist = os.path.join(options.out, "tmu.v")

    # Netlist from the database, without fill, tap and decap cells
    if options.design.endswith(".odb"):
        script = os.path.join(options.out, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(WRITE_NETLIST.format(database=os.path.abspath(options.design), netlist=netlist))
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist):
            sys.stderr.write(result.stdout + result.stderr)
            fail(f"openroad could not write the netlist of {options.design}")
    elif os.path.abspath(options.design) != os.path.abspath(netlist):
        with open(options.design) as source, open(netlist, "w") as target:
            target.write(source.read())

    # Standard cells only; the macros have their own models
    wanted = {name for name in used_cells(netlist) if "_ASAP7_75t_" in name}
    cells, missing = read_cells(wanted)
    if missing:
        fail(f"no Liberty description of {', '.join(missing)}")

    with open(os.path.join(options.out, "cells.v"), "w") as handle:
        handle.write("// Generated by scripts/gate_cells.py from the ASAP7 Liberty functions\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(model(name, cells[name]))
    with open(os.path.join(options.out, "cells.json"), "w") as handle:
        json.dump(cells, handle, indent=1, sort_keys=True)
    print(f"gate_cells: {len(cells)} cell models for {netlist}")


if __name__ == "__main__":
    main()
