#!/usr/bin/env python3
# ============================================================================
# check_port_drivers.py  Output ports of a hardened level never share a net
# ============================================================================
"""Fails when two output ports of a module reach one net.

Two outputs that share a driver join the parent's nets inside the block,
which the parent's LVS reports as a short. Usage:
    check_port_drivers.py NETLIST.v MODULE
"""

import re
import sys


def read_module(path, name):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(name), text, re.S)
    if not match:
        sys.exit("FAIL port drivers: module %s not found in %s" % (name, path))
    return match.group(1)


def expand(declaration):
    bits = []
    for match in re.finditer(r"\boutput\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", declaration):
        names = [item.strip() for item in match.group(4).split(",") if item.strip()]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                bits += ["%s[%d]" % (name, index) for index in range(low, high + step, step)]
            else:
                bits.append(name)
    return bits


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    body = read_module(sys.argv[1], sys.argv[2])
    outputs = expand(body)
    if not outputs:
        sys.exit("FAIL port drivers: no output ports read")
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    def join(left, right):
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right

    constants = []
    assigns = 0
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.S):
        left, right = normal(match.group(1)), normal(match.group(2))
        assigns += 1
        if re.fullmatch(r"\d*'[bdhBDH][0-9a-fA-FxXzZ_]+|[01]", right):
            constants.append(left)
            continue
        if right.startswith("{") or left.startswith("{"):
            sys.exit("FAIL port drivers: concatenated assign not read: %s" % match.group(0).strip())
        join(left, right)

    groups = {}
    for port in outputs:
        groups.setdefault(find(port), []).append(port)
    shared = {net: ports for net, ports in groups.items() if len(ports) > 1}
    undriven = [port for port in outputs if port in constants]

    print("%d output bits, %d assigns read" % (len(outputs), assigns))
    for net, ports in sorted(shared.items()):
        print("shared net %s: %s" % (net, " ".join(ports)))
    for port in undriven:
        print("constant without a driver: %s" % port)
    if shared or undriven:
        print("FAIL port drivers: %d nets with several output ports, %d constant ports"
              % (len(shared), len(undriven)))
        sys.exit(1)
    print("PASS port drivers: every output port has a net of its own")


if __name__ == "__main__":
    main()
