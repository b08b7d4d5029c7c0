#!/usr/bin/env python3
# Reach of a size-1 driver at the slow corner, and the spare-island pitch that follows.
# Usage: spare_reach.py [--figures], which prints the reach and the pitch alone
import os
import re
import sys

SLEW_LIMIT = 0.5
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")

# Drivers whose nets a fix extends, with the median load of their nets on release
# 1.5's routed lpc5 (fF, extracted at the slow rules). dfrtp_1 is not in the
# netlist and takes the load of its scan twin.
DRIVERS = (
    ("sdfxtp_1", "Q", 12.0),
    ("sdfrtp_1", "Q", 13.8),
    ("dfrtp_1", "Q", 13.8),
    ("nand2_1", "Y", 5.3),
    ("inv_1", "Y", 6.6),
)

# Common size-1 drivers left out of the pitch. A buffer repeats the signal of
# its input net, which a fix can tap instead. The complex gates reach under
# 40 um, which no island grid can serve, so a fix takes their signal after the
# cell that reads it (their median fanout is 1).
OTHERS = (
    ("buf_1", "X", 7.9),
    ("nor2_1", "Y", 5.0),
    ("a21oi_1", "Y", 3.4),
    ("o21ai_1", "Y", 4.7),
    ("xor2_1", "X", 3.4),
)

ISLAND_CELLS = ("buf_4", "inv_2", "nand2_2", "nor2_2", "and2_2", "or2_2", "a21oi_2", "o21ai_2",
                "mux2_2", "xor2_1", "diode_2")

PREFIX = "sky130_fd_sc_hd__"


def environment_path(variable, *parts):
    if variable not in os.environ:
        sys.exit(f"spare reach: {variable} is not set")
    path = os.path.join(os.environ[variable], *parts)
    if not os.path.isfile(path):
        sys.exit(f"spare reach: cannot read {path}")
    return path


def group_body(text, start):
    depth, index, quoted = 1, start, False
    while depth:
        char = text[index]
        if quoted:
            if char == "\\":
                index += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def subgroups(body, kind, name=None):
    found, depth, index = [], 0, 0
    pattern = re.compile(r'%s\s*\(\s*"?([^")]*?)"?\s*\)\s*\{' % kind)
    for match in re.finditer(r'[{}]|\b%s\s*\(' % kind, body):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif depth == 0 and match.start() >= index:
            head = pattern.match(body, match.start())
            if head and (name is None or head.group(1) == name):
                inner = group_body(body, head.end())
                found.append((head.group(1), inner))
                index = head.end() + len(inner)
    return found


def attribute(body, name):
    depth = 0
    for match in re.finditer(r'[{}]|\b%s\s*:\s*"?([^;"]*)"?\s*;' % name, body):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
        elif depth == 0:
            return match.group(1).strip()
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(PREFIX + name), self.text)
            if not match:
                sys.exit(f"spare reach: the Liberty has no {PREFIX}{name}")
            self.cells[name] = group_body(self.text, match.end())
        return self.cells[name]

    def pins(self, name):
        return subgroups(self.cell(name), "pin")

    def transition_tables(self, name, pin):
        bodies = [body for pin_name, body in self.pins(name) if pin_name == pin]
        if len(bodies) != 1:
            sys.exit(f"spare reach: {name} has no pin {pin}")
        tables = []
        for _, timing in subgroups(bodies[0], "timing"):
            for kind in ("rise_transition", "fall_transition"):
                for _, table in subgroups(timing, kind):
                    slews = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                    loads = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
                    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                    if not (slews and loads and values):
                        sys.exit(f"spare reach: a {kind} table of {name} {pin} gives no indices")
                    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                    tables.append((numbers(slews.group(1)), numbers(loads.group(1)), rows))
        if not tables:
            sys.exit(f"spare reach: {name} {pin} has no transition table")
        return tables


