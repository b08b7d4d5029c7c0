#!/usr/bin/env python3
# Power and area breakdown of a routed layout from the sign-off's power run.
# Usage: power_breakdown.py SIGNOFF_DIR NETLIST.v SPLIT_DIR
import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

PDK_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(PDK_LIBS, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
CELL_LEF = os.path.join(PDK_LIBS, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
SRAM_LIB_DIR = os.path.join(PDK_LIBS, "sky130_sram_macros", "lib")

CLOCK_PORTS = ("clk_core", "clk_pix", "clk_ifm", "clk_reg", "clk_xfer")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SPLIT_COLUMNS = ("instance", "cell", "clock_pin_w", "clock_slew_rise_ns", "clock_slew_fall_ns")

# Names that the flow gives to the cells it adds
REPAIR_NAMES = re.compile(r"^(rebuffer|split|max_length|load_slew|max_cap|max_fanout|wire|antbuf|antload|repair)\d")
HOLD_NAMES = re.compile(r"^hold\d")
PORT_NAMES = re.compile(r"^(input|output)\d")
DELAY_CELLS = re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf|dlybuf|dlyb)")
PHYSICAL_CELLS = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|tapvpwrvgnd|decap|diode)")

CLASSES = (
    "clock tree buffers",
    "clock gates",
    "register clock pins",
    "registers, other",
    "combinational logic",
    "delay and hold cells",
    "reset tree buffers",
    "scan-enable tree buffers",
    "repair buffers, other",
    "port buffers",
    "taps, fill and antenna",
)


class BreakdownError(Exception):
    pass


# Input files

def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def read_table(path, columns):
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise BreakdownError(f"{path} has no column {', '.join(missing)}")
        rows = {}
        for row in reader:
            for column in columns[2:]:
                try:
                    row[column] = float(row[column])
                except (TypeError, ValueError):
                    raise BreakdownError(f"{path}: {row['instance']} has no number in {column}")
            rows[row["instance"]] = row
    if not rows:
        raise BreakdownError(f"{path} has no rows")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path} holds no activity")
    return activity


def read_liberty(path):
    """Cells with their area, pins, kind and the internal power groups of their pins."""
    group = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{')
    simple = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    complex_attribute = re.compile(r'^\s*(index_1|values)\s*\((.*)\)\s*;', re.S)
    cells = {}
    stack = []
    cell = pin = power = table = None
    pending = ""
    with open(need(path)) as handle:
        for raw in handle:
            line = pending + raw
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"area": None, "pins": {}, "sequential": False,
                                                   "clock_gate": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": None, "power": []})
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                    cell["sequential"] = True
                elif kind == "internal_power" and pin is not None:
                    power = {"when": None, "related_pin": None}
                    pin["power"].append(power)
                elif kind in ("rise_power", "fall_power") and power is not None:
                    table = power.setdefault(kind, {})
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            match = simple.match(line)
            if match:
                key, value = match.groups()
                if stack == ["library", "cell"] and key == "area":
                    cell["area"] = float(value)
                elif stack == ["library", "cell"] and key == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif len(stack) == 3 and stack[2] in ("pin", "bus") and key == "direction":
                    pin["direction"] = value
                elif stack and stack[-1] == "internal_power" and power is not None and key in ("when", "related_pin"):
                    power[key] = value
            else:
                match = complex_attribute.match(line)
                if match and table is not None and stack and stack[-1] in ("rise_power", "fall_power"):
                    numbers = re.findall(r"[-+0-9.eE]+", match.group(2).replace('"', " "))
                    table[match.group(1)] = [float(number) for number in numbers]
            for _ in range(line.count("}")):
                if not stack:
                    raise BreakdownError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "internal_power":
                    power = None
                elif kind in ("rise_power", "fall_power"):
                    table = None
    if not cells:
        raise BreakdownError(f"{path} has no cells")
    return cells


def read_lef_sizes(path):
    sizes, name = {}, None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        raise BreakdownError(f"{path} gives no cell size")
    return sizes


def read_netlist(path):
    """Instances with their pin connections, and the block's ports."""
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    ports = {}
    instances = {}
    aliases = []
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise BreakdownError(f"{path}: port declaration not understood: {statement[:80]}")
            direction, bus, high, low, name = match.groups()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\?\S+)\s*=\s*(\\?\S+)$", statement)
            if not match:
                raise BreakdownError(f"{path}: assignment not understood: {statement[:80]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        if head in ("wire", "module", "endmodule") or head.startswith("module"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise BreakdownError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in connection.findall(body):
            value = value.strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value.strip("{}").split(",")]
            else:
                nets = [net_name(value)] if value else []
            pins[pin] = [net for net in nets if net and "'" not in net]
        instances[net_name(name)] = {"cell": cell, "pins": pins}
    if not instances or not ports:
        raise BreakdownError(f"{path} holds no module with ports and instances")
    return ports, instances, aliases


