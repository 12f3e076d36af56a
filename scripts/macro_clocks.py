#!/usr/bin/env python3
# ============================================================================
# macro_clocks.py  SRAM clock pins tied back to the level's clock
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cell", default="fakeregfile_64x64")
parser.add_argument("--pins", default="rclk,wclk")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

instance = re.compile(r"(\n\s*" + re.escape(args.cell) + r"\s+(\\\S+|\w+)\s*\()(.*?)(\n\s*\);)", re.S)
pin = re.compile(r"\.(" + "|".join(map(re.escape, args.pins.split(","))) + r")\(\s*[^()]*?\s*\)")

instances = 0
pins = 0


def retie(match):
    global instances, pins
    body, count = pin.subn(lambda found: f".{found.group(1)}({args.clock})", match.group(3))
    instances += 1
    pins += count
    return match.group(1) + body + match.group(4)


text = instance.sub(retie, text)
expected = instances * len(args.pins.split(","))
if instances == 0 or pins != expected:
    sys.exit(f"macro_clocks: {instances} instances of {args.cell}, {pins} of {expected} clock pins found")

with open(args.out, "w") as out:
    out.write(text)
print(f"macro_clocks: {pins} clock pins of {instances} {args.cell} instances tied to {args.clock}")
