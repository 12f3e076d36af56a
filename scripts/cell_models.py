#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Kit cell models for all three flavours
# ============================================================================

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit ships RVT models only, and each file repeats the same primitives.
# The other flavours have the same functions, so each module is copied
# under the L and SL names and every primitive is kept once.
sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"cell_models: no kit models in {args.kit}")

block_pattern = re.compile(
    r"^(primitive\s+(\w+).*?^endprimitive|module\s+(\w+).*?^endmodule)", re.S | re.M)

primitives = {}
modules = {}
for path in sources:
    with open(path) as source:
        text = source.read()
    for match in block_pattern.finditer(text):
        body, primitive, module = match.group(1), match.group(2), match.group(3)
        if primitive:
            primitives.setdefault(primitive, body)
        elif module.endswith("_ASAP7_75t_R"):
            modules.setdefault(module, body)

if not modules:
    sys.exit("cell_models: no cell modules found")

# Write
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write("`timescale 1ns/10ps\n\n")
    for body in primitives.values():
        out.write(body + "\n\n")
    for name, body in sorted(modules.items()):
        stem = name[: -len("R")]
        for flavour in ("R", "L", "SL"):
            copy = body.replace(name, stem + flavour, 1)
            out.write("`celldefine\n" + copy + "\n`endcelldefine\n\n")

print(f"cell_models: {len(modules)} cells in 3 flavours, {len(primitives)} primitives")
