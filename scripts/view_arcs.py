#!/usr/bin/env python3
"""Port arcs of the block's timing models"""

import re
import sys

LOAD_FF = 4.0

GROUPS = [
    ("clk to ang_data, ang_valid, latest", ["ang_data", "ang_valid"], "rising_edge", max),
    ("smp_data setup to clk, largest", ["smp_data"], "setup_rising", max),
    ("smp_data hold to clk, largest", ["smp_data"], "hold_rising", max),
    ("ang_ready setup to clk", ["ang_ready"], "setup_rising", max),
    ("ang_ready hold to clk", ["ang_ready"], "hold_rising", max),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    if load <= index[0]:
        return values[0]
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


# Text of the group that opens at position, up to its closing brace
def group(text, position, where):
    depth = 1
    start = position
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            sys.exit(f"view_arcs: unbalanced braces in {where}")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position - 1]


# Read each pin's timing groups: {pin: [(timing_type, [values at LOAD_FF])]}
def read_liberty(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        body = group(text, match.end(), f"pin {name} of {path}")
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            block = group(body, timing.end(), f"a timing group of {name} in {path}")
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if kind is None:
                sys.exit(f"view_arcs: a timing group of {name} in {path} has no timing_type")
            found = []
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{", block):
                content = group(block, table.end(), f"a table of {name} in {path}")
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = numbers(re.search(r'values\(([^)]*)\)', content).group(1).replace('"', ""))
                found.append(at_load(numbers(index.group(1)) if index else [0.0], values, LOAD_FF))
            if not found:
                sys.exit(f"view_arcs: a {kind.group(1)} group of {name} in {path} has no table")
            arcs.append((kind.group(1), found))
        pins[name] = arcs
    if not pins:
        sys.exit(f"view_arcs: no pin read from {path}")
    return pins


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: view_arcs.py LIBERTY [LIBERTY ...]")
    models = [(path, read_liberty(path)) for path in sys.argv[1:]]
    print(f"port arcs at {LOAD_FF:g} fF, in ps: " + ", ".join(path for path, _ in models))
    for label, patterns, kind, pick in GROUPS:
        row = []
        for path, pins in models:
            values = [value for name, arcs in pins.items() if any(name == port or name.startswith(port + "[") for port in patterns)
                      for arc_kind, found in arcs if arc_kind == kind for value in found]
            if not values:
                sys.exit(f"view_arcs: no {kind} arc for {label} in {path}")
            row.append(f"{pick(values):.1f}")
        print(f"{label:40s} " + "  ".join(f"{value:>8s}" for value in row))


if __name__ == "__main__":
    main()
