#!/usr/bin/env python3
"""Compare an ECO's final DEF with its base: only the touched nets may differ."""

import argparse
import collections
import re
import sys

SECTION_START = re.compile(r"^([A-Z]+)(?: (\d+))? ;$")

# Sections whose entries have no name of their own
UNNAMED = {"FILLS", "BLOCKAGES", "SLOTS"}


def read_def(path):
    """Header statements, and section name -> (count, entry texts)."""
    header = []
    sections = {}
    open_name = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if open_name is None:
                match = SECTION_START.match(line)
                if match and match.group(1) != "END":
                    open_name = match.group(1)
                    count = match.group(2)
                    entries = []
                elif line.strip() and not line.startswith("#"):
                    header.append(line)
            elif line == "END " + open_name:
                sections[open_name] = (count, entries)
                open_name = None
            elif line.lstrip().startswith("- ") or not entries:
                entries.append(line)
            else:
                entries[-1] += "\n" + line
    return header, sections


def normal(section, text):
    """Entry as tokens, so that only line breaks may differ; group members in any order."""
    tokens = text.split()
    if section == "GROUPS":
        end = tokens.index("+") if "+" in tokens else len(tokens)
        tokens = tokens[:2] + sorted(tokens[2:end]) + tokens[end:]
    return " ".join(tokens)


def keyed(entries):
    found = {}
    for text in entries:
        found[text.split()[1]] = text
    return found


def short(text, size=160):
    text = " ".join(text.split())
    return text if len(text) <= size else text[:size] + " ..."


def change(before, after):
    """The first line of an entry that differs, before and after."""
    before_lines = [" ".join(line.split()) for line in before.split("\n")]
    after_lines = [" ".join(line.split()) for line in after.split("\n")]
    for old, new in zip(before_lines + [""], after_lines + [""]):
        if old != new:
            return "'%s' became '%s'" % (short(old), short(new))
    return "'%s' became '%s'" % (short(before), short(after))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--show", type=int, default=10, help="differences to list")
    options = parser.parse_args()

    touched = {line.strip() for line in open(options.nets) if line.strip()}
    base_header, base = read_def(options.base)
    final_header, final = read_def(options.final)
    differences = []

    if base_header == final_header:
        print("compare: header %d statements equal" % len(base_header))
    else:
        for before, after in zip(base_header, final_header):
            if before != after:
                differences.append("header: %s became %s" % (short(before), short(after)))
                break
        else:
            differences.append("header: %d statements became %d" % (len(base_header), len(final_header)))

    for section in sorted(set(base) | set(final)):
        if section not in base or section not in final:
            differences.append("%s: section only in the %s DEF" % (section, "base" if section in base else "final"))
            continue
        base_count, base_entries = base[section]
        final_count, final_entries = final[section]
        if section == "NETS":
            continue
        if base_count != final_count:
            differences.append("%s: count %s became %s" % (section, base_count, final_count))
        if final_count is not None and int(final_count) != len(final_entries):
            differences.append("%s: count %s for %d entries" % (section, final_count, len(final_entries)))
        if base_entries == final_entries:
            print("compare: %s %d entries equal" % (section, len(base_entries)))
            continue
        if section in UNNAMED:
            before = collections.Counter(normal(section, text) for text in base_entries)
            after = collections.Counter(normal(section, text) for text in final_entries)
            for text in sorted((before - after).elements())[:options.show]:
                differences.append("%s: entry gone: %s" % (section, short(text)))
            for text in sorted((after - before).elements())[:options.show]:
                differences.append("%s: entry new: %s" % (section, short(text)))
            if before == after:
                print("compare: %s %d entries equal, in another order" % (section, len(base_entries)))
            continue
        before = keyed(base_entries)
        after = keyed(final_entries)
        changed = 0
        for name in sorted(set(before) | set(after)):
            if name not in after:
                differences.append("%s: %s is gone" % (section, name))
            elif name not in before:
                differences.append("%s: %s is new" % (section, name))
            elif normal(section, before[name]) != normal(section, after[name]):
                differences.append("%s: %s changed, %s" % (section, name, change(before[name], after[name])))
            else:
                continue
            changed += 1
        if not changed:
            print("compare: %s %d entries equal, in another order or layout" % (section, len(base_entries)))

    # Nets: every one that was not touched keeps its connections and wiring
    base_nets = keyed(base.get("NETS", (None, []))[1])
    final_nets = keyed(final.get("NETS", (None, []))[1])
    kept = 0
    rerouted = []
    for name in sorted(set(base_nets) | set(final_nets)):
        before = base_nets.get(name)
        after = final_nets.get(name)
        if name in touched:
            if before is None or after is None or normal("NETS", before) != normal("NETS", after):
                rerouted.append(name)
            continue
        if before is None:
            differences.append("NETS: %s is new and not among the touched nets" % name)
        elif after is None:
            differences.append("NETS: %s is gone and not among the touched nets" % name)
        elif before == after or normal("NETS", before) == normal("NETS", after):
            kept += 1
        else:
            differences.append("NETS: %s changed, %s" % (name, change(before, after)))
    final_count = final.get("NETS", ("0", []))[0]
    if final_count is not None and int(final_count) != len(final_nets):
        differences.append("NETS: count %s for %d entries" % (final_count, len(final_nets)))

    for name in rerouted:
        text = final_nets.get(name, "")
        use = re.search(r"\+ USE (\S+)", text)
        pins = len(re.findall(r"\( \S+ \S+ \)", text.split("+ ROUTED")[0]))
        print("compare: rerouted %s, %s, %d pins, %s" % (
            name, use.group(1) if use else "no use given", pins,
            "routed" if "+ ROUTED" in text else "no wiring" if text else "removed"))
    missing = sorted(touched - set(base_nets) - set(final_nets))
    for name in missing:
        differences.append("NETS: touched net %s is in neither DEF" % name)
    print("compare: %d nets rerouted, %d other nets unchanged" % (len(rerouted), kept))

    if differences:
        for line in differences[:options.show]:
            print("compare: DIFFERENT %s" % line)
        if len(differences) > options.show:
            print("compare: DIFFERENT and %d more" % (len(differences) - options.show))
        print("compare: FAIL, %d differences outside the touched nets" % len(differences))
        sys.exit(1)
    print("compare: PASS, only the touched nets differ")


if __name__ == "__main__":
    main()
