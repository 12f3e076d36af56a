#!/usr/bin/env python3
# ============================================================================
# integration_figures.py  Figure tables of the integration notes
# ============================================================================
"""usage: integration_figures.py [ROOT]

Prints the tables of doc/integration.rst from the routed databases, the
checks of the final stage, the run records and the sign-off settings.
"""

import importlib.util
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

ROOT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent

TOP_DEF = "build/jdu_top/results/asap7/jdu_top/base/6_final.def"
SLICE_DEF = "build/jdu_slice/results/asap7/jdu_slice/base/6_final.def"
SRAM_LEF = "build/sram/fakeregfile_64x64.lef"
CHECKS = "build/checks/final"
CORNERS = ("slow", "typical", "fast")


OUTPUT = []


class Missing(Exception):
    pass


def read(name):
    path = ROOT / name
    if not path.is_file():
        raise Missing(f"{name} is missing")
    text = path.read_text()
    if not text.strip():
        raise Missing(f"{name} is empty")
    return text


def find(pattern, text, name, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(f"{name}: no match for /{pattern}/")
    return match


def number(value, name):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Missing(f"{name}: '{value}' is not a number") from None


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def table(title, header, rows):
    if not rows:
        raise Missing(f"table '{title}' has no rows")
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. {title}", "", rule, " ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(),
             rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    OUTPUT.extend(lines + [rule, ""])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, keyword, name):
    start = find(rf"^{keyword} (\d+) ;", text, name)
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise Missing(f"{name}: {keyword} section has no end")
    return int(start.group(1)), text[start.end():end]


