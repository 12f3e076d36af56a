#!/usr/bin/env python3
# ============================================================================
# signoff_spef.py  Sign-off's extraction of a level, for the flat checks
# ============================================================================
"""Copies a whole sign-off run's parasitics beside the checks' netlist.

Usage: signoff_spef.py SIGNOFF_DIR LAYOUT.def OUT_PREFIX

The run must have read exactly this DEF; each corner's file becomes
OUT_PREFIX_CORNER.spef.
"""

import hashlib
import json
import os
import shutil
import sys

CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    signoff_dir, layout, prefix = sys.argv[1:]
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report):
        sys.exit(f"signoff_spef: no sign-off run in {signoff_dir}")
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})

    wanted = os.path.normpath(layout)
    recorded = [digest for name, digest in inputs.items() if os.path.normpath(name) == wanted]
    if not recorded:
        sys.exit(f"signoff_spef: {report} does not list {layout} among its inputs")
    if recorded[0] != sha256(layout):
        sys.exit(f"signoff_spef: {report} read another {layout}; run the level's sign-off again")

    for corner in CORNERS:
        source = os.path.join(signoff_dir, "parasitics", f"{corner}.spef")
        if not os.path.exists(source):
            sys.exit(f"signoff_spef: {source} is missing")
        shutil.copyfile(source, f"{prefix}_{corner}.spef")
        print(f"{source} -> {prefix}_{corner}.spef")


if __name__ == "__main__":
    main()