def segment(value, axis):
    for index in range(len(axis) - 2):
        if value <= axis[index + 1]:
            break
    else:
        index = len(axis) - 2
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def look_up(table, slew, load):
    slews, loads, rows = table
    row, row_share = segment(slew, slews)
    column, column_share = segment(load, loads)
    low = rows[row][column] * (1 - column_share) + rows[row][column + 1] * column_share
    high = rows[row + 1][column] * (1 - column_share) + rows[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


# Largest load (pF) at which every arc's output transition stays at the limit
def load_limit(tables):
    low, high = 0.0, max(table[1][-1] for table in tables)
    for _ in range(60):
        middle = (low + high) / 2
        if max(look_up(table, SLEW_LIMIT, middle) for table in tables) > SLEW_LIMIT:
            high = middle
        else:
            low = middle
    return low


def wire_capacitance():
    capacitance = {}
    for line in open(environment_path("FLOW_HOME", "platforms/sky130hd/setRC.tcl")):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            capacitance[match.group(1)] = float(match.group(2)) * 1000.0
    direction, layer = {}, None
    for line in open(environment_path("FLOW_HOME", "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", line)
        if match and layer:
            direction[layer] = match.group(1)
    for layer in SIGNAL_LAYERS:
        if layer not in capacitance or layer not in direction:
            sys.exit(f"spare reach: no capacitance or direction for {layer}")
    return capacitance, direction


def main():
    liberty = Liberty(environment_path("PDK_ROOT", "sky130A/libs.ref/sky130_fd_sc_hd/lib",
                                       "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    capacitance, direction = wire_capacitance()

    # A Manhattan route to the worst point of the grid runs as far across as
    # down, each way on the heavier of its two layers
    worst = {way: max(capacitance[layer] for layer in SIGNAL_LAYERS if direction[layer] == way)
             for way in ("HORIZONTAL", "VERTICAL")}
    per_um = (worst["HORIZONTAL"] + worst["VERTICAL"]) / 2

    # Heaviest input pin of the island
    spare_pin, spare_name = 0.0, ""
    for name in ISLAND_CELLS:
        for pin, body in liberty.pins(name):
            if attribute(body, "direction") == "input":
                value = float(attribute(body, "capacitance")) * 1000.0
                if value > spare_pin:
                    spare_pin, spare_name = value, f"{name} {pin}"

    def reach(name, pin, typical):
        limit = load_limit(liberty.transition_tables(name, pin)) * 1000.0
        budget = limit - typical - spare_pin
        return limit, budget, budget / per_um

    rows = [(name, pin, typical, *reach(name, pin, typical)) for name, pin, typical in DRIVERS]
    worst_row = min(rows, key=lambda row: row[-1])
    pitch = 5 * int(0.9 * worst_row[-1] / 5)
    if "--figures" in sys.argv[1:]:
        print(f"{worst_row[-1]:.1f} {pitch}")
        return

    print(f"Spare reach at ss_100C_1v60: output slew limit {SLEW_LIMIT:.3f} ns, input slew {SLEW_LIMIT:.3f} ns")
    print("Wire: " + ", ".join(f"{layer} {capacitance[layer]:.3f} ({direction[layer][0]})" for layer in SIGNAL_LAYERS)
          + f" fF/um, route at {per_um:.4f} fF/um")
    print(f"Spare input: {spare_pin:.2f} fF ({spare_name}), the heaviest of the island")
    print(f"{'driver':14s} {'limit fF':>9s} {'typical fF':>11s} {'budget fF':>10s} {'reach um':>9s}")
    for name, pin, typical, limit, budget, distance in rows:
        print(f"{name + ' ' + pin:14s} {limit:9.1f} {typical:11.1f} {budget:10.1f} {distance:9.1f}")
    for name, pin, typical in OTHERS:
        limit, budget, distance = reach(name, pin, typical)
        print(f"{name + ' ' + pin:14s} {limit:9.1f} {typical:11.1f} {budget:10.1f} {distance:9.1f}  (not counted)")
    print(f"Reach: {worst_row[-1]:.1f} um, set by {worst_row[0]} {worst_row[1]}")
    print(f"Pitch: {pitch} um. The worst point of a square grid lies pitch/2 + pitch/2 from an island centre,")
    print("and the pitch is 10% under the reach, rounded down to 5 um, for islands that legalization and the")
    print("keep-outs move off their grid points")


if __name__ == "__main__":
    main()