def read_def(name):
    text = read(name)
    units = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;", text, name).group(1))
    die = find(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, name)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    if (x0, y0) != (0, 0):
        raise Missing(f"{name}: die does not start at the origin")

    declared, body = section(text, "PINS", name)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
        pin = entry.split()[0].replace("\\", "")
        use = find(r"\+ USE (\w+)", entry, f"{name} pin {pin}").group(1)
        place = find(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry,
                     f"{name} pin {pin}")
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if place.group(3) != "N":
            raise Missing(f"{name} pin {pin}: orientation {place.group(3)} is not read")
        shapes = []
        for layer, *box in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            a, b, c, d = (int(value) / units for value in box)
            shapes.append((layer, x + a, y + b, x + c, y + d))
        if not shapes:
            raise Missing(f"{name} pin {pin}: no shape")
        pins[pin] = {"use": use, "x": x, "y": y, "shapes": shapes}
    if len(pins) != declared:
        raise Missing(f"{name}: {declared} pins declared, {len(pins)} read")

    _, components = section(text, "COMPONENTS", name)
    instances = {}
    for inst, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        instances[inst.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return {"name": name, "width": x1, "height": y1, "pins": pins, "instances": instances}


def edge(design, pin):
    layer, xl, yl, xh, yh = pin["shapes"][0]
    if yl <= 0:
        return "south", layer, (xl + xh) / 2
    if yh >= design["height"]:
        return "north", layer, (xl + xh) / 2
    if xl <= 0:
        return "west", layer, (yl + yh) / 2
    if xh >= design["width"]:
        return "east", layer, (yl + yh) / 2
    return "inside", layer, (xl + xh) / 2


def base(pin):
    return pin.split("[")[0]


def bit(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else 0


def groups(design, interfaces):
    """Signal pins grouped by interface, edge and layer, in interface order."""
    found = {}
    for pin, data in design["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        label = next((label for label, pattern in interfaces if re.fullmatch(pattern, base(pin))), None)
        if label is None:
            raise Missing(f"{design['name']}: pin {pin} fits no interface")
        side, layer, position = edge(design, data)
        found.setdefault((label, side, layer), []).append(position)
    order = [label for label, _ in interfaces]
    return sorted(found.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][2]))


def supply_rows(level, design, shift=(0.0, 0.0)):
    rows = []
    for rail in ("VDD", "VSS"):
        pin = design["pins"].get(rail)
        if pin is None:
            raise Missing(f"{design['name']}: no {rail} pin")
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise Missing(f"{design['name']}: {rail} pins on several layers")
        spans = [(xh - xl, yh - yl, (xl + xh) / 2, (yl + yh) / 2) for _, xl, yl, xh, yh in pin["shapes"]]
        vertical = all(height > width for width, height, _, _ in spans)
        widths = {round(width if vertical else height, 3) for width, height, _, _ in spans}
        centres = sorted((x + shift[0]) if vertical else (y + shift[1]) for _, _, x, y in spans)
        pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0
        rows.append([level, rail, layers.pop(), len(spans), "north-south" if vertical else "east-west",
                     "/".join(um(width) for width in sorted(widths)), um(pitch),
                     f"{um(centres[0])} to {um(centres[-1])}"])
    return rows


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
TOP_INTERFACES = [
    ("core clock", r"core_clk"),
    ("APB clock", r"apb_pclk"),
    ("core reset", r"core_rst_n"),
    ("APB reset", r"apb_presetn"),
    ("scan", r"scan_(en|in|out)"),
    ("ingress", r"ingress_\w+"),
    ("lane issue", r"lane_issue_\w+"),
    ("lane completion", r"lane_cpl_\w+"),
    ("host completion", r"host_cpl_\w+"),
    ("APB", r"apb_\w+"),
]

SLICE_INTERFACES = [
    ("core clock", r"core_clk"),
    ("core reset", r"core_rst_n"),
    ("scan", r"scan_(en|in|out)"),
    ("lane enable", r"lane_enable"),
    ("job operation", r"job_\w+"),
    ("completion operation", r"cpl_\w+"),
    ("retire result", r"retire_\w+"),
    ("status", r"clear_done|reject"),
    ("lane heads", r"lane_(grant|enqueue|held|head)"),
]


def outline(top, slice_, sram):
    rows = [
        ["jdu_top", um(top["width"]), um(top["height"]), f"{top['width'] * top['height']:,.0f}", TOP_DEF],
        ["jdu_slice", um(slice_["width"]), um(slice_["height"]), f"{slice_['width'] * slice_['height']:,.0f}",
         SLICE_DEF],
        ["fakeregfile_64x64", um(sram[0]), um(sram[1]), f"{sram[0] * sram[1]:,.1f}", SRAM_LEF],
    ]
    table("Outlines (routed DEFs, make gds)", ["Cell", "Width um", "Height um", "Area um2", "Source"], rows)

    rows = []
    for inst, (master, x, y, orient) in sorted(top["instances"].items()):
        if master == "jdu_slice":
            rows.append([inst, master, um(x), um(y), um(x + slice_["width"]), um(y + slice_["height"]), orient])
    for inst, (master, x, y, orient) in sorted(top["instances"].items(), key=lambda item: bit_of_bank(item[0])):
        if master == "fakeregfile_64x64":
            rows.append([inst, master, um(x), um(y), um(x + sram[0]), um(y + sram[1]), orient])
    if sum(row[1] == "jdu_slice" for row in rows) != 4:
        raise Missing(f"{TOP_DEF}: four jdu_slice instances expected")
    table("Blocks placed in the top (routed top DEF, make gds)",
          ["Instance", "Cell", "x0 um", "y0 um", "x1 um", "y1 um", "Orient"], rows)


def bit_of_bank(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def top_pins(top, slices):
    rows = []
    for (label, side, layer), positions in groups(top, TOP_INTERFACES):
        rows.append([label, len(positions), side, layer, um(min(positions)), um(max(positions))])
    total = sum(row[1] for row in rows)
    table(f"Signal pins of jdu_top, {total} in all (routed top DEF, make gds); "
          "from and to are x on the south and north edges, y on the west edge",
          ["Interface", "Pins", "Edge", "Layer", "From um", "To um"], rows)

    lanes = {}
    for pin, data in top["pins"].items():
        if base(pin).startswith(("lane_issue_", "lane_cpl_")):
            index = bit(pin) // 32 if base(pin).endswith("_word") else bit(pin)
            side, layer, position = edge(top, data)
            lanes.setdefault(index, []).append((side, layer, position))
    rows = []
    for index in sorted(lanes):
        sides = {side for side, _, _ in lanes[index]}
        layers = {layer for _, layer, _ in lanes[index]}
        positions = [position for _, _, position in lanes[index]]
        middle = (min(positions) + max(positions)) / 2
        under = [name for name, (x0, x1) in slices.items() if x0 <= middle <= x1]
        rows.append([index, len(positions), "/".join(sorted(sides)), "/".join(sorted(layers)),
                     um(min(positions)), um(max(positions)), under[0] if under else "channel"])
    table("Lane pins of jdu_top, issue and completion together (routed top DEF, make gds)",
          ["Lane", "Pins", "Edge", "Layer", "From x um", "To x um", "Under"], rows)

    rows = []
    for pin, data in top["pins"].items():
        side, layer, position = edge(top, data)
        if side == "north":
            rows.append([pin, layer, um(position)])
    rows.sort(key=lambda row: float(row[2]))
    table("North edge pins of jdu_top, west to east (routed top DEF, make gds)",
          ["Port", "Layer", "x um"], rows)


def slice_pins(slice_, top):
    rows = []
    for (label, side, layer), positions in groups(slice_, SLICE_INTERFACES):
        rows.append([label, len(positions), side, layer, um(min(positions)), um(max(positions))])
    total = sum(row[1] for row in rows)
    table(f"Signal pins of jdu_slice, {total} in all, x in the slice's own frame (routed slice DEF, make gds)",
          ["Interface", "Pins", "Edge", "Layer", "From x um", "To x um"], rows)

    clock = slice_["pins"].get("core_clk")
    if clock is None:
        raise Missing(f"{SLICE_DEF}: no core_clk pin")
    positions = [edge(slice_, data)[2] for data in slice_["pins"].values() if data["use"] not in ("POWER", "GROUND")]
    rows = []
    for inst, (master, x, y, orient) in sorted(top["instances"].items()):
        if master != "jdu_slice":
            continue
        if orient != "N":
            raise Missing(f"{TOP_DEF}: {inst} has orientation {orient}, which is not read")
        rows.append([inst, um(y), um(x + min(positions)), um(x + max(positions)), um(x + clock["x"])])
    table("Slice signal pins as placed in the top, all on the slice's south edge (routed DEFs, make gds)",
          ["Instance", "South edge y um", "First pin x um", "Last pin x um", "core_clk x um"], rows)


def supplies(top, slice_):
    rows = supply_rows("jdu_top", top) + supply_rows("jdu_slice", slice_)
    table("Supply pins, straps over the die (routed DEFs, make gds); "
          "position is x of north-south straps and y of east-west ones, in the level's own frame",
          ["Level", "Rail", "Layer", "Straps", "Direction", "Width um", "Pitch um", "Positions um"], rows)


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def chains(top):
    rows = []
    totals = []
    for level in ("jdu_top", "jdu_slice"):
        keys = dict(re.findall(r"^\+(\w+)=(\S+)$", read(f"{CHECKS}/{level}.chains"), re.M))
        count = int(number(keys.get("chains"), f"{level}.chains chains"))
        log = read(f"{CHECKS}/{level}.chains.log")
        shift = read(f"{CHECKS}/scan_{level}.log")
        verdict = find(r"^(PASS|FAIL) scan shift", shift, f"scan_{level}.log").group(1)
        lines = {int(index): rest for index, rest in re.findall(r"^chain (\d+): (.*)$", log, re.M)}
        if len(lines) != count:
            raise Missing(f"{level}.chains.log: {len(lines)} chains listed, {count} in {level}.chains")
        flops = 0
        for index in range(count):
            length = int(number(keys.get(f"length{index}"), f"{level}.chains length{index}"))
            inverting = keys.get(f"invert{index}") == "1"
            detail = find(r"(\d+) flip-flops, (not inverting|inverting)(?:, through (\S+):(\d+))?",
                          lines[index], f"{level}.chains.log chain {index}")
            if int(detail.group(1)) != length or (detail.group(2) == "inverting") != inverting:
                raise Missing(f"{level}: chain {index} differs between .chains and .chains.log")
            where = f"{detail.group(3)} chain {detail.group(4)}" if detail.group(3) else level
            north = ""
            if level == "jdu_top":
                ports = [f"scan_in[{index}]", f"scan_out[{index}]"]
                missing = [port for port in ports if port not in top["pins"]]
                if missing:
                    raise Missing(f"{TOP_DEF}: no pin {missing[0]}")
                north = " / ".join(um(edge(top, top["pins"][port])[2]) for port in ports)
            rows.append([level, index, where, f"{length:,}", "yes" if inverting else "no", north, verdict])
            flops += length
        declared = int(number(keys.get("flops"), f"{level}.chains flops"))
        if flops != declared:
            raise Missing(f"{level}.chains: chain lengths sum to {flops}, not {declared}")
        totals.append(f"{level} {count} chains, {flops:,} flip-flops")
    table(f"Scan chains (make checks CHECKS_STAGE=final), {' and '.join(totals)}; "
          "shift is the shift test of the level",
          ["Level", "Chain", "Flip-flops of", "Length", "Inverting", "In / out x um", "Shift"], rows)


# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
def clocks(top, slice_):
    rows = []
    for corner in CORNERS:
        name = f"{CHECKS}/clock_tree_{corner}.log"
        text = read(name)
        earliest = find(r"^earliest\s+([\d.]+) ps\s+(\S+)", text, name)
        latest = find(r"^latest\s+([\d.]+) ps\s+(\S+)", text, name)
        counts = find(r"^(\d+) register clock pins, (\d+) of them on port paths", text, name)
        figures = {key: number(value, name) for key, value in re.findall(
            rf"^FIGURE flat_(\w+)_{corner}_ns ([\d.]+)", text, re.M)}
        for key in ("clock_skew", "insertion_delay", "port_spread"):
            if key not in figures:
                raise Missing(f"{name}: no FIGURE flat_{key}_{corner}_ns")
        rows.append([corner, earliest.group(1), latest.group(1), f"{figures['clock_skew'] * 1000:.1f}",
                     f"{figures['port_spread'] * 1000:.1f}", f"{int(counts.group(1)):,}",
                     f"{int(counts.group(2)):,}"])
    table("core_clk through both levels, read flat (make checks CHECKS_STAGE=final)",
          ["Corner", "Earliest ps", "Latest ps", "Skew ps", "Port spread ps", "Clock pins", "On port paths"],
          rows)

    rows = []
    for level in ("jdu_slice", "jdu_top"):
        figures = signoff_figures(level)
        rows.append([level, f"{figures['clock_latency_ns'] * 1000:.1f}", f"{figures['clock_skew_ns'] * 1000:.1f}",
                     f"{figures['port_skew_ns'] * 1000:.1f}", SIGNOFF_RUNS[level]])
    table("Register clock latency at the slow corner, sign-off runs of each level",
          ["Level", "Latency ps", "Skew ps", "Port spread ps", "Run"], rows)

    rows = []
    for level, design, port in (("jdu_top", top, "core_clk"), ("jdu_top", top, "apb_pclk"),
                                ("jdu_slice", slice_, "core_clk")):
        if port not in design["pins"]:
            raise Missing(f"{design['name']}: no pin {port}")
        side, layer, position = edge(design, design["pins"][port])
        data = design["pins"][port]
        rows.append([level, port, side, layer, um(data["x"]), um(data["y"])])
    table("Clock pins (routed DEFs, make gds)", ["Level", "Port", "Edge", "Layer", "x um", "y um"], rows)

    rows = []
    for level, port in (("jdu_top", "core_clk"), ("jdu_top", "apb_pclk"), ("jdu_slice", "core_clk")):
        row = [level, port]
        for corner in ("slow", "typ", "fast"):
            name = f"views/{level}/{level}_{corner}.lib"
            text = read(name)
            start = find(rf'^\s*pin\("{port}"\) {{', text, name)
            end = text.find("\n    pin(", start.end())
            block = text[start.end():end if end > 0 else len(text)]
            paths = {}
            for kind in ("min", "max"):
                timing = find(rf"timing_type : {kind}_clock_tree_path;(.*?)\n      }}", block,
                              f"{name} {port}", re.S).group(1)
                firsts = [number(values.split(",")[0], name)
                          for values in re.findall(r'values\("([^"]+)"\)', timing)]
                if not firsts:
                    raise Missing(f"{name} {port}: {kind}_clock_tree_path has no values")
                paths[kind] = min(firsts) if kind == "min" else max(firsts)
            row.append(f"{paths['min']:.0f} to {paths['max']:.0f}")
        rows.append(row)
    table("Clock tree path from the clock port to the registers in ps, at an ideal input edge "
          "(hand-off Liberty, make views)", ["Level", "Port", "Slow", "Typical", "Fast"], rows)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Whole sign-off runs whose reports the tables read
SIGNOFF_RUNS = {"jdu_slice": "S25s", "jdu_top": "T38s"}


def signoff_figures(level):
    name = f"build/signoff/{level}/report.json"
    try:
        figures = json.loads(read(name))["figures"]
    except (ValueError, KeyError) as error:
        raise Missing(f"{name}: {error}") from None
    return figures


def power():
    rows = []
    totals = {}
    for window in ("load", "idle"):
        name = f"{CHECKS}/power_{window}.log"
        text = read(name)
        span = read(f"{CHECKS}/power_{window}.window").split()
        if len(span) != 2:
            raise Missing(f"{CHECKS}/power_{window}.window: two times expected")
        row = [window, f"{span[0]} to {span[1]}"]
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            value = find(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)\s+[\d.]+%", text, name).group(1)
            row.append(f"{number(value, name) * 1000:.2f}")
        totals[window] = number(find(rf"^FIGURE {window}_power_mw ([\d.]+)", text, name).group(1), name)
        row.append(f"{totals[window]:.2f}")
        rows.append(row)
    table("Power at the typical corner in mW, flat over both levels (make checks CHECKS_STAGE=final); "
          "standard cells are sequential, combinational and clock",
          ["Window", "Time ns", "Sequential", "Combinational", "Clock", "Macro", "Standard cells"], rows)

    text = read(f"{CHECKS}/idle_power.log")
    load = number(find(r"^FIGURE load_power_mw ([\d.]+)", text, "idle_power.log").group(1), "idle_power.log")
    idle = number(find(r"^FIGURE idle_power_mw ([\d.]+)", text, "idle_power.log").group(1), "idle_power.log")
    share = number(find(r"^FIGURE idle_power_pct ([\d.]+)", text, "idle_power.log").group(1), "idle_power.log")
    verdict = find(r"^(PASS|FAIL) idle power", text, "idle_power.log").group(1)
    if abs(load - totals["load"]) > 0.01 or abs(idle - totals["idle"]) > 0.01:
        raise Missing("idle_power.log disagrees with power_load.log or power_idle.log")
    workload = read(f"{CHECKS}/workload.log")
    run = find(r"^run workload: (.*)$", workload, "workload.log").group(1)
    rows = [["full load", f"{load:.2f}", "", run],
            ["idle", f"{idle:.2f}", f"{share:.2f}% of full load", verdict]]

    for level in ("jdu_slice", "jdu_top"):
        value = signoff_figures(level)["power_mw"]
        rows.append([f"workload, sign-off of {level}", f"{value:.1f}", "", f"run {SIGNOFF_RUNS[level]}"])
    table("Standard-cell power in mW (make checks CHECKS_STAGE=final, and the sign-off runs)",
          ["Case", "mW", "Share", "Note"], rows)


# ----------------------------------------------------------------------------
# IR drop and bumps
# ----------------------------------------------------------------------------
def rail_drop(level, rail, supply):
    # Worst node of the rail, in mV
    name = f"build/signoff/{level}/ir/{rail}.voltage.csv"
    lines = read(name).splitlines()
    header = lines[0].split(",") if lines else []
    if "Voltage" not in header or len(lines) < 2:
        raise Missing(f"{name}: no voltages")
    column = header.index("Voltage")
    volts = [number(line.split(",")[column], name) for line in lines[1:]]
    worst = supply - min(volts) if rail == "VDD" else max(volts)
    return worst * 1000.0


def ir_drop(top):
    limits = {}
    for level in ("jdu_slice", "jdu_top"):
        data = tomllib.loads(read(f"signoff/{level}.limits.toml"))
        share = data.get("limits", {}).get("ir_drop_pct")
        macro = data.get("power", {}).get("macro_mw", {}).get("fakeregfile_64x64")
        if share is None or macro is None:
            raise Missing(f"signoff/{level}.limits.toml: no ir_drop_pct or macro_mw")
        limits[level] = (share, macro)

    rows = []
    for level in ("jdu_slice", "jdu_top"):
        figures = signoff_figures(level)
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
        for rail in ("VDD", "VSS"):
            drop = rail_drop(level, rail, supply)
            rows.append([level, rail, f"{limits[level][0]}%", f"{drop / supply / 10.0:#.3g}%",
                         f"{drop:#.3g} mV", SIGNOFF_RUNS[level]])
    table(f"Static IR drop by rail, sign-off runs of each level; every macro counts as "
          f"{limits['jdu_top'][1]} mW", ["Level", "Rail", "Share", "Drop", "Drop mV", "Run"], rows)

    path = ROOT / "scripts/bump_sources.py"
    if not path.is_file():
        raise Missing("scripts/bump_sources.py is missing")
    spec = importlib.util.spec_from_file_location("bump_sources", path)
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
        found = module.bumps(top["width"], top["height"])
        pad = module.PAD_UM
    except Exception as error:
        raise Missing(f"scripts/bump_sources.py: {error}") from None
    if not found:
        raise Missing("scripts/bump_sources.py places no bump on the top")
    rows = []
    for rail in sorted({rail for _, _, rail in found}):
        xs = sorted({x for x, _, name in found if name == rail})
        ys = sorted({y for _, y, name in found if name == rail})
        count = sum(name == rail for _, _, name in found)
        rows.append([rail, count, len(xs), f"{um(xs[0])} to {um(xs[-1])}", len(ys), ", ".join(um(y) for y in ys)])
    table(f"Bumps of the top from scripts/bump_sources.py on the routed top's die, pads of {um(pad)} um",
          ["Rail", "Bumps", "Columns", "Column x um", "Rows", "Row y um"], rows)

    sources = tomllib.loads(read("signoff/jdu_top.sources.toml")).get("power", {}).get("sources", {})
    rows = []
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points:
            raise Missing(f"signoff/jdu_top.sources.toml: no sources of {rail}")
        pads = [(x, y) for x, y, name in found if name == rail]
        under = sum(any(abs(px - x) <= pad / 2 and abs(py - y) <= pad / 2 for x, y in pads)
                    for _, px, py in points)
        layers = sorted({layer for layer, _, _ in points})
        rows.append([rail, "/".join(layers), len(points), under])
    table("Sign-off feed points in signoff/jdu_top.sources.toml, and how many lie under a pad "
          "of the pattern above", ["Rail", "Layer", "Points", "Under a pad"], rows)


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
def budgets():
    rows = []
    for level in ("jdu_top", "jdu_slice"):
        for name in (f"signoff/{level}.limits.toml", f"signoff/{level}.toml"):
            data = tomllib.loads(read(name))
            for port in data.get("timing", {}).get("port", []):
                if "name" not in port:
                    raise Missing(f"{name}: a timing.port has no name")
                modes = ", ".join(port.get("modes", ["all"]))
                given = [port.get(key, [None, None])[1] for key in ("input_ns", "output_ns")]
                rows.append([level, modes, "" if given[0] is None else given[0],
                             "" if given[1] is None else given[1], port.get("driver", ""),
                             port.get("load_ff", ""), name, " ".join(port["name"])])
            for clock in data.get("timing", {}).get("clock", []):
                if "period_ns" not in clock:
                    raise Missing(f"{name}: clock {clock.get('name')} has no period")
    table("Port budgets, the outside share of each path in ns; the entry for * covers every port "
          "that no other entry of the mode names", ["Level", "Modes", "Input ns", "Output ns", "Driver", "Load fF", "File", "Ports"],
          rows)


def main():
    top = read_def(TOP_DEF)
    slice_ = read_def(SLICE_DEF)
    size = find(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(SRAM_LEF), SRAM_LEF)
    sram = (float(size.group(1)), float(size.group(2)))
    slices = {inst: (x, x + slice_["width"]) for inst, (master, x, _, _) in top["instances"].items()
              if master == "jdu_slice"}

    outline(top, slice_, sram)
    top_pins(top, slices)
    slice_pins(slice_, top)
    supplies(top, slice_)
    budgets()
    clocks(top, slice_)
    chains(top)
    power()
    ir_drop(top)

    # Nothing is printed until every table is made, so that a failed run
    # leaves no partial set to copy into the document.
    print("\n".join(OUTPUT))


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        sys.exit(1)
