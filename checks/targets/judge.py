#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

SECTIONS = {
    "utilization": {"source", "percent", "tolerance"},
    "aspect": {"source", "ratio", "tolerance"},
    "pins": None,
    "edges": {"source", "south", "west", "west_below_macros", "empty"},
    "macros": {"source", "level_a", "level_b", "row_orient", "staging", "staging_orient"},
    "channels": {"source", "count", "min_width_um"},
    "scan": {"source", "chains", "max_spread"},
    "slvt": {"source", "max_percent"},
    "routing": {"source", "signal_layers", "clock_layers", "pin_layers"},
    "latency": {"source", "figure", "max"},
    "bist": {"source", "figure", "max"},
}
PIN_KEYS = {"source", "edge", "layer", "order"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


class Unreadable(Exception):
    pass


class Results:
    def __init__(self, required):
        self.required = required
        self.measured = {}
        self.notes = []

    def add(self, target, measured, passed):
        self.measured[target] = (measured, bool(passed))

    def fail(self, target, reason):
        self.add(target, reason, False)

    def rows(self):
        for target, required in self.required.items():
            measured, passed = self.measured.get(target, ("not judged", False))
            yield target, required, measured, passed


# TARGETS TABLE
def read_table(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    unknown = [section for section in table if section not in SECTIONS]
    unknown += [f"{section}.{key}" for section, keys in SECTIONS.items() if keys and section in table
                for key in sorted(set(table[section]) - keys)]
    unknown += [f"pins.{group}.{key}" for group, keys in table.get("pins", {}).items()
                for key in sorted(set(keys) - PIN_KEYS)]
    absent = [section for section in SECTIONS if section not in table]
    if unknown or absent:
        raise Unreadable(f"not understood {unknown}, absent {absent}")
    return table


def requirements(table):
    required = {
        "core utilization": f"{table['utilization']['percent']:.1f}% +/- {table['utilization']['tolerance']:.1f}",
        "die/core aspect ratio": f"W/H {table['aspect']['ratio']} +/- {table['aspect']['tolerance']}",
    }
    for group, target in table["pins"].items():
        required[f"pins {group}"] = f"{target['edge']}, {target['layer']}, {target['order'][0]} first"
    edges = table["edges"]
    required["south edge order"] = ", ".join(edges["south"])
    required["west edge order"] = ", ".join(edges["west"])
    required["west pins below macros"] = "below level B" if edges["west_below_macros"] else "anywhere"
    required["other edges"] = f"no pins {' or '.join(edges['empty'])}"
    macros = table["macros"]
    channels = table["channels"]
    required["macro orientation"] = f"{'/'.join(macros['row_orient'])} pairs, staging {macros['staging_orient']}"
    required["macro rows"] = "A north, B below, as listed"
    required["macro channels"] = f"{channels['count']} of {channels['min_width_um']:.0f} um or more, ends flush"
    required["staging macros"] = "stacked, east edge, below level B"
    required["SLVT share"] = f"at most {table['slvt']['max_percent']:.0f}% of cells"
    for kind in ("signal", "clock"):
        layers = table["routing"][f"{kind}_layers"]
        required[f"{kind} layers"] = f"{layers[0]} to {layers[-1]}"
    required["scan chains"] = f"{table['scan']['chains']}"
    required["scan balance"] = f"within {table['scan']['max_spread']} flops"
    required["full scan"] = "every flop on a chain"
    required["latency"] = f"at most {table['latency']['max']} cycles"
    required["BIST cycles"] = f"at most {table['bist']['max']} cycles"
    return required


# INPUTS
def read_layout(path, log_path):
    layout = {
        "databases": {}, "missing": {}, "utilization": {}, "macros": [], "pins": {}, "cells": {},
        "flops": {}, "latches": {}, "nets": {}, "wires": {}, "patches": {}, "vias": {}, "complete": False,
    }
    if not os.path.exists(path):
        raise Unreadable(f"no layout measurement: {tool_error(log_path)}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                parse_layout_line(layout, fields)
            except (ValueError, IndexError, KeyError):
                raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
    if not layout["complete"]:
        raise Unreadable(f"layout measurement incomplete: {tool_error(log_path)}")
    return layout


def parse_layout_line(layout, fields):
    key = fields[0]
    if key == "database":
        layout["databases"][fields[1]] = fields[2]
    elif key == "missing":
        layout["missing"][fields[1]] = fields[2]
    elif key == "utilization":
        layout["utilization"][fields[1]] = tuple(float(value) for value in fields[2:5])
    elif key in ("die", "core"):
        layout[key] = tuple(float(value) for value in fields[1:5])
    elif key == "macro":
        name = fields[1].replace("\\", "")
        box = tuple(float(value) for value in fields[5:9])
        layout["macros"].append({"bank": name.split(".")[0], "name": name, "master": fields[2],
                                 "orient": fields[3], "status": fields[4], "box": box})
    elif key == "pin":
        if fields[2] == "none":
            layout["pins"].setdefault(fields[1], [])
        else:
            box = tuple(float(value) for value in fields[3:7])
            layout["pins"].setdefault(fields[1], []).append((fields[2], box))
    elif key == "cells":
        layout["cells"][(fields[1], fields[2])] = int(fields[3])
    elif key == "flop":
        layout["flops"][fields[1]] = fields[2]
    elif key == "latch":
        layout["latches"][fields[1]] = fields[2]
    elif key == "nets":
        layout["nets"][fields[1]] = (int(fields[2]), int(fields[3]))
    elif key == "wire":
        layout["wires"][(fields[1], fields[2])] = float(fields[3])
    elif key == "patch":
        layout["patches"][(fields[1], fields[2])] = int(fields[3])
    elif key == "via":
        layout["vias"][(fields[1], fields[2], fields[3])] = int(fields[4])
    elif key == "end":
        layout["complete"] = True
    else:
        raise KeyError(key)


def tool_error(log_path):
    if not os.path.exists(log_path):
        return f"{log_path} is missing"
    with open(log_path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for prefixes in (("Error", "[ERROR"), ("openroad exited",)):
        for line in reversed(lines):
            if line.startswith(prefixes):
                return line
    return f"see {log_path}"


def read_chains(path):
    if not os.path.exists(path):
        raise Unreadable(f"no chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+) (\S+)", line.strip())
            if not match:
                raise Unreadable(f"chain file line {number} not understood")
            chain, position, clock, instance = match.groups()
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    if not chains:
        raise Unreadable(f"no chain in {path}")
    return chains


def read_bench(path):
    if not os.path.exists(path):
        raise Unreadable("no bench report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        status = report["checks"]["bench"]["status"]
        figures = report["figures"]
        inputs = report["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Unreadable("bench report not understood")
    if status != "pass":
        raise Unreadable(f"bench status {status}")

    # Every recorded input must match, because figures of a changed RTL or bench are stale.
    changed = []
    for name, digest in inputs.items():
        if not os.path.exists(name):
            changed.append(name)
            continue
        with open(name, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                changed.append(name)
    if changed:
        raise Unreadable(f"bench report older than {', '.join(changed[:3])}")
    return figures


# OUTLINE
def judge_outline(results, table, layout):
    target = table["utilization"]
    if "floorplan" not in layout["utilization"]:
        results.fail("core utilization", f"no floorplan database {layout['missing'].get('floorplan', '')}")
    else:
        cells, macros, core = layout["utilization"]["floorplan"]
        percent = 100.0 * (cells + macros) / core
        measured = f"{percent:.2f}% at floorplan"
        if "final" in layout["utilization"]:
            cells, macros, core = layout["utilization"]["final"]
            measured += f", {100.0 * (cells + macros) / core:.2f}% now"
        results.add("core utilization", measured, abs(percent - target["percent"]) <= target["tolerance"])

    target = table["aspect"]
    ratios = {}
    for name in ("die", "core"):
        x0, y0, x1, y1 = layout[name]
        ratios[name] = (x1 - x0) / (y1 - y0)
    measured = f"die {ratios['die']:.4f}, core {ratios['core']:.4f}"
    results.add("die/core aspect ratio", measured,
                all(abs(ratio - target["ratio"]) <= target["tolerance"] for ratio in ratios.values()))


# PINS
def expand(order):
    names = []
    for item in order:
        match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += [f"{base}[{index}]" for index in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", item):
            names.append(item)
        else:
            raise Unreadable(f"pin list item {item} not understood")
    return names


def pin_edge(box, die):
    edges = []
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if not edges:
        return "inside"
    return edges[0] if len(edges) == 1 else "corner"


# Positions run west to east on the south and north edges and north to south
# on the west and east edges, as the tables list them.
def edge_position(box, edge):
    if edge in ("south", "north"):
        return (box[0] + box[2]) / 2.0
    return -(box[1] + box[3]) / 2.0


def out_of_order(names, pins, edge):
    positions = [edge_position(pins[name][0][1], edge) for name in names]
    return [names[index] for index in range(1, len(names)) if positions[index] <= positions[index - 1]]


def judge_pins(results, table, layout):
    die = layout["die"]
    pins = layout["pins"]
    groups = {}
    for group, target in table["pins"].items():
        names = expand(target["order"])
        groups[group] = names
        edge = target["edge"]
        missing = [name for name in names if not pins.get(name)]
        if missing:
            results.fail(f"pins {group}", f"{len(missing)} without a pin, {missing[0]}")
            continue
        problems = []
        several = [name for name in names if len(pins[name]) != 1]
        off_edge = [name for name in names if pin_edge(pins[name][0][1], die) != edge]
        layer = [name for name in names if pins[name][0][0] != target["layer"]]
        disorder = out_of_order(names, pins, edge)
        if several:
            problems.append(f"{len(several)} with several shapes, {several[0]}")
        if off_edge:
            problems.append(f"{len(off_edge)} off the {edge} edge, {off_edge[0]}")
        if layer:
            problems.append(f"{len(layer)} not on {target['layer']}, {layer[0]}")
        if disorder:
            problems.append(f"{len(disorder)} out of order, {disorder[0]}")
        measured = "; ".join(problems) if problems else f"{len(names)} pins in order"
        results.add(f"pins {group}", measured, not problems)

    target = table["edges"]
    for edge in ("south", "west"):
        sequence = [name for group in target[edge] for name in groups[group] if pins.get(name)]
        disorder = out_of_order(sequence, pins, edge)
        measured = f"{len(disorder)} out of order, {disorder[0]}" if disorder else "in order"
        results.add(f"{edge} edge order", measured, not disorder)

    if not target["west_below_macros"]:
        results.add("west pins below macros", "not required", True)
    else:
        run_store = [macro["box"] for macro in layout["macros"] if macro["bank"].startswith("g_ram_")]
        if not run_store:
            results.fail("west pins below macros", "no run-store macro found")
        else:
            bottom = min(box[1] for box in run_store)
            above = [name for group in target["west"] for name in groups[group]
                     if pins.get(name) and pins[name][0][1][3] > bottom]
            measured = f"{len(above)} above, {above[0]}" if above else f"all below y = {bottom:.2f} um"
            results.add("west pins below macros", measured, not above)

    listed = [name for names in groups.values() for name in names]
    strays = sorted(set(pins) - set(listed))
    twice = sorted({name for name in listed if listed.count(name) > 1})
    on_empty = [name for name, shapes in pins.items()
                if any(pin_edge(box, die) in target["empty"] for _, box in shapes)]
    problems = []
    if on_empty:
        problems.append(f"{len(on_empty)} pins there, {on_empty[0]}")
    if strays:
        problems.append(f"{len(strays)} ports not in the table, {strays[0]}")
    if twice:
        problems.append(f"listed twice, {twice[0]}")
    measured = "; ".join(problems) if problems else "none, every port listed"
    results.add("other edges", measured, not problems)


# MACROS
def judge_macros(results, table, layout):
    target = table["macros"]
    core = layout["core"]
    by_bank = {}
    for macro in layout["macros"]:
        by_bank.setdefault(macro["bank"], []).append(macro)
    listed = target["level_a"] + target["level_b"] + target["staging"]
    missing = [bank for bank in listed if len(by_bank.get(bank, [])) != 1]
    unlisted = sorted(set(by_bank) - set(listed))
    unplaced = [macro["bank"] for macro in layout["macros"] if macro["status"] not in PLACED]
    if missing:
        raise Unreadable(f"macro missing or repeated, {missing[0]}")
    if unlisted:
        raise Unreadable(f"macro not in the table, {unlisted[0]}")
    if unplaced:
        raise Unreadable(f"macro unplaced, {unplaced[0]}")
    macro = {bank: by_bank[bank][0] for bank in listed}

    # Orientation
    wanted = {}
    for row in ("level_a", "level_b"):
        for position, bank in enumerate(target[row]):
            wanted[bank] = target["row_orient"][position % 2]
    for bank in target["staging"]:
        wanted[bank] = target["staging_orient"]
    wrong = [f"{bank} {macro[bank]['orient']}" for bank in listed if macro[bank]["orient"] != wanted[bank]]
    measured = f"{len(wrong)} wrong, {wrong[0]}" if wrong else f"{len(listed)} of {len(listed)}"
    results.add("macro orientation", measured, not wrong)

    # Rows
    row_a = [macro[bank]["box"] for bank in target["level_a"]]
    row_b = [macro[bank]["box"] for bank in target["level_b"]]
    problems = []
    if any(box[3] != core[3] for box in row_a):
        problems.append("level A off the north edge")
    if any(row_a[index][0] >= row_a[index + 1][0] for index in range(len(row_a) - 1)):
        problems.append("level A out of order")
    if max(box[3] for box in row_b) > min(box[1] for box in row_a):
        problems.append("level B not under level A")
    shifted = [target["level_b"][index] for index in range(len(row_b)) if row_b[index][0] != row_a[index][0]]
    if shifted:
        problems.append(f"{len(shifted)} level-B macros off their column, {shifted[0]}")
    measured = "; ".join(problems) if problems else f"A top {row_a[0][3]:.2f} um, B top {row_b[0][3]:.2f} um"
    results.add("macro rows", measured, not problems)

    # Channels
    # A channel lies between the two macros of a pair, and the pairs abut back
    # to back.
    channels = table["channels"]
    widths = [row_a[2 * pair + 1][0] - row_a[2 * pair][2] for pair in range(len(row_a) // 2)]
    backs = [row_a[2 * pair + 2][0] - row_a[2 * pair + 1][2] for pair in range(len(row_a) // 2 - 1)]
    problems = []
    if len(widths) != channels["count"]:
        problems.append(f"{len(widths)} channels")
    if min(widths) < channels["min_width_um"]:
        problems.append(f"narrowest {min(widths):.2f} um")
    if any(back != 0 for back in backs):
        problems.append("macro backs do not abut")
    if row_a[0][0] != core[0] or row_a[-1][2] != core[2]:
        problems.append("row ends off the core edge")
    measured = "; ".join(problems) if problems else f"{min(widths):.2f} to {max(widths):.2f} um"
    results.add("macro channels", measured, not problems)

    # Staging stack
    stack = sorted((macro[bank]["box"] for bank in target["staging"]), key=lambda box: box[1])
    problems = []
    if any(box[2] != core[2] for box in stack):
        problems.append("off the east edge")
    if any(box[0] != stack[0][0] for box in stack):
        problems.append("not in one column")
    if any(stack[index][3] > stack[index + 1][1] for index in range(len(stack) - 1)):
        problems.append("overlapping")
    if stack[-1][3] > min(box[1] for box in row_b):
        problems.append("not below level B")
    measured = "; ".join(problems) if problems else f"y {stack[0][1]:.2f} to {stack[-1][3]:.2f} um"
    results.add("staging macros", measured, not problems)


# SCAN
# Lockup latches carry a clock name ending in _lockup and are not counted as
# flops.
def judge_scan(results, table, layout, chains_path, layout_error):
    target = table["scan"]
    chains = read_chains(chains_path)

    problems = []
    if sorted(chains) != list(range(target["chains"])):
        problems.append(f"{len(chains)} chains, numbered {min(chains)} to {max(chains)}")
    for chain, elements in sorted(chains.items()):
        positions = sorted(position for position, _, _ in elements)
        if positions != list(range(len(elements))):
            problems.append(f"chain {chain} positions not 0 to {len(elements) - 1}")
    measured = "; ".join(problems[:2]) if problems else f"{len(chains)}"
    results.add("scan chains", measured, not problems)

    lengths = [sum(1 for _, clock, _ in elements if not clock.endswith("_lockup")) for elements in chains.values()]
    measured = f"{min(lengths)} to {max(lengths)} flops"
    results.add("scan balance", measured, max(lengths) - min(lengths) <= target["max_spread"])

    if layout is None:
        raise Unreadable(layout_error)
    on_chains = [instance for elements in chains.values() for _, clock, instance in elements
                 if not clock.endswith("_lockup")]
    lockups = {instance for elements in chains.values() for _, clock, instance in elements
               if clock.endswith("_lockup")}
    flops = layout["flops"]
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF"))
    scan = {name for name, master in flops.items() if master.startswith("SDF")}
    chained = set(on_chains)
    loose = sorted(set(layout["latches"]) - lockups)
    problems = []
    if plain:
        problems.append(f"{len(plain)} plain flops, {plain[0]}")
    if len(chained) != len(on_chains):
        problems.append(f"{len(on_chains) - len(chained)} flops listed twice")
    if scan - chained:
        problems.append(f"{len(scan - chained)} off the chains, {sorted(scan - chained)[0]}")
    if chained - scan:
        problems.append(f"{len(chained - scan)} not scan flops here, {sorted(chained - scan)[0]}")
    if loose:
        problems.append(f"{len(loose)} latches off the chains, {loose[0]}")
    measured = "; ".join(problems) if problems else f"{len(scan)} of {len(scan)}"
    results.add("full scan", measured, not problems)


# THRESHOLD VOLTAGE
def judge_slvt(results, table, layout):
    target = table["slvt"]
    logic = {flavour: count for (kind, flavour), count in layout["cells"].items() if kind == "logic"}
    if "other" in logic:
        raise Unreadable(f"{logic['other']} cells of no known Vt")
    total = sum(logic.values())
    if total == 0:
        raise Unreadable("no standard cells")
    share = 100.0 * logic.get("SL", 0) / total
    measured = f"{share:.2f}% ({logic.get('SL', 0)} of {total})"
    results.add("SLVT share", measured, share <= target["max_percent"])


# ROUTING
# A layer counts as used when it carries a segment, a patch or the metal of a
# via. The cells' pin layers are the exception: vias that land on the pins
# and the router's patches there are taken as pin access, so on a pin layer
# only a segment counts.
def judge_routing(results, table, layout):
    target = table["routing"]
    pin_layers = set(target["pin_layers"])
    for kind in ("signal", "clock"):
        allowed = target[f"{kind}_layers"]
        needing, without = layout["nets"].get(kind, (0, 0))
        if needing == 0:
            results.fail(f"{kind} layers", f"no {kind} nets")
            continue
        if without:
            results.fail(f"{kind} layers", f"not routed, {without} of {needing} nets without wires")
            continue
        used = {}
        for (wire_kind, layer), length in layout["wires"].items():
            if wire_kind == kind and length > 0:
                used[layer] = used.get(layer, 0.0) + length
        touched = set(used)
        touched |= {layer for (wire_kind, layer) in layout["patches"]
                    if wire_kind == kind and layer not in pin_layers}
        for (wire_kind, bottom, top) in layout["vias"]:
            if wire_kind == kind:
                touched |= {bottom, top} - pin_layers
        outside = sorted(touched - set(allowed))
        if outside:
            detail = ", ".join(f"{layer} {used.get(layer, 0.0):.1f} um" for layer in outside)
            results.fail(f"{kind} layers", f"metal on {detail}")
        else:
            detail = ", ".join(f"{layer} {used[layer]:.0f}" for layer in sorted(used))
            results.add(f"{kind} layers", f"um {detail}", True)


# BENCH FIGURES
def read_latency(path):
    # The latency tracker reads the design's internal registers, so it runs in
    # the bench's probe build (make latency), whose workload log carries it.
    if not os.path.exists(path):
        raise Unreadable(f"no latency log {path}")
    with open(path) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        raise Unreadable("latency run did not pass")
    found = re.findall(r"^FIGURE latency_max_cycles (\d+)$", text, re.MULTILINE)
    if len(found) != 1:
        raise Unreadable("latency figure not found once")
    return int(found[0])


def judge_bench(results, table, bench_path, latency_path):
    figures = read_bench(bench_path)
    figures["bench_latency_max_cycles"] = read_latency(latency_path)
    for name, target in (("latency", table["latency"]), ("BIST cycles", table["bist"])):
        if target["figure"] not in figures:
            results.fail(name, f"figure missing ({target['figure']})")
        else:
            value = figures[target["figure"]]
            results.add(name, f"{value:g}", value <= target["max"])


# REPORT
def write_table(rows, header, notes, stream):
    titles = ("target", "required", "measured")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(3)]
    lines = [header, ""]
    lines.append("  ".join(title.ljust(width) for title, width in zip(titles, widths)) + "  result")
    for target, required, measured, passed in rows:
        cells = (target, required, measured)
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths))
                     + ("  PASS" if passed else "  FAIL"))
    lines += [""] + notes + ([""] if notes else [])
    failed = sum(1 for row in rows if not row[3])
    lines.append("TARGETS PASS" if failed == 0 else f"TARGETS FAIL ({failed} of {len(rows)})")
    stream.write("\n".join(lines) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layout-log", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan-odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        results = Results(requirements(table))
    except (OSError, tomllib.TOMLDecodeError, Unreadable, KeyError, IndexError, TypeError) as error:
        table = None
        results = Results({"targets table": args.table})
        results.fail("targets table", f"not understood: {type(error).__name__} {error}")

    layout = None
    layout_error = None
    try:
        layout = read_layout(args.layout, args.layout_log)
        if "final" in layout["missing"]:
            layout_error = "no database"
            results.notes.append(f"Database {layout['missing']['final']} does not exist.")
            layout = None
    except Unreadable as error:
        layout_error = "no layout measurement"
        results.notes.append(f"Layout: {error}")

    # Each judge owns a fixed set of rows, so one that cannot run still fails
    # every one of its targets by name.
    if table is not None:
        pin_rows = [f"pins {group}" for group in table["pins"]]
        pin_rows += ["south edge order", "west edge order", "west pins below macros", "other edges"]
        judges = (
            (judge_outline, (table, layout), True, ["core utilization", "die/core aspect ratio"]),
            (judge_pins, (table, layout), True, pin_rows),
            (judge_macros, (table, layout), True,
             ["macro orientation", "macro rows", "macro channels", "staging macros"]),
            (judge_slvt, (table, layout), True, ["SLVT share"]),
            (judge_routing, (table, layout), True, ["signal layers", "clock layers"]),
            (judge_scan, (table, layout, args.chains, layout_error), False, ["scan chains", "scan balance", "full scan"]),
            (judge_bench, (table, args.bench, args.latency), False, ["latency", "BIST cycles"]),
        )
        for judge, inputs, needs_layout, names in judges:
            reason = "not judged"
            if needs_layout and layout is None:
                reason = layout_error
            else:
                try:
                    judge(results, *inputs)
                except Unreadable as error:
                    reason = str(error)
                except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
                    reason = f"cannot judge, {type(error).__name__} {error}"
            for name in names:
                if name not in results.measured:
                    results.fail(name, reason)

    header = (f"check-targets (checks/targets/judge.py): database {args.odb}, floorplan {args.floorplan_odb},"
              f" chains {args.chains}, bench report {args.bench}")
    rows = list(results.rows())
    failed = write_table(rows, header, results.notes, sys.stdout)
    with open(args.out, "w") as handle:
        write_table(rows, header, results.notes, handle)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