def net_name(token):
    return token.strip().lstrip("\\").strip()


# Connectivity

def build_nets(ports, instances, aliases, libraries):
    drivers, loads = {}, defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for output, source in aliases:
        loads[source].append(("port", output))
    for name, instance in instances.items():
        cell = libraries.get(instance["cell"])
        if cell is None:
            raise BreakdownError(f"{name}: cell {instance['cell']} is in no Liberty file")
        for pin, nets in instance["pins"].items():
            declared = cell["pins"].get(pin)
            if declared is None:
                raise BreakdownError(f"{name}: {instance['cell']} has no pin {pin}")
            for net in nets:
                if declared["direction"] == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def is_buffer(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"] and not cell["clock_gate"]


def output_nets(instance, cell):
    return [net for pin, nets in instance["pins"].items()
            if cell["pins"][pin]["direction"] == "output" for net in nets]


def input_nets(instance, cell):
    return [net for pin, nets in instance["pins"].items()
            if cell["pins"][pin]["direction"] == "input" for net in nets]


def trace_clocks(instances, libraries, loads):
    """Clock domain of every tree cell and of every clock sink pin."""
    tree, sinks = {}, {}
    for port in CLOCK_PORTS:
        start = f"{port} free" if port == "clk_core" else port
        queue = [(port, start)]
        while queue:
            net, domain = queue.pop()
            for name, pin in loads.get(net, []):
                if name == "port":
                    continue
                instance = instances[name]
                cell = libraries[instance["cell"]]
                if cell["clock_gate"] and pin == "CLK":
                    if name in tree:
                        raise BreakdownError(f"{name} is reached by two clock trees")
                    tree[name] = ("gate", domain)
                    gated = f"{domain.split()[0]} under {gate_label(name)}"
                    queue.extend((net_out, gated) for net_out in output_nets(instance, cell))
                elif is_buffer(cell):
                    if name in tree:
                        if tree[name][1] != domain:
                            raise BreakdownError(f"{name} is on the {tree[name][1]} and {domain} trees")
                        continue
                    tree[name] = ("buffer", domain)
                    queue.extend((net_out, domain) for net_out in output_nets(instance, cell))
                else:
                    sinks[(name, pin)] = domain
    return tree, sinks


def gate_label(name):
    return ".".join(name.split(".")[:-1]) if name.count(".") >= 2 else name


def trace_control_trees(instances, libraries, drivers, clock_tree):
    """Buffers between a reset or scan-enable pin and the logic that drives it,
    with the depth of each tree in buffers."""
    tree, depth = {}, defaultdict(int)
    for name, instance in instances.items():
        cell = libraries[instance["cell"]]
        if not (cell["sequential"] or cell["clock_gate"]) or not instance["cell"].startswith("sky130_fd_sc_hd__"):
            continue
        for pin, nets in instance["pins"].items():
            if pin in ("RESET_B", "SET_B"):
                kind = "reset tree buffers"
            elif pin == "SCE":
                kind = "scan-enable tree buffers"
            else:
                continue
            for net in nets:
                levels = 0
                while net in drivers and drivers[net][0] != "port":
                    driver = drivers[net][0]
                    driver_cell = libraries[instances[driver]["cell"]]
                    if driver in clock_tree or not is_buffer(driver_cell):
                        break
                    tree.setdefault(driver, kind)
                    levels += 1
                    net = input_nets(instances[driver], driver_cell)[0]
                key = (kind, name)
                depth[key] = max(depth[key], levels)
    return tree, depth


# Units

def named_unit(name):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return None
    if parts[0] == "u_read_path":
        return parts[1]
    if parts[0].startswith("u_reset_"):
        return "u_reset_*"
    return parts[0]


def assign_units(instances, libraries, drivers, loads, fixed):
    """Unit of every cell without one in its name: the unit that most of its loads
    belong to, through the logic that follows it; else that of its drivers."""
    unit = {name: value for name, value in fixed.items() if value is not None}
    open_cells = [name for name in instances if name not in unit and name not in fixed]
    followers, waiting = defaultdict(list), {}
    for name in open_cells:
        cell = libraries[instances[name]["cell"]]
        pending = set()
        for net in output_nets(instances[name], cell):
            for load, _ in loads.get(net, []):
                if load != "port" and load not in fixed and load != name:
                    pending.add(load)
        waiting[name] = len(pending)
        for load in pending:
            followers[load].append(name)
    ready = [name for name in open_cells if waiting[name] == 0]
    done = set()
    while ready or len(done) < len(open_cells):
        if not ready:
            # A loop through logic: settle its first cell from what is known.
            ready = [next(name for name in open_cells if name not in done)]
        name = ready.pop()
        if name in done:
            continue
        done.add(name)
        votes = Counter()
        cell = libraries[instances[name]["cell"]]
        for net in output_nets(instances[name], cell):
            for load, _ in loads.get(net, []):
                if load != "port" and unit.get(load):
                    votes[unit[load]] += 1
        if votes:
            unit[name] = votes.most_common(1)[0][0]
        for follower in followers.pop(name, []):
            waiting[follower] -= 1
            if waiting[follower] == 0:
                ready.append(follower)
    # Cells that drive only ports take the unit of their drivers
    changed = True
    while changed:
        changed = False
        for name in open_cells:
            if unit.get(name):
                continue
            votes = Counter()
            cell = libraries[instances[name]["cell"]]
            for net in input_nets(instances[name], cell):
                driver = drivers.get(net, ("port", None))[0]
                if driver != "port" and unit.get(driver):
                    votes[unit[driver]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
    return unit


# Register groups

def register_group(name):
    base = re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])
    return re.sub(r"\[\d+\]", "[*]", base)


