#!/usr/bin/env python3
# ============================================================================
# cell_growth.py  Cells added after synthesis, by kind
# ============================================================================
"""Counts the cells of a level's DEFs by the kind of step that added them.

Usage: cell_growth.py SYNTH.v STAGE.def [STAGE.def ...]
"""

import collections
import re
import sys

KINDS = [
    ("fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("ties", lambda name, master: master.startswith("TIE")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|cts|delaybuf|root_buf)", name)),
    ("hold buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("setup repair", lambda name, master: re.match(r"(rebuffer|split|gate_sized|sizeup)", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("slew and load repair", lambda name, master: re.match(r"(load_slew|max_cap|max_length|wire|fanout)\d*", name)),
]


def synthesized_names(path):
    text = open(path).read()
    names = set()
    for match in re.finditer(r"\n\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text):
        names.add(match.group(1).lstrip("\\"))
    return names


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def classify(name, master, synthesized):
    leaf = name.split(".")[-1] if "." in name else name
    for kind, test in KINDS:
        if test(leaf, master):
            return kind
    if name in synthesized or master.startswith("fakeregfile") or master == "jdu_slice":
        return "synthesized"
    return "other"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    synthesized = synthesized_names(sys.argv[1])
    columns = []
    for path in sys.argv[2:]:
        counts = collections.Counter(classify(name, master, synthesized) for name, master in components(path))
        counts["blocks"] = sum(1 for name, master in components(path) if master.startswith("fakeregfile") or master == "jdu_slice")
        columns.append((path.split("/")[-1].replace(".def", ""), counts))
    kinds = ["synthesized"] + [kind for kind, test in KINDS] + ["other"]
    print("%-30s" % "kind" + "".join("%12s" % name for name, counts in columns))
    for kind in kinds:
        print("%-30s" % kind + "".join("%12d" % counts[kind] for name, counts in columns))
    totals = [sum(value for key, value in counts.items() if key not in ("fill and decap", "blocks")) for name, counts in columns]
    print("%-30s" % "total without fill" + "".join("%12d" % total for total in totals))
    cells = [total - counts["taps"] - counts["blocks"] for total, (name, counts) in zip(totals, columns)]
    print("%-30s" % "cells, taps and macros aside" + "".join("%12d" % count for count in cells))


if __name__ == "__main__":
    main()
