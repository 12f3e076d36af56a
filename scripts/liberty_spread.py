#!/usr/bin/env python3
# ============================================================================
# liberty_spread.py  Arc differences between two timing views of a block
# ============================================================================
"""usage: liberty_spread.py BASE_LIB OTHER_LIB

Pairs the timing arcs of two Liberty views of one block by pin, arc number,
timing type and table, and prints the difference OTHER - BASE of each
table's first entry, by timing type. Only tables with the same indices are
compared. Exits 1 when a view holds no arcs or no table could be compared.
"""

import re
import statistics
import sys

PIN = re.compile(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'timing\s*\(\s*\)\s*\{')
TYPE = re.compile(r'timing_type\s*:\s*"?([^";\s]+)')
NUMBER = re.compile(r'-?\d+\.?\d*(?:[eE]-?\d+)?')
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def tables(path):
    with open(path) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    starts.append((len(text), None))
    found = {}
    for (start, pin), (end, _) in zip(starts, starts[1:]):
        body = text[start:end]
        arcs = [match.end() for match in TIMING.finditer(body)] + [len(body)]
        for number, (first, last) in enumerate(zip(arcs, arcs[1:])):
            arc = body[first:last]
            kind = TYPE.search(arc)
            for table in TABLES:
                match = re.search(table + r'\s*\([^)]*\)\s*\{(.*?)values\s*\((.*?)\)\s*;', arc, re.S)
                if not match:
                    continue
                indices = re.findall(r'index_\d\s*\("([^"]*)"', match.group(1))
                values = [float(value) for value in NUMBER.findall(match.group(2))]
                key = (pin, number, kind.group(1) if kind else "combinational", table)
                found[key] = (indices, values)
    if not found:
        sys.exit(f"FAIL {path}: no timing tables")
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit:
        sys.exit(f"FAIL {path}: no time_unit")
    return unit.group(1), found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (unit, base), (other_unit, other) = tables(sys.argv[1]), tables(sys.argv[2])
    if unit != other_unit:
        sys.exit(f"FAIL time units differ: {unit} and {other_unit}")

    spread = {}
    skipped = 0
    for key, (indices, values) in base.items():
        if key not in other or other[key][0] != indices or not values:
            skipped += 1
            continue
        spread.setdefault(key[2], []).append(other[key][1][0] - values[0])
    if not spread:
        sys.exit("FAIL no table with the same indices in both views")

    print(f"{sum(len(value) for value in spread.values())} tables compared, {skipped} with other indices or missing")
    print(f"{'timing type':22} {'tables':>6} {'mean':>8} {'min':>8} {'max':>8}  ({unit})")
    for kind in sorted(spread):
        values = spread[kind]
        print(f"{kind:22} {len(values):6} {statistics.mean(values):8.2f} {min(values):8.2f} {max(values):8.2f}")


if __name__ == "__main__":
    main()