def has_load_enable(name):
    kind = name.split("$", 1)[1] if "$" in name else ""
    return bool(re.match(r"_S?DFFS?R?E_", kind))


def interpolate(index, values, point):
    if len(index) != len(values) or not index:
        raise BreakdownError("clock pin table with no index")
    if point <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if point <= index[position]:
            low, high = index[position - 1], index[position]
            share = (point - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


# Output

def table(title, header, rows, note=None):
    print()
    print(title)
    print("=" * len(title))
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for number, row in enumerate(text):
        print("  ".join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                        for column, value in enumerate(row)))
        if number == 0:
            print("  ".join("-" * width for width in widths))
    if note:
        print(note)


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def main():
    parser = argparse.ArgumentParser(description="Power and area of a signed-off layout by unit and class")
    parser.add_argument("signoff", help="sign-off output folder (power/instances.tsv, report.json, activity/)")
    parser.add_argument("netlist", help="the layout's Verilog netlist")
    parser.add_argument("split", help="folder with registers.tsv from scripts/power_split.tcl")
    parser.add_argument("--liberty", default=CELL_LIB)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--sram-lib-dir", default=SRAM_LIB_DIR)
    parser.add_argument("--quiet", type=float, default=0.01,
                        help="a register is quiet below this many Q transitions per clock cycle")
    parser.add_argument("--groups", type=int, default=25, help="register groups to list")
    arguments = parser.parse_args()

    power = read_table(os.path.join(arguments.signoff, "power", "instances.tsv"), POWER_COLUMNS)
    with open(need(os.path.join(arguments.signoff, "report.json"))) as handle:
        figures = json.load(handle).get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if figure not in figures:
            raise BreakdownError(f"report.json has no figure {figure}")
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    split = read_table(os.path.join(arguments.split, "registers.tsv"), SPLIT_COLUMNS)
    ports, instances, aliases = read_netlist(arguments.netlist)
    libraries = read_liberty(arguments.liberty)
    sizes = read_lef_sizes(arguments.lef)

    macro_cells = sorted({data["cell"] for data in instances.values()
                          if not data["cell"].startswith("sky130_fd_sc_hd__")})
    for macro in macro_cells:
        path = os.path.join(arguments.sram_lib_dir, f"{macro}_TT_1p8V_25C.lib")
        macro_library = read_liberty(path)
        if macro not in macro_library:
            raise BreakdownError(f"{path} has no cell {macro}")
        libraries[macro] = macro_library[macro]

    # Every power row must be a cell of the netlist or a physical cell
    for name, row in power.items():
        if name not in instances and not PHYSICAL_CELLS.match(row["cell"]):
            raise BreakdownError(f"{name} ({row['cell']}) is in the power table but not in the netlist")
    for name in instances:
        if name not in power:
            raise BreakdownError(f"{name} is in the netlist but has no power row")
    for name, row in power.items():
        if row["cell"] not in libraries and not PHYSICAL_CELLS.match(row["cell"]):
            raise BreakdownError(f"{name}: cell {row['cell']} is in no Liberty file")
        if row["cell"].startswith("sky130_") and row["cell"] in sizes:
            continue
        if row["cell"] not in macro_cells:
            raise BreakdownError(f"{name}: cell {row['cell']} has no size in {arguments.lef}")

    drivers, loads = build_nets(ports, instances, aliases, libraries)
    clock_tree, clock_sinks = trace_clocks(instances, libraries, loads)
    stray = [name for name in instances if name.startswith("clkbuf") and name not in clock_tree]
    if stray:
        print(f"note: {len(stray)} cells named as tree buffers are on no traced clock, such as {stray[0]}")
    control_tree, control_depth = trace_control_trees(instances, libraries, drivers, clock_tree)

    # Classes
    classes, domains = {}, {}
    registers = []
    for name, row in power.items():
        cell_name = row["cell"]
        cell = libraries.get(cell_name)
        if cell_name in macro_cells:
            classes[name] = "macro"
        elif PHYSICAL_CELLS.match(cell_name):
            classes[name] = "taps, fill and antenna"
        elif cell["sequential"]:
            classes[name] = "registers"
            registers.append(name)
            domain = clock_sinks.get((name, "CLK"))
            if domain is None:
                raise BreakdownError(f"register {name} has no traced clock")
            domains[name] = domain
        elif cell["clock_gate"]:
            classes[name] = "clock gates"
            domains[name] = clock_tree.get(name, (None, "no clock"))[1]
        elif name in clock_tree:
            classes[name] = "clock tree buffers"
            domains[name] = clock_tree[name][1]
        elif HOLD_NAMES.match(name) or DELAY_CELLS.match(cell_name):
            classes[name] = "delay and hold cells"
        elif name in control_tree:
            classes[name] = control_tree[name]
        elif REPAIR_NAMES.match(name):
            classes[name] = "repair buffers, other"
        elif PORT_NAMES.match(name):
            classes[name] = "port buffers"
        elif not cell["sequential"] and any(data["direction"] == "output" for data in cell["pins"].values()):
            classes[name] = "combinational logic"
        else:
            raise BreakdownError(f"{name} ({cell_name}) fits no class")

    missing = [name for name in registers if name not in split]
    if missing or len(split) != len(registers):
        raise BreakdownError(f"registers.tsv does not list the layout's {len(registers)} registers "
                             f"({len(missing)} missing, {len(split)} listed)")

    # Units
    fixed = {}
    for name in instances:
        kind = classes[name]
        if kind == "clock tree buffers":
            fixed[name] = "clock trees"
        elif kind in ("reset tree buffers", "scan-enable tree buffers"):
            fixed[name] = "reset and scan-enable trees"
        else:
            unit = named_unit(name)
            if unit:
                fixed[name] = unit
    units = assign_units(instances, libraries, drivers, loads, fixed)

    def unit_of(name):
        if classes[name] == "taps, fill and antenna":
            return "taps, fill and antenna"
        return units.get(name) or "not assigned"

    # Register activity
    quiet = {}
    for name in registers:
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q")
        if clock is None or output is None:
            raise BreakdownError(f"no activity for the clock or Q pin of {name}")
        rate = clock[0] / 2
        quiet[name] = rate > 0 and output[0] < arguments.quiet * rate

    # Standard cells by class
    standard = [name for name in power if classes[name] != "macro"]
    rows_by_class = defaultdict(lambda: {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0,
                                         "leakage": 0.0, "total": 0.0})
    for name in standard:
        row = power[name]
        kind = classes[name]
        if kind == "registers":
            clock_pin = split[name]["clock_pin_w"]
            if clock_pin > row["internal_w"] * 1.001 + 1e-12:
                raise BreakdownError(f"{name}: clock pin power is above the register's internal power")
            target = rows_by_class["register clock pins"]
            target["cells"] += 1
            target["internal"] += clock_pin
            target["total"] += clock_pin
            other = rows_by_class["registers, other"]
            other["area"] += sizes[row["cell"]]
            other["internal"] += row["internal_w"] - clock_pin
            other["switching"] += row["switching_w"]
            other["leakage"] += row["leakage_w"]
            other["total"] += row["total_w"] - clock_pin
            continue
        if kind == "clock tree buffers":
            kind = f"clock tree buffers, {domains[name]}"
        target = rows_by_class[kind]
        target["cells"] += 1
        target["area"] += sizes[row["cell"]]
        target["internal"] += row["internal_w"]
        target["switching"] += row["switching_w"]
        target["leakage"] += row["leakage_w"]
        target["total"] += row["total_w"]

    standard_total = sum(power[name]["total_w"] for name in standard)
    signed_standard = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
    if abs(standard_total - signed_standard) > 1e-3 * signed_standard:
        raise BreakdownError(f"standard cells add up to {mw(standard_total)} mW, the report gives "
                             f"{mw(signed_standard)} mW")
    logic_area = sum(sizes[power[name]["cell"]] for name in standard
                     if classes[name] != "taps, fill and antenna")
    antenna = [name for name in standard if "diode" in power[name]["cell"]]
    antenna_area = sum(sizes[power[name]["cell"]] for name in antenna)
    physical_area = sum(sizes[power[name]["cell"]] for name in standard
                        if classes[name] == "taps, fill and antenna")

    order = sorted(rows_by_class, key=lambda kind: (
        next(position for position, prefix in enumerate(CLASSES) if kind.startswith(prefix)), kind))
    rows = []
    for kind in order:
        data = rows_by_class[kind]
        rows.append([kind, data["cells"] or "", f"{data['area']:.0f}" if data["area"] else "",
                     mw(data["internal"]), mw(data["switching"]), mw(data["leakage"]), mw(data["total"]),
                     f"{100 * data['total'] / standard_total:.1f}"])
    rows.append(["standard cells", len(standard), f"{logic_area + physical_area:.0f}", "", "", "",
                 mw(standard_total), "100.0"])
    table("Standard cells by class", ["class", "cells", "area um2", "internal mW", "switching mW",
                                      "leakage mW", "total mW", "%"], rows,
          f"area without taps, fill and antenna: {logic_area:.0f} um2; with the {len(antenna)} antenna "
          f"diodes ({antenna_area:.0f} um2): {logic_area + antenna_area:.0f} um2\n"
          f"sign-off standard-cell power (power_mw - macro_power_mw): {mw(signed_standard)} mW")

    # Buffers that the flow added, by the name it gave them
    by_name = defaultdict(Counter)
    for name in standard:
        if classes[name] in ("delay and hold cells", "reset tree buffers", "scan-enable tree buffers",
                             "repair buffers, other", "port buffers"):
            match = re.match(r"^([a-z_]+?)_?\d", name)
            origin = match.group(1) if match and not name.startswith("_") else "from synthesis"
            data = by_name[(classes[name], origin)]
            data["cells"] += 1
            data["area"] += sizes[power[name]["cell"]]
            data["total"] += power[name]["total_w"]
    rows = [[kind, origin, data["cells"], f"{data['area']:.0f}", mw(data["total"])]
            for (kind, origin), data in sorted(by_name.items(), key=lambda item: (
                CLASSES.index(item[0][0]), -item[1]["area"]))]
    table("Buffers and delay cells by the flow's name", ["class", "name", "cells", "area um2", "total mW"], rows)

    # Standard cells by unit
    by_unit = defaultdict(lambda: Counter())
    for name in standard:
        row = power[name]
        unit = unit_of(name)
        data = by_unit[unit]
        data["cells"] += 1
        data["area"] += sizes[row["cell"]]
        data["total"] += row["total_w"]
        kind = classes[name]
        if kind == "registers":
            data["registers"] += 1
            data["clock pins"] += split[name]["clock_pin_w"]
            data["registers, other"] += row["total_w"] - split[name]["clock_pin_w"]
        elif kind == "combinational logic":
            data["logic"] += row["total_w"]
        elif kind in ("delay and hold cells", "repair buffers, other", "port buffers"):
            data["buffers"] += row["total_w"]
        else:
            data["gates"] += row["total_w"]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["total"]):
        data = by_unit[unit]
        rows.append([unit, data["cells"], f"{data['area']:.0f}", data["registers"] or "",
                     mw(data["clock pins"]), mw(data["registers, other"]), mw(data["logic"]),
                     mw(data["buffers"]), mw(data["gates"]), mw(data["total"]),
                     f"{100 * data['total'] / standard_total:.1f}"])
    table("Standard cells by unit", ["unit", "cells", "area um2", "registers", "clock pins mW",
                                     "registers other mW", "logic mW", "delay, repair, port mW",
                                     "clock cells mW", "total mW", "%"], rows,
          "Cells without a unit in their name take the unit that most of their loads belong to, "
          "through the logic after them, else that of their drivers; clock, reset and scan-enable "
          "tree buffers are rows of their own.")

    # Clock domains
    rows = []
    domain_registers = Counter(domains[name] for name in registers)
    domain_clock_pins = Counter()
    for name in registers:
        domain_clock_pins[domains[name]] += split[name]["clock_pin_w"]
    domain_tree = Counter()
    domain_tree_cells = Counter()
    for name in standard:
        if classes[name] == "clock tree buffers":
            domain_tree[domains[name]] += power[name]["total_w"]
            domain_tree_cells[domains[name]] += 1
    for domain in sorted(set(domain_registers) | set(domain_tree)):
        rows.append([domain, domain_tree_cells[domain], mw(domain_tree[domain]), domain_registers[domain],
                     mw(domain_clock_pins[domain]), mw(domain_tree[domain] + domain_clock_pins[domain])])
    table("Clock power by domain", ["domain", "tree cells", "tree mW", "registers", "clock pins mW",
                                    "tree and pins mW"], rows)

    # Reset and scan-enable trees
    rows = []
    for kind in ("reset tree buffers", "scan-enable tree buffers"):
        per_domain = defaultdict(list)
        for (tree_kind, name), levels in control_depth.items():
            if tree_kind == kind:
                per_domain[domains.get(name, "clock gates")].append(levels)
        for domain in sorted(per_domain):
            depths = per_domain[domain]
            rows.append([kind.replace(" buffers", ""), domain, len(depths), max(depths)])
    table("Reset and scan-enable trees", ["tree", "pins of the domain", "pins", "most buffer levels"], rows)

    # Clock pin split against the Liberty tables
    estimate = 0.0
    for name in registers:
        cell = libraries[power[name]["cell"]]
        groups = [group for group in cell["pins"]["CLK"]["power"] if not group.get("when")]
        if len(groups) != 1:
            raise BreakdownError(f"{power[name]['cell']} has no single clock pin power table")
        group = groups[0]
        rise = interpolate(group["rise_power"]["index_1"], group["rise_power"]["values"],
                           split[name]["clock_slew_rise_ns"])
        fall = interpolate(group["fall_power"]["index_1"], group["fall_power"]["values"],
                           split[name]["clock_slew_fall_ns"])
        estimate += activity[f"{name}.CLK"][0] / 2 * (rise + fall) * 1e-12
    measured = sum(split[name]["clock_pin_w"] for name in registers)
    print()
    print(f"Register clock pins: {mw(measured)} mW from the clock-only power run, {mw(estimate)} mW from "
          f"the Liberty CLK tables at each pin's slew and rate ({100 * (measured / estimate - 1):+.4f}%)")

    # Quiet registers
    per_unit = defaultdict(Counter)
    groups = defaultdict(lambda: {"flops": 0, "quiet": 0, "enabled": 0, "power": 0.0, "clock": 0.0,
                                  "domain": Counter(), "unit": None})
    for name in registers:
        unit = unit_of(name)
        row = power[name]
        data = per_unit[unit]
        data["flops"] += 1
        group = groups[register_group(name)]
        group["flops"] += 1
        group["unit"] = unit
        group["domain"][domains[name]] += 1
        if quiet[name]:
            data["quiet"] += 1
            data["quiet power"] += row["total_w"]
            data["quiet clock"] += split[name]["clock_pin_w"]
            group["quiet"] += 1
            group["power"] += row["total_w"]
            group["clock"] += split[name]["clock_pin_w"]
            if has_load_enable(name):
                data["enabled"] += 1
                data["enabled power"] += row["total_w"]
                group["enabled"] += 1
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -per_unit[unit]["quiet power"]):
        data = per_unit[unit]
        rows.append([unit, data["flops"], data["quiet"], data["enabled"], mw(data["quiet power"]),
                     mw(data["quiet clock"]), mw(data["enabled power"])])
    total = Counter()
    for data in per_unit.values():
        total.update(data)
    rows.append(["all", total["flops"], total["quiet"], total["enabled"], mw(total["quiet power"]),
                 mw(total["quiet clock"]), mw(total["enabled power"])])
    table(f"Registers whose Q changes on fewer than {100 * arguments.quiet:g}% of their clock cycles",
          ["unit", "registers", "quiet", "quiet with load enable", "quiet mW", "of it clock pins mW",
           "with load enable mW"], rows)

    rows = []
    ranked = sorted((group for group in groups.items() if group[1]["quiet"]), key=lambda item: -item[1]["power"])
    for group_name, data in ranked[:arguments.groups]:
        rows.append([group_name, data["domain"].most_common(1)[0][0], data["flops"], data["quiet"],
                     data["enabled"], mw(data["power"]), mw(data["clock"])])
    table("Quiet register groups", ["group", "clock", "flops", "quiet", "with load enable", "quiet mW",
                                    "clock pins mW"], rows)

    # Macros
    rows = []
    liberty_total = 0.0
    deselected_total = 0.0
    for name in sorted(name for name in power if classes[name] == "macro"):
        row = power[name]
        cell = libraries[row["cell"]]
        ports_power = []
        for clock_pin in sorted(pin for pin in cell["pins"] if pin.startswith("clk")):
            port = clock_pin[3:]
            energies = {(group.get("rise_power", {}).get("values") or [None])[0] for group in
                        cell["pins"][clock_pin]["power"]} | {(group.get("fall_power", {}).get("values") or
                                                              [None])[0] for group in cell["pins"][clock_pin]["power"]}
            if len(energies) != 1 or None in energies:
                raise BreakdownError(f"{row['cell']}: {clock_pin} energy depends on its state")
            energy = energies.pop()
            clock = activity.get(f"{name}.{clock_pin}")
            select = activity.get(f"{name}.csb{port}")
            if clock is None or select is None:
                raise BreakdownError(f"no activity for {name} {clock_pin} or csb{port}")
            ports_power.append((port, clock[0] * energy * 1e-12, select[1]))
            deselected_total += clock[0] * energy * 1e-12 * select[1]
        port_sum = sum(value for _, value, _ in ports_power)
        if abs(port_sum - row["internal_w"]) > 0.005 * row["internal_w"]:
            raise BreakdownError(f"{name}: port energies give {mw(port_sum)} mW, the table {mw(row['internal_w'])} mW")
        liberty_total += row["total_w"]
        rows.append([name, row["cell"].replace("sky130_sram_", ""),
                     *[f"{mw(value)} ({100 * (1 - deselected):.0f}%)" for _, value, deselected in ports_power],
                     mw(row["switching_w"]), mw(row["leakage_w"]), mw(row["total_w"])])
    count = len(rows)
    added = figures["macro_power_mw"] * 1e-3 - liberty_total
    table("Macros, Liberty power", ["macro", "cell", "clk0 mW (time selected)", "clk1 mW (time selected)",
                                    "switching mW",
                                    "leakage mW", "total mW"], rows,
          f"Liberty {mw(liberty_total)} mW; the sign-off adds {mw(added)} mW ({mw(added / count)} mW a macro), "
          f"{figures['macro_power_mw']:.3f} mW in all\n"
          f"clock power of the ports while deselected (csb high): {mw(deselected_total)} mW")

    print()
    print("Clock pin power of the macros' ports, by Liberty condition")
    for macro in macro_cells:
        cell = libraries[macro]
        for clock_pin in sorted(pin for pin in cell["pins"] if pin.startswith("clk")):
            for group in cell["pins"][clock_pin]["power"]:
                print(f"  {macro} {clock_pin} when \"{group.get('when')}\": rise "
                      f"{group['rise_power']['values'][0]} fall {group['fall_power']['values'][0]}")

    cell_area = figures.get("cell_area_um2")
    if cell_area is not None:
        print(f"\nsign-off cell area {cell_area:.0f} um2, this breakdown {logic_area + antenna_area:.0f} um2")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
