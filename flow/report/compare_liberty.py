#!/usr/bin/env python3
"""Compare two Liberty timing models of the block arc by arc.

Each arc is a pin's timing group (related pin, timing type, table) and is
read at the first entry of its table, the smallest slew and load, as the
integration notes quote the models. The script prints the largest change by
arc kind and the arcs that moved more than --show ps, and fails when the two
models do not hold the same arcs or a file cannot be read.

usage: compare_liberty.py OLD.lib NEW.lib [--show PS]
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def tokens(text):
    # Words, strings and the punctuation that Liberty groups use
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_arcs(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"compare_liberty: cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []          # (group name, argument)
    attributes = []     # attributes of each open group
    arcs = {}
    items = tokens(text)
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            if not stack:
                sys.exit(f"compare_liberty: unbalanced braces in {path}")
            name, argument = stack.pop()
            values = attributes.pop()
            if name in TABLES and stack and stack[-1][0] == "timing":
                timing = attributes[-1]
                timing.setdefault("tables", {})[name] = values.get("values")
            elif name == "timing" and stack and stack[-1][0] == "pin":
                pin = stack[-1][1]
                for table, value in values.get("tables", {}).items():
                    if value is None:
                        sys.exit(f"compare_liberty: {path}: {pin} {table} has no values")
                    key = (pin, values.get("related_pin", ""), values.get("timing_type", "combinational"),
                           values.get("timing_sense", ""), table)
                    if key in arcs:
                        sys.exit(f"compare_liberty: {path}: arc {key} twice")
                    arcs[key] = value
            index += 1
            continue
        # A group: name ( args ) {
        if index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            argument = " ".join(token.strip('"') for token in items[index + 2:close] if token != ",")
            if close + 1 < len(items) and items[close + 1] == "{":
                stack.append((item, argument))
                attributes.append({})
                index = close + 2
                continue
            # A complex attribute: name ( values ) ;
            if attributes and item == "values":
                numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?",
                                     " ".join(items[index + 2:close]))
                if not numbers:
                    sys.exit(f"compare_liberty: {path}: empty values")
                attributes[-1]["values"] = float(numbers[0])
            index = close + 1
            if index < len(items) and items[index] == ";":
                index += 1
            continue
        # A simple attribute: name : value ;
        if index + 2 < len(items) and items[index + 1] == ":":
            if attributes:
                attributes[-1][item] = items[index + 2].strip('"')
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
            continue
        index += 1
    if stack:
        sys.exit(f"compare_liberty: {path} ends inside group {stack[-1][0]}")
    if not arcs:
        sys.exit(f"compare_liberty: no timing arc found in {path}")
    return arcs


def kind(key):
    pin, related, timing_type, sense, table = key
    if "constraint" in table:
        return f"{timing_type} ({table.split('_')[0]})"
    if "transition" in table:
        return "output transition"
    return "clock to output" if "edge" in timing_type else f"{timing_type} delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=float, default=1.0)
    args = parser.parse_args()
    old = read_arcs(args.old)
    new = read_arcs(args.new)
    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))[:5]
        only_new = sorted(set(new) - set(old))[:5]
        sys.exit(f"compare_liberty: the models hold different arcs: only in the first {only_old}, "
                 f"only in the second {only_new}")
    largest = {}
    for key in old:
        delta = new[key] - old[key]
        group = kind(key)
        if group not in largest or abs(delta) > abs(largest[group][0]):
            largest[group] = (delta, key)
    print(f"compare_liberty: {len(old)} arcs in both models")
    for group in sorted(largest):
        delta, key = largest[group]
        print(f"  {group:32s} largest change {delta:+8.2f} at {key[0]} from {key[1]} ({key[4]})")
    moved = sorted(((new[key] - old[key], key) for key in old if abs(new[key] - old[key]) > args.show),
                   key=lambda item: -abs(item[0]))
    print(f"compare_liberty: {len(moved)} arcs moved by more than {args.show} ps")
    for delta, key in moved[:40]:
        print(f"  {delta:+8.2f}  {key[0]} from {key[1]} {key[2]} {key[4]}")


if __name__ == "__main__":
    main()
