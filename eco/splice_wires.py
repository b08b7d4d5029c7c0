#!/usr/bin/env python3
"""Splice the routed ECO nets of the scratch route into the patched DEF."""

import argparse
import re
import sys

SECTION_START = re.compile(r"^([A-Z]+)(?: \d+)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTING_KEYWORDS = {"(", "NEW", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "MASK", "+", ";"}


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().split("\n")


def sections(lines):
    """Section name -> (first line of its entries, its END line)."""
    found = {}
    open_name = None
    for index, line in enumerate(lines):
        if open_name is None:
            match = SECTION_START.match(line)
            if match:
                open_name = match.group(1)
                start = index + 1
        elif line == "END " + open_name:
            found[open_name] = (start, index)
            open_name = None
    return found


def entries(lines, start, end):
    """Entry name -> (first line, line after the last) within a section."""
    found = {}
    name = None
    for index in range(start, end):
        stripped = lines[index].lstrip()
        if stripped.startswith("- "):
            if name is not None:
                found[name] = (first, index)
            name = stripped.split()[1]
            first = index
    if name is not None:
        found[name] = (first, end)
    return found


def connections(text):
    head = text.split("+ ROUTED")[0]
    return set(CONNECTION.findall(head))


def via_names(text):
    """Names that follow a point in the routing, which can only be vias."""
    names = set()
    if "+ ROUTED" not in text:
        return names
    tokens = text.split("+ ROUTED", 1)[1].split()
    for previous, token in zip(tokens, tokens[1:]):
        if previous == ")" and token not in ROUTING_KEYWORDS:
            names.add(token)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the edits and the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = [line.strip() for line in open(options.nets) if line.strip()]
    patched = read_lines(options.patched)
    routed = read_lines(options.routed)
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name, layout in (("NETS", patched_sections), ("VIAS", patched_sections), ("NETS", routed_sections)):
        if name not in layout:
            sys.exit("splice: a DEF has no %s section" % name)
    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])

    # Vias known to the patched layout
    known_vias = set()
    for lef in options.lef:
        known_vias.update(re.findall(r"^VIA (\S+)", open(lef).read(), re.M))
    known_vias.update(entries(patched, *patched_sections["VIAS"]))

    # Routed entries in place of the unrouted ones
    replacements = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            sys.exit("splice: net %s is missing from %s" % (
                name, options.patched if name not in patched_nets else options.routed))
        first, last = routed_nets[name]
        text = "\n".join(routed[first:last])
        old_first, old_last = patched_nets[name]
        old_text = "\n".join(patched[old_first:old_last])
        if connections(text) != connections(old_text):
            added = sorted(connections(text) - connections(old_text))
            removed = sorted(connections(old_text) - connections(text))
            print("splice: %s connections changed in the route, added %s, removed %s" % (name, added, removed))
        unknown = via_names(text) - known_vias
        if unknown:
            sys.exit("splice: net %s uses vias that the patched layout does not define: %s" % (
                name, " ".join(sorted(unknown))))
        replacements[old_first] = (old_last, routed[first:last])

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last
        else:
            output.append(patched[index])
            index += 1
    with open(options.out, "w", newline="") as handle:
        handle.write("\n".join(output))

    wired = sum(1 for last, lines in replacements.values() if any("+ ROUTED" in line for line in lines))
    print("splice: %d nets copied from the route, %d of them with wiring, into %s" % (len(replacements), wired, options.out))


if __name__ == "__main__":
    main()
