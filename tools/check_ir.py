#!/usr/bin/env python3
# Static IR drop and DC current density at 1.25 times peak power

import argparse
import csv
import heapq
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
SUPPLY_V = 1.2
LOAD_SCALE = 1.25
CURRENT_SHARE = 0.7
PERIOD_NS = 11.357
WORST_COUNT = 10

# Largest difference, as a share of the largest rail current, between the re-solved and the solver's rails
RESOLVE_AGREEMENT = 0.03

# Bench runs and the modes their power belongs to
WORKLOADS = [("workload", "func"), ("mbist", "mbist")]

# The two-port macros run two passes of March C-, ten operations a word over 512 words, while
# the single-port macro runs one pass over 2,048 words. Only the first 10,240 cycles after
# BIST_EN rises have all eight macros running.
ALL_MACROS_CYCLES = 2 * 10 * 512
MARCH_START_CYCLES = 4

POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


def fail(message):
    print(f"check-ir: FAIL: {message}")
    sys.exit(1)


def run(command, log, environment=None, timeout=7200):
    print(f"check-ir: {Path(str(command[0])).name} {' '.join(str(part) for part in command[1:3])} ... (log {log})")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **(environment or {})})
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


# Take the sustained part of the workload, and the part of the first MBIST with all eight macros running
def activity_window(test, text):
    if test == "workload":
        start = re.search(r"^FIGURE sustained_start_ns ([\d.]+)", text, re.M)
        end = re.search(r"^FIGURE sustained_end_ns ([\d.]+)", text, re.M)
        if not start or not end:
            fail("the workload run printed no sustained window")
        return float(start.group(1)), float(end.group(1))
    edges = re.findall(r"^bist rule: u_pm BIST_EN (\d) to (\d) at (\d+)", text, re.M)
    rise = next((float(time) / 1000 for old, new, time in edges if (old, new) == ("0", "1")), None)
    fall = next((float(time) / 1000 for old, new, time in edges if (old, new) == ("1", "0")), None)
    if rise is None or fall is None or fall <= rise:
        fail("the MBIST run shows no rise and fall of BIST_EN on u_pm")
    start = rise + MARCH_START_CYCLES * PERIOD_NS
    end = rise + ALL_MACROS_CYCLES * PERIOD_NS
    if end >= fall:
        fail(f"the first MBIST ends at {fall:.1f} ns, before the two-port passes would at {end:.1f} ns")
    return start, end


# Keep the chip's part of the dump and count it from the window's start
def window_saif(path, start_ns, end_ns):
    text = Path(path).read_text()
    if "(TIMESCALE 1ps)" not in text:
        fail(f"{path} is not in picoseconds")

    # The chip's subtree ends at the first closing line indented as its opening line
    start = re.search(r"^( *)\(INSTANCE dut$", text, re.M)
    if not start:
        fail(f"{path} holds no instance dut")
    end = text.find(f"\n{start.group(1)})\n", start.end())
    chip = text[start.start():end + len(start.group(1)) + 2]
    if end < 0 or chip.count("(") != chip.count(")"):
        fail(f"{path}: cannot find the end of instance dut")
    header = text[:text.index("(INSTANCE")]

    # Time before the window stands in T0 and in the duration
    offset = round(start_ns * 1000)
    duration = round((end_ns - start_ns) * 1000)
    header, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", header)
    if count != 1:
        fail(f"{path} has {count} durations")

    def shift(match):
        zero, one = int(match.group(1)) - offset, int(match.group(2))
        if zero < 0 or abs(zero + one + int(match.group(3)) + int(match.group(4)) - duration) > 1000:
            fail(f"{path}: a net's times do not add up to the window: {match.group(0)}")
        return f"(T0 {zero}) (T1 {one}) (TZ {match.group(3)}) (TX {match.group(4)})"

    chip, nets = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", shift, chip)
    Path(path).write_text(header + chip + "\n)\n")
    return nets


# Read each layer's DC limit (mA per um of width or per cut) and minimum width
def read_technology():
    limits = {}
    kinds = {}
    widths = {}
    layer = None
    for number, line in enumerate(TECH_LEF.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            kinds[layer] = words[1]
        elif words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";" and layer:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif "DCCURRENTDENSITY" in words:
            if layer is None or words[:2] != ["DCCURRENTDENSITY", "AVERAGE"] or len(words) != 4 or words[3] != ";":
                fail(f"{TECH_LEF}:{number}: cannot read '{line.strip()}'")
            limits[layer] = float(words[2])
    if not limits:
        fail(f"{TECH_LEF} gives no DC current limits")
    return limits, kinds, widths


# Supply shapes in 20 um bins
class ShapeIndex:

    def __init__(self, path, net, dbu):
        self.bin = 20 * dbu
        self.wires = {}
        self.vias = {}
        self.via_list = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[0] != net:
                continue
            box = tuple(int(value) for value in words[3:7])
            if words[1] == "via":
                via = {"layer": words[2], "box": box, "cuts": int(words[7]), "kind": words[8], "current": 0.0}
                self.via_list.append(via)
                self._add(self.vias, words[2], box, via)
            else:
                shape = {"layer": words[2], "box": box, "kind": words[7],
                         "type": words[8] if words[1] == "wire" else "pin", "ratio": 0.0,
                         "owner": words[8] if words[1] == "pin" else None}
                self._add(self.wires, words[2], box, shape)

    def _add(self, table, layer, box, item):
        for x in range(box[0] // self.bin, box[2] // self.bin + 1):
            for y in range(box[1] // self.bin, box[3] // self.bin + 1):
                table.setdefault((layer, x, y), []).append(item)

    def shapes_at(self, layer, x, y):
        return [shape for shape in self.wires.get((layer, x // self.bin, y // self.bin), [])
                if shape["box"][0] <= x <= shape["box"][2] and shape["box"][1] <= y <= shape["box"][3]]

    def nearest_via(self, layer, x, y, reach):
        best = None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for via in self.vias.get((layer, x // self.bin + dx, y // self.bin + dy), []):
                    box = via["box"]
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= reach and (best is None or gap < best[0]):
                        best = (gap, via)
        return best[1] if best else None


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def shape_name(shape):
    if shape["type"] == "pin":
        return f"pin of {shape['owner']}" if shape.get("owner") else "pin"
    if shape["type"] == "stripe":
        return "pad strap" if shape["kind"] == "pad" else "strap"
    return {"followpin": "rail", "drcfill": "patch"}.get(shape["type"], shape["type"])


# Find the drops and the current share of every shape and via
def evaluate_net(out, net, technology, layer_order, dbu, powered, supply_cells, rails):
    limits, kinds, widths = technology
    voltages = list(csv.DictReader(open(out / f"voltage_{net}.csv")))
    if not voltages:
        fail(f"{out}/voltage_{net}.csv is empty")
    drops = [SUPPLY_V - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"]) for row in voltages]
    worst_index = max(range(len(drops)), key=drops.__getitem__)
    drawing = [number for number, row in enumerate(voltages) if row["Instance"] in powered]
    if not drawing:
        fail(f"no instance with power has a pin in {out}/voltage_{net}.csv")
    worst_row = voltages[max(drawing, key=drops.__getitem__)]

    index = ShapeIndex(out / "shapes.txt", net, dbu)
    skipped = {"pin link": [0, 0.0], "off the grid": [0, 0.0]}

    # The solver joins each cell's supply pin to every rail node under it, so a link that lies on
    # no supply shape runs between a node of a cell's pin and the rail. The kit's cells join every
    # rect of a supply pin through the rect along the cell's edge, which is the rail itself, so the
    # current of such a link flows along the rail: judge it at the rail's width on the rail's
    # layer, and at the layer's minimum width elsewhere.
    rail_widths = {}
    for table in index.wires.values():
        for shape in table:
            if shape["type"] == "followpin":
                width = narrow_side(shape["box"]) / dbu
                rail_widths[shape["layer"]] = min(width, rail_widths.get(shape["layer"], width))
    links = []

    with open(out / f"current_{net}.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            current = float(current)
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
            if layer0 == layer1:
                # Judge the rail layer on the re-solved rails, and trace paths on the solver's currents
                solved = current
                if layer0 == rails["layer"]:
                    current = rails["currents"].get(((layer0, x0, y0), (layer1, x1, y1)),
                                                    rails["currents"].get(((layer1, x1, y1), (layer0, x0, y0))))
                    if current is None:
                        fail(f"the {layer0} link at ({x0 / dbu}, {y0 / dbu}) was not re-solved")
                # Take the narrow side of the widest shape under the segment
                found = index.shapes_at(layer0, (x0 + x1) // 2, (y0 + y1) // 2)
                if not found:
                    found = index.shapes_at(layer0, x0, y0) + index.shapes_at(layer0, x1, y1)
                if found:
                    shape = max(found, key=lambda item: narrow_side(item["box"]))
                    width = narrow_side(shape["box"]) / dbu
                else:
                    # A link inside a cell's pin is judged at the rail's width (above)
                    skipped["off the grid"][0] += 1
                    skipped["off the grid"][1] = max(skipped["off the grid"][1], current)
                    shape = None
                    width = rail_widths.get(layer0, widths[layer0])
                ratio = current * 1e3 / width / (CURRENT_SHARE * limits[layer0])
                if shape is not None and ratio > shape["ratio"]:
                    shape.update(ratio=ratio, current=current, width=width, place=(x0 / dbu, y0 / dbu))
                if shape is None:
                    shape = {"layer": layer0, "kind": "cell pin", "type": "pin", "ratio": ratio, "current": current,
                             "width": width, "place": (x0 / dbu, y0 / dbu), "box": (x0, y0, x1, y1)}
                    index.wires.setdefault(("off", 0, 0), []).append(shape)
                links.append(((layer0, x0, y0), (layer1, x1, y1), solved))
                continue

            # Find the via between neighbouring metals. Other links join a pin's shapes inside its cell, with no
            # metal of their own.
            low, high = sorted((layer_order.index(layer0), layer_order.index(layer1)))
            cut = layer_order[low + 1] if high == low + 2 and kinds.get(layer_order[low + 1]) == "CUT" else None
            via = index.nearest_via(cut, x0, y0, 10 * dbu) if cut else None
            links.append(((layer0, x0, y0), (layer1, x1, y1), current))
            if via is None:
                skipped["pin link"][0] += 1
                skipped["pin link"][1] = max(skipped["pin link"][1], current)
                continue
            via["current"] += current

    # Share each via's current over its cuts
    elements = []
    for via in index.via_list:
        if via["current"] > 0:
            via["ratio"] = via["current"] * 1e3 / via["cuts"] / (CURRENT_SHARE * limits[via["layer"]])
            via["place"] = ((via["box"][0] + via["box"][2]) / 2 / dbu, (via["box"][1] + via["box"][3]) / 2 / dbu)
            elements.append(("via" if via["kind"] == "grid" else "pad connection", via))
    seen = set()
    for table in index.wires.values():
        for shape in table:
            if id(shape) in seen or shape["ratio"] == 0.0:
                continue
            seen.add(id(shape))
            names = {"grid": "strap", "pad": "pad connection", "macro": "macro pin", "cell pin": "cell pin"}
            kind = names[shape["kind"]]
            if shape["type"] == "pin" and shape["kind"] == "pad" and shape["owner"] not in supply_cells:
                kind = "pad ring"
            elements.append((kind, shape))
    worst = {"drop": drops[worst_index], "instance": worst_row["Instance"], "terminal": worst_row["Terminal"],
             "layer": worst_row["Layer"], "place": (float(worst_row["X location"]), float(worst_row["Y location"])),
             "instance_drop": SUPPLY_V - float(worst_row["Voltage"]) if net == "VDD" else float(worst_row["Voltage"])}
    return {"worst": worst, "elements": elements, "skipped": skipped, "links": links, "voltages": voltages,
            "drops": drops, "index": index, "rail_widths": rail_widths}


# Solve the grid again with each standard cell's supply pin spread over the rail nodes under it. The
# solver joins a pin to each of those nodes at 1 mohm, which shorts the rail along every cell, so the
# rails near a supply pad carry current from the core ring as if they were straps. A cell of the kit
# has no metal beside its rail, so the second solution shares the pin's current among the nodes and
# leaves the rail the resistance of its own metal. Macro and pad pins stay joined as the solver has them.
def resolve_rails(out, net, solver, metals, dbu, grid_load):
    voltage = SUPPLY_V if net == "VDD" else 0.0
    names = {}
    ends = ([], [])
    resistances = []
    sinks = {}
    complete = False
    with open(out / f"grid_{net}.sp") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("R") and len(words) == 4 and words[3].startswith("R="):
                for side in (0, 1):
                    ends[side].append(names.setdefault(words[1 + side], len(names)))
                resistances.append(float(words[3][2:]))
            elif line.startswith("I") and len(words) == 5 and words[2] == "0" and words[3] == "DC":
                node = names.setdefault(words[1], len(names))
                sinks[node] = sinks.get(node, 0.0) + float(words[4])
            elif line.startswith("* Sinks"):
                complete = True
            elif words and not line.startswith("*"):
                fail(f"{out / f'grid_{net}.sp'}:{number}: cannot read '{line.strip()}'")
    if not complete or not sinks:
        fail(f"{out / f'grid_{net}.sp'} holds no current sinks")
    if abs(sum(sinks.values()) * SUPPLY_V - grid_load) > 0.01 * grid_load:
        fail(f"the sinks of {out / f'grid_{net}.sp'} draw {sum(sinks.values()) * SUPPLY_V * 1e3:.2f} mW, not the"
             f" core grid's {grid_load * 1e3:.2f} mW")

    keys = [None] * len(names)
    for name, node in names.items():
        kind, layer, x, y = name.rsplit("_", 3)
        keys[node] = (kind, layer, int(x), int(y))
    first = numpy.array(ends[0], dtype=numpy.int64)
    second = numpy.array(ends[1], dtype=numpy.int64)
    resistance = numpy.array(resistances)
    sink = numpy.zeros(len(names))
    for node, current in sinks.items():
        sink[node] = current

    # Find the pins of standard cells, whose links all end on the rail layer
    rail_layer = metals[0]
    is_pin = numpy.array([key[0] == "ITermNode" for key in keys])
    on_rail = numpy.array([key[0] == "Node" and key[1] == rail_layer for key in keys])
    owner = numpy.where(is_pin[first], first, numpy.where(is_pin[second], second, -1))
    other = numpy.where(is_pin[first], second, first)
    linked = owner >= 0
    off_rail = numpy.zeros(len(names), dtype=bool)
    numpy.logical_or.at(off_rail, owner[linked], ~on_rail[other[linked]])
    cell_pin = is_pin & ~off_rail
    cell_link = linked & cell_pin[numpy.where(linked, owner, 0)]

    # Feed each bond pad's box at the top layer's grid nodes inside it, else at the nearest one
    layers = {key[1] for key in keys}
    top = [layer for layer in metals if layer in layers][-1]
    top_nodes = [node for node, key in enumerate(keys) if key[0] == "Node" and key[1] == top]
    sources = set()
    for number, line in enumerate((out / f"sources_{net}.loc").read_text().splitlines(), 1):
        try:
            x, y, size, _ = (float(value) * dbu if column < 3 else float(value)
                             for column, value in enumerate(line.split(",")))
        except ValueError:
            fail(f"{out / f'sources_{net}.loc'}:{number}: cannot read '{line}'")
        inside = [node for node in top_nodes
                  if abs(keys[node][2] - x) <= size / 2 and abs(keys[node][3] - y) <= size / 2]
        sources.update(inside or [min(top_nodes, key=lambda node: math.hypot(keys[node][2] - x, keys[node][3] - y))])
    if not sources:
        fail(f"{out / f'sources_{net}.loc'} names no source")
    sources = numpy.array(sorted(sources), dtype=numpy.int64)

    def solve(keep, load, name):
        path = out / f"rails_{net}_{name}"
        with open(path.with_suffix(".in"), "wb") as handle:
            numpy.array([len(names), len(sources), int(keep.sum())], dtype=numpy.int64).tofile(handle)
            sources.tofile(handle)
            numpy.full(len(sources), voltage).tofile(handle)
            first[keep].tofile(handle)
            second[keep].tofile(handle)
            (1.0 / resistance[keep]).tofile(handle)
            load.tofile(handle)
        text = run([solver, path.with_suffix(".in"), path.with_suffix(".out")], path.with_suffix(".log"))
        print(f"check-ir: {net} {name}: {text.strip()}")
        voltages = numpy.fromfile(path.with_suffix(".out"))
        if len(voltages) != len(names):
            fail(f"{path.with_suffix('.out')} holds {len(voltages)} voltages for {len(names)} nodes")
        path.with_suffix(".in").unlink()
        currents = numpy.abs(voltages[first] - voltages[second]) / resistance
        return voltages, numpy.where(keep, currents, 0.0)

    # Solve the network as the solver wrote it, then with the cells' pins spread over their rails
    _, written = solve(numpy.ones(len(resistance), dtype=bool), sink, "written")
    spread = sink.copy()
    fan = numpy.bincount(owner[cell_link], minlength=len(names))
    numpy.add.at(spread, other[cell_link], sink[owner[cell_link]] / fan[owner[cell_link]])
    spread[cell_pin] = 0.0
    voltages, currents = solve(~cell_link, spread, "spread")

    # Compare the written network's rail currents with the solver's own
    index = {(keys[a][1:], keys[b][1:]): number
             for number, (a, b) in enumerate(zip(first, second)) if on_rail[a] and on_rail[b]}
    pairs = []
    with open(out / f"current_{net}.csv") as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if layer0 == layer1 == rail_layer:
                start = (layer0, round(float(x0) * dbu), round(float(y0) * dbu))
                end = (layer1, round(float(x1) * dbu), round(float(y1) * dbu))
                number = index.get((start, end), index.get((end, start)))
                if number is None:
                    fail(f"the {rail_layer} link {start} to {end} of {out / f'current_{net}.csv'} is not in the network")
                pairs.append((float(current), written[number]))
    if not pairs:
        fail(f"{out / f'current_{net}.csv'} has no {rail_layer} link")
    pairs = numpy.array(pairs)
    agreement = numpy.abs(pairs[:, 0] - pairs[:, 1]).max() / pairs[:, 0].max()
    if agreement > RESOLVE_AGREEMENT:
        fail(f"{net}: the written network re-solved gives {rail_layer} currents up to {agreement:.1%} of the largest"
             f" away from the solver's, more than {RESOLVE_AGREEMENT:.0%}")

    drops = numpy.abs(voltages - voltage)
    worst = int(numpy.nanargmax(drops))
    rail_currents = {key: float(currents[number]) for key, number in index.items()}
    return {"currents": rail_currents, "layer": rail_layer, "agreement": agreement, "drop": float(drops[worst]),
            "place": (keys[worst][2] / dbu, keys[worst][3] / dbu), "cells": int(cell_pin.sum()),
            "others": int((is_pin & ~cell_pin).sum()), "largest": float(pairs[:, 0].max())}


# Read the places of pads, macros and the keep-out
def read_places(out):
    places = []
    for line in (out / "places.txt").read_text().splitlines():
        kind, net, name, *box = line.split()
        places.append((kind, net, name, tuple(int(value) for value in box)))
    return places


# Trace the current from the worst pin back to a bond pad. The path with the least sum of |I R| from a
# source is the one that carries the current, because the voltage only falls along the flow.
def feed_path(result, net, out, places, dbu):
    currents = {}
    for first, second, current in result["links"]:
        currents[(first, second)] = currents[(second, first)] = current

    # Read the resistors. A pin's node joins its shapes at 1 mohm and carries no current in the current file.
    nodes = {}
    neighbours = []
    pattern = re.compile(r"^R\S+ (ITermNode|Node)_(\w+?)_(\d+)_(\d+) (ITermNode|Node)_(\w+?)_(\d+)_(\d+) R=(\S+)")
    unmatched = 0
    complete = False
    with open(out / f"grid_{net}.sp") as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                complete = complete or line.startswith("* Sinks")
                continue
            first = (match.group(1) == "ITermNode", match.group(2), int(match.group(3)), int(match.group(4)))
            second = (match.group(5) == "ITermNode", match.group(6), int(match.group(7)), int(match.group(8)))
            resistance = float(match.group(9))
            current = currents.get((first[1:], second[1:])) if not first[0] and not second[0] else None
            if current is None:
                if resistance > 0.01:
                    unmatched += 1
                current = 0.0
            for node in (first, second):
                if node not in nodes:
                    nodes[node] = len(nodes)
                    neighbours.append([])
            neighbours[nodes[first]].append((nodes[second], current * resistance, current))
            neighbours[nodes[second]].append((nodes[first], current * resistance, current))
    if not nodes or not complete:
        fail(f"{out / f'grid_{net}.sp'} holds no complete resistor network")
    keys = list(nodes)

    bonds = [(name, box) for kind, place_net, name, box in places if kind == "bond" and place_net == net]
    distance = [math.inf] * len(keys)
    origin = [None] * len(keys)
    previous = [-1] * len(keys)
    queue = []
    for node, (_, _, x, y) in enumerate(keys):
        for name, box in bonds:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                distance[node] = 0.0
                origin[node] = name
                queue.append((0.0, node))
    if not queue:
        fail(f"no {net} grid node lies on a bond pad")
    heapq.heapify(queue)
    while queue:
        gap, node = heapq.heappop(queue)
        if gap > distance[node]:
            continue
        for other, drop, _ in neighbours[node]:
            if gap + drop < distance[other]:
                distance[other] = gap + drop
                previous[other] = node
                origin[other] = origin[node]
                heapq.heappush(queue, (gap + drop, other))

    # Compare the path sums with the solver's drops at every pin
    errors = []
    owners = {}
    for row, drop in zip(result["voltages"], result["drops"]):
        key = (True, row["Layer"], round(float(row["X location"]) * dbu), round(float(row["Y location"]) * dbu))
        owners.setdefault(key, row["Instance"])
        if key in nodes and not math.isinf(distance[nodes[key]]):
            errors.append(abs(distance[nodes[key]] - drop))
    worst = result["worst"]
    key = (True, worst["layer"], round(worst["place"][0] * dbu), round(worst["place"][1] * dbu))
    if key not in nodes or math.isinf(distance[nodes[key]]):
        fail(f"the worst {net} pin of {worst['instance']} has no path to a bond pad in {out / f'grid_{net}.sp'}")

    # Many paths carry current to the pin. Search back along the ones that carry the most, keeping to links on
    # which the voltage falls toward the pin.
    def candidates(node):
        slack = 1e-3 * distance[node] + 1e-6
        steps = sorted(((current, other) for other, drop, current in neighbours[node]
                        if distance[other] + drop <= distance[node] + slack), reverse=True)
        return iter([other for _, other in steps] + [previous[node]])

    path = [nodes[key]]
    visited = {nodes[key]}
    stack = [candidates(nodes[key])]
    while distance[path[-1]] > 0:
        following = next((other for other in stack[-1] if other >= 0 and other not in visited), None)
        if following is None:
            stack.pop()
            path.pop()
            if not path:
                fail(f"no path leads from the worst {net} pin of {worst['instance']} to a bond pad")
            continue
        visited.add(following)
        path.append(following)
        stack.append(candidates(following))
    errors.sort()
    return {"points": [keys[node] for node in path], "drops": [distance[node] for node in path],
            "pad": origin[path[-1]], "owners": owners, "checked": len(errors), "unmatched": unmatched,
            "error": errors[-1] if errors else math.nan,
            "typical_error": errors[len(errors) // 2] if errors else math.nan}


# Name the runs of a path by layer and shape, with the drop along each
def describe_path(path, evaluation, net, places, index, dbu):
    points, drops = path["points"], path["drops"]
    large = {name: kind for kind, _, name, _ in places if kind in ("pad", "macro")}

    # A standard cell's pin lies on its rail, so the path stays on the rail through it
    runs = []
    for step in range(1, len(points)):
        first, second = points[step - 1], points[step]
        owner = path["owners"].get(first if first[0] else second) if first[0] or second[0] else None
        if owner in large:
            kind = owner
        elif first[1] != second[1]:
            kind = "via"
        else:
            kind = first[1]
        if runs and runs[-1]["kind"] == kind:
            runs[-1].update(end=second, drop=drops[step])
        else:
            runs.append({"kind": kind, "start": first, "end": second, "start_drop": drops[step - 1],
                         "drop": drops[step]})
    lines = []
    for part in runs:
        _, layer, xs, ys = part["start"]
        _, top, xe, ye = part["end"]
        fall = LOAD_SCALE * (part["start_drop"] - part["drop"]) * 1e3
        if part["kind"] in large:
            if large[part["kind"]] == "pad":
                lines.append(f"through the pad cell {part['kind']}, {fall:.2f} mV")
            else:
                lines.append(f"across the supply pins of {part['kind']}, which the solver joins at one node,"
                             f" {fall:.2f} mV")
        elif part["kind"] == "via":
            lines.append(f"via stack {layer} to {top} at ({xs / dbu:.1f}, {ys / dbu:.1f}), {fall:.2f} mV")
        else:
            found = index.shapes_at(layer, (xs + xe) // 2, (ys + ye) // 2)
            name = shape_name(max(found, key=lambda item: narrow_side(item["box"]))) if found else "pin"
            lines.append(f"{layer} {name} from ({xs / dbu:.1f}, {ys / dbu:.1f}) to ({xe / dbu:.1f}, {ye / dbu:.1f}),"
                         f" {fall:.2f} mV")
    bond = next(box for kind, _, name, box in places if kind == "bond" and name == path["pad"])
    supply = [(name, box) for kind, place_net, name, box in places if kind == "pad" and place_net == net]
    cell = next((name for name, box in supply if box[0] <= bond[2] and bond[0] <= box[2] and box[1] <= bond[3]
                 and bond[1] <= box[3]), None)
    if cell is None:
        fail(f"bond pad {path['pad']} touches no {net} supply pad")
    x, y = evaluation["worst"]["place"]

    def gap(box):
        return math.hypot((box[0] + box[2]) / 2 / dbu - x, (box[1] + box[3]) / 2 / dbu - y)

    nearest = min(supply, key=lambda item: gap(item[1]))
    return lines, cell, nearest[0], gap(nearest[1])


# Write an indexed PNG with a text chunk that names its maker
def write_png(path, pixels, palette, text):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", bytes(palette))
    data += chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


# Glyphs of the legend, five columns by seven rows
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def draw_text(image, text, left, top, colour, scale=2):
    for number, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * scale, left + (6 * number + column) * scale
                    image[y:y + scale, x:x + scale] = colour


# Draw the drop at 1.25 times over the core, with the top-metal currents, the keep-out, the bond pads and
# the worst instance's feed path
def draw_drop_map(path, result, feed, net, places, dbu, text):
    die = next(box for kind, _, _, box in places if kind == "die")
    core = next(box for kind, _, _, box in places if kind == "core")
    step = 4 * dbu
    legend = 40
    width, height = (die[2] - die[0]) // step + 1, (die[3] - die[1]) // step + 1

    def pixel(x, y):
        return min(width - 1, max(0, (x - die[0]) // step)), min(height - 1, max(0, height - 1 - (y - die[1]) // step))

    # Palette: 128 drop levels from dark blue to red, 64 grey levels for currents, then fixed colours
    anchors = [(0.0, (25, 25, 100)), (0.25, (30, 100, 210)), (0.5, (40, 185, 160)), (0.7, (160, 215, 60)),
               (0.85, (250, 200, 40)), (1.0, (225, 35, 30))]
    colours = 128
    palette = []
    for level in range(colours):
        share = level / (colours - 1)
        for (low, first), (high, second) in zip(anchors, anchors[1:]):
            if low <= share <= high:
                weight = (share - low) / (high - low)
                palette += [round(a + weight * (b - a)) for a, b in zip(first, second)]
                break
    for level in range(64):
        palette += [150 + 105 * level // 63] * 3
    fixed = {"black": (0, 0, 0), "core": (40, 40, 44), "keepout": (255, 60, 60), "pad": (255, 255, 255),
             "path": (255, 0, 255), "worst": (0, 255, 255), "macro": (72, 72, 82), "text": (230, 230, 230)}
    index = {}
    for number, (name, colour) in enumerate(fixed.items()):
        index[name] = 192 + number
        palette += list(colour)
    palette += [0] * (3 * 256 - len(palette))

    image = numpy.full((height + legend, width), index["black"], dtype=numpy.int32)
    (left, bottom), (right, top) = pixel(core[0], core[1]), pixel(core[2], core[3])
    image[top:bottom + 1, left:right + 1] = index["core"]
    for kind, _, _, box in places:
        if kind == "macro":
            (x0, y1), (x1, y0) = pixel(box[0], box[1]), pixel(box[2], box[3])
            image[y0:y1 + 1, x0:x1 + 1] = index["macro"]

    # Colour each pixel of the core by the worst pin in it
    peak = LOAD_SCALE * max(result["drops"])
    field = numpy.full((height, width), -1.0)
    for row, drop in zip(result["voltages"], result["drops"]):
        x, y = round(float(row["X location"]) * dbu), round(float(row["Y location"]) * dbu)
        if core[0] <= x <= core[2] and core[1] <= y <= core[3] and not row["Instance"].endswith(".u_mem"):
            x, y = pixel(x, y)
            field[y, x] = max(field[y, x], LOAD_SCALE * drop)
    for _ in range(2):
        grown = field.copy()
        for shift, axis in ((1, 0), (-1, 0), (1, 1), (-1, 1)):
            grown = numpy.maximum(grown, numpy.roll(field, shift, axis=axis))
        field = numpy.where(field < 0, grown, field)
    covered = field >= 0
    image[:height][covered] = numpy.clip(field[covered] / peak * (colours - 1), 0, colours - 1).astype(numpy.int32)

    # Lay the top-metal currents over it, wider and brighter where they carry more
    top_links = [(first, second, current) for first, second, current in result["links"]
                 if first[0] == second[0] and first[0] in ("TopMetal1", "TopMetal2")]
    inside = sorted(current for (_, x, y), _, current in top_links
                    if core[0] < x < core[2] and core[1] < y < core[3])
    reference = inside[int(0.98 * (len(inside) - 1))]
    for (layer, x0, y0), (_, x1, y1), current in sorted(top_links, key=lambda link: link[2]):
        share = min(1.0, current / reference)
        if share < 0.2:
            continue
        level = 128 + round(63 * share)
        half = 0 if share < 0.4 else 1
        (px0, py0), (px1, py1) = pixel(x0, y0), pixel(x1, y1)
        image[max(0, min(py0, py1) - half):max(py0, py1) + half + 1,
              max(0, min(px0, px1) - half):max(px0, px1) + half + 1] = level

    # Outline the keep-out, mark the bond pads, the feed path and the worst instance
    for kind, place_net, _, box in places:
        (x0, y1), (x1, y0) = pixel(box[0], box[1]), pixel(box[2], box[3])
        if kind == "keepout":
            image[y0:y1 + 1, [x0, x0 + 1, x1 - 1, x1]] = index["keepout"]
            image[[y0, y0 + 1, y1 - 1, y1], x0:x1 + 1] = index["keepout"]
        elif kind == "bond" and place_net == net:
            image[y0:y1 + 1, x0:x1 + 1] = index["pad"]
    for (_, _, x0, y0), (_, _, x1, y1) in zip(feed["points"], feed["points"][1:]):
        (px0, py0), (px1, py1) = pixel(x0, y0), pixel(x1, y1)
        image[min(py0, py1):max(py0, py1) + 2, min(px0, px1):max(px0, px1) + 2] = index["path"]
    x, y = pixel(round(result["worst"]["place"][0] * dbu), round(result["worst"]["place"][1] * dbu))
    image[max(0, y - 8):y + 9, x:x + 2] = index["worst"]
    image[y:y + 2, max(0, x - 8):x + 9] = index["worst"]

    # Scale below the die
    bar_left, bar_top = 150, height + 8
    for column in range(colours * 3):
        image[bar_top:bar_top + 12, bar_left + column] = column // 3
    draw_text(image, net, 20, bar_top - 1, index["text"])
    draw_text(image, "0", bar_left - 16, bar_top - 1, index["text"])
    draw_text(image, f"{peak * 1e3:.1f} mV", bar_left + colours * 3 + 10, bar_top - 1, index["text"])
    write_png(path, image, palette, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="gate-level bench built with SAIF tracing")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", help="typical parasitics, by default DESIGN_typ.spef beside the database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limits", default=str(ROOT / "signoff/bpm_chip.limits.toml"))
    parser.add_argument("--solver", required=True, help="grid_solve, built from tools/grid_solve.cpp")
    parser.add_argument("--evaluate-only", action="store_true", help="judge the analysis already in --work")
    parser.add_argument("--report", help="report file, by default ir_report.txt in --work")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    database = Path(arguments.database)
    spef = Path(arguments.spef) if arguments.spef else database.with_name(database.stem + "_typ.spef")
    report_file = Path(arguments.report or work / "ir_report.txt")

    # Read the drop limit at peak power. Drop is linear in the load, so 1.25 times it holds at 1.25 times the power.
    limits_file = Path(arguments.limits)
    if not limits_file.exists():
        fail(f"{limits_file} is missing")
    settings = tomllib.loads(limits_file.read_text())
    drop_pct = settings.get("limits", {}).get("ir_drop_pct")
    if drop_pct is None:
        fail(f"{limits_file} sets no [limits] ir_drop_pct")

    # Take a cut current allowance from a test's limits
    global CURRENT_SHARE
    CURRENT_SHARE = settings.get("check-ir", {}).get("current_share", CURRENT_SHARE)
    print(f"check-ir: drop limit {drop_pct}% at peak from {limits_file}, {drop_pct * LOAD_SCALE:.2f}% at"
          f" {LOAD_SCALE} times; current limit {CURRENT_SHARE:.0%} of the technology LEF's")
    technology = read_technology()
    kinds = technology[1]
    layer_order = [layer for layer in kinds if kinds[layer] in ("ROUTING", "CUT")]
    metals = [layer for layer in layer_order if kinds[layer] == "ROUTING"]

    results = {}
    for test, mode in WORKLOADS:
        out = work / test
        out.mkdir(exist_ok=True)
        if not arguments.evaluate_only:
            if not spef.exists():
                fail(f"no parasitics at {spef}: the check needs the extracted layout")

            # Find the window and dump its activity
            text = run([arguments.bench, f"+test={test}", f"+period_ns={PERIOD_NS}"], out / "bench.log")
            if "BENCH PASS" not in text:
                fail(f"the {test} run fails on the netlist, see {out / 'bench.log'}")
            start, end = activity_window(test, text)
            print(f"check-ir: {test}: activity window {start:.1f} to {end:.1f} ns"
                  f" ({(end - start) / PERIOD_NS:.0f} cycles)")
            (out / "window.txt").write_text(f"{start} {end}\n")
            saif = out / "activity.saif"
            run([arguments.bench, f"+test={test}", f"+period_ns={PERIOD_NS}", f"+saif={saif}", f"+from_ns={start}",
                 f"+to_ns={end}"], out / "dump.log")
            nets = window_saif(saif, start, end)
            print(f"check-ir: {test}: {nets} nets of activity")

            # Solve the grid
            run(["openroad", "-exit", "-no_init", "-threads", "4", ROOT / "tools/ir_analysis.tcl"], out / "openroad.log",
                {"CHECK_DB": str(database), "SPEF": str(spef), "MODE": mode, "SAIF": str(saif), "OUT": str(out),
                 "NUM_CORES": "4"})

        log = (out / "openroad.log").read_text() if (out / "openroad.log").exists() else ""
        dbu_match = re.search(r"^ir: database units per micron (\d+)", log, re.M)
        if not dbu_match or not (out / "power.rpt").exists() or not (out / "window.txt").exists():
            fail(f"no complete analysis of {test} in {out}")
        dbu = int(dbu_match.group(1))
        start, end = (float(value) for value in (out / "window.txt").read_text().split())

        # Read the power of each group and the load that the solver put on each rail
        power_text = (out / "power.rpt").read_text()
        groups = {}
        for group in POWER_GROUPS + ["Total"]:
            match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power_text, re.M)
            if not match:
                fail(f"{out / 'power.rpt'} has no {group} row")
            groups[group] = [float(value) for value in match.groups()]
        grid_load = groups["Total"][3] - groups["Pad"][3]
        solved = [float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W", log, re.M)]
        if len(solved) != 2 or any(abs(value - grid_load) > 0.01 * grid_load for value in solved):
            fail(f"{test}: the solver's load {solved} W differs from the power less the pads, {grid_load:.5f} W")

        # Check the activity and parasitic annotation
        annotation = (out / "annotation.rpt").read_text()
        annotated = re.search(r"^saif\s+(\d+)$", annotation, re.M)
        if not annotated or "Unannotated pins:" not in annotation:
            fail(f"cannot read {out / 'annotation.rpt'}")
        unannotated = len(annotation.split("Unannotated pins:")[1].split())
        if unannotated > 0.05 * int(annotated.group(1)):
            fail(f"{unannotated} pins have no activity in {test}")
        parasitics = re.search(r"^Found (\d+) unannotated drivers", (out / "parasitics.rpt").read_text(), re.M)
        if not parasitics:
            fail(f"cannot read {out / 'parasitics.rpt'}")
        print(f"check-ir: {test}: {groups['Total'][3] * 1e3:.2f} mW at the typical corner, {grid_load * 1e3:.2f} mW"
              f" on the core grid; activity on {annotated.group(1)} pins, {unannotated} without;"
              f" {parasitics.group(1)} drivers without parasitics")

        powered = set()
        for line in (out / "instances.rpt").read_text().splitlines()[3:]:
            words = line.split()
            if len(words) == 5 and float(words[3]) > 0:
                powered.add(words[4])

        results[test] = {"groups": groups, "grid": grid_load, "window": (start, end), "out": out, "dbu": dbu,
                         "annotated": int(annotated.group(1)), "unannotated": unannotated,
                         "parasitics": int(parasitics.group(1)), "nets": {}}
        # Pins of the supply pads and their bond pads connect the pads; other pad cells' pins form the pad ring
        supply_cells = {name for kind, _, name, _ in read_places(out) if kind in ("pad", "bond")}
        for net in ("VDD", "VSS"):
            print(f"check-ir: {test}: solving the {net} rails again")
            rails = resolve_rails(out, net, arguments.solver, metals, dbu, grid_load)
            print(f"check-ir: {test}: reading the {net} solution")
            evaluation = evaluate_net(out, net, technology, layer_order, dbu, powered, supply_cells, rails)
            evaluation["rails"] = rails
            results[test]["nets"][net] = evaluation

    # Judge both workloads; the peak is the larger load on the core grid
    peak = max(results, key=lambda test: results[test]["grid"])
    current_limits = technology[0]
    report = [f"Static IR drop and DC current density at {LOAD_SCALE} times peak power",
              f"database {database}",
              f"parasitics {spef}",
              f"Power at the typical corner (1.20 V, 25 C) from the typical Liberty of cells, pads and macros, with"
              " propagated clocks, the extracted parasitics and each run's simulated activity.",
              f"Drop and currents are solved at the power of the core grid and scaled by {LOAD_SCALE}, since both"
              " are linear in the load. The pads' power is kept off the core grid, each rail is fed only from"
              " the bond pads of its core supply pads, and wire and via resistance is the technology LEF's.",
              "The rail layer is judged on a second solution of the solver's network, in which each standard"
              " cell's supply pin shares its current among the rail nodes under it instead of joining them at"
              " 1 mohm, so a rail keeps the resistance of its metal. Every other layer is judged on the"
              " solver's currents.", ""]
    failures = []
    for test, result in results.items():
        groups = result["groups"]
        start, end = result["window"]
        report.append(f"{test}: {groups['Total'][3] * 1e3:.2f} mW in all, {result['grid'] * 1e3:.2f} mW on the core"
                      f" grid, judged at {LOAD_SCALE * result['grid'] * 1e3:.2f} mW; activity from {start:.1f} to"
                      f" {end:.1f} ns ({(end - start) / PERIOD_NS:.0f} cycles)")
        report.append(f"  activity on {result['annotated']} pins, {result['unannotated']} without;"
                      f" {result['parasitics']} drivers without parasitics")
        report.append(f"  {'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} (mW)")
        for group in POWER_GROUPS + ["Total"]:
            report.append(f"  {group:<14} " + " ".join(f"{value * 1e3:9.3f}" for value in groups[group]))
        for net, evaluation in result["nets"].items():
            worst = evaluation["worst"]
            drop_pct_scaled = 100 * LOAD_SCALE * worst["drop"] / SUPPLY_V
            report.append(f"  {net} drop {LOAD_SCALE * worst['drop'] * 1e3:.2f} mV, {drop_pct_scaled:.3f}% of"
                          f" {SUPPLY_V} V (limit {drop_pct * LOAD_SCALE:.2f}%); worst instance {worst['instance']}"
                          f" at ({worst['place'][0]:.1f}, {worst['place'][1]:.1f}),"
                          f" {LOAD_SCALE * worst['instance_drop'] * 1e3:.2f} mV")
            if drop_pct_scaled > drop_pct * LOAD_SCALE:
                failures.append(f"{test} {net} drop {drop_pct_scaled:.3f}%")
            rails = evaluation["rails"]
            rail_drop_pct = 100 * LOAD_SCALE * rails["drop"] / SUPPLY_V
            report.append(f"  {net} drop with the cells' pins spread over their rails {LOAD_SCALE * rails['drop'] * 1e3:.2f}"
                          f" mV, {rail_drop_pct:.3f}% at ({rails['place'][0]:.1f}, {rails['place'][1]:.1f});"
                          f" {rails['cells']} cell pins spread, {rails['others']} macro and pad pins as solved;"
                          f" the written network re-solved is within {rails['agreement']:.2%} of the solver's"
                          f" largest {rails['layer']} current ({LOAD_SCALE * rails['largest'] * 1e3:.3f} mA)")
            if rail_drop_pct > drop_pct * LOAD_SCALE:
                failures.append(f"{test} {net} drop {rail_drop_pct:.3f}% with the cells' pins spread over their rails")

            # Worst element of each layer
            by_layer = {}
            for kind, element in evaluation["elements"]:
                layer = element["layer"]
                if layer not in by_layer or element["ratio"] > by_layer[layer][1]["ratio"]:
                    by_layer[layer] = (kind, element)
                if LOAD_SCALE * element["ratio"] > 1.0:
                    failures.append(f"{test} {net} {kind} {layer} at ({element['place'][0]:.1f},"
                                    f" {element['place'][1]:.1f}) at {100 * LOAD_SCALE * element['ratio']:.1f}%"
                                    " of the limit")
            for layer in sorted(by_layer, key=layer_order.index):
                kind, element = by_layer[layer]
                unit = "mA per cut" if kinds[layer] == "CUT" else "mA/um"
                report.append(f"  {net} {layer:<9} {100 * LOAD_SCALE * element['ratio']:6.1f}% of the limit"
                              f" ({CURRENT_SHARE:.0%} of {current_limits[layer]} {unit}),"
                              f" {LOAD_SCALE * element['current'] * 1e3:.3f} mA at ({element['place'][0]:.1f},"
                              f" {element['place'][1]:.1f}), {kind}")
            count, largest = evaluation["skipped"]["off the grid"]
            if count:
                rails = ", ".join(f"{layer} {width:.2f} um" for layer, width in sorted(evaluation["rail_widths"].items()))
                report.append(f"  {net} {count} links inside cell pins judged at the rail's width"
                              f" ({rails or 'no rail'}; elsewhere the minimum width), largest"
                              f" {LOAD_SCALE * largest * 1e3:.4f} mA")
            count, largest = evaluation["skipped"]["pin link"]
            if count:
                report.append(f"  {net} {count} links between a pin's layers with no via of the grid, largest"
                              f" {LOAD_SCALE * largest * 1e3:.4f} mA")
        report.append("")

    # List the worst ten of each kind at the peak
    result = results[peak]
    places = read_places(result["out"])
    dbu = result["dbu"]
    report.append(f"The {peak} run puts the larger load on the core grid, {result['grid'] * 1e3:.2f} mW against"
                  f" {min(value['grid'] for value in results.values()) * 1e3:.2f} mW, so it is the peak.")
    for net, evaluation in result["nets"].items():
        for kind in ("strap", "via", "pad connection"):
            elements = sorted((element for element_kind, element in evaluation["elements"] if element_kind == kind),
                              key=lambda element: -element["ratio"])[:WORST_COUNT]
            report.append(f"{net} worst {len(elements)} of kind {kind} at {LOAD_SCALE} times {peak}"
                          " (share of the allowance, current, layer, place)")
            for element in elements:
                layer = element["layer"]
                if kinds[layer] == "CUT":
                    detail = f"{element['cuts']} cuts"
                else:
                    box = element["box"]
                    detail = (f"{shape_name(element)} {element['width']:.2f} um wide,"
                              f" ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) to ({box[2] / dbu:.1f}, {box[3] / dbu:.1f})")
                report.append(f"  {100 * LOAD_SCALE * element['ratio']:6.1f}%"
                              f"  {LOAD_SCALE * element['current'] * 1e3:8.3f} mA  {layer:<9}"
                              f" at ({element['place'][0]:.1f}, {element['place'][1]:.1f}), {detail}")

    # Trace the worst pin of each rail to its pad and draw the drop map
    for net, evaluation in result["nets"].items():
        print(f"check-ir: tracing the worst {net} pin to its pad")
        feed = feed_path(evaluation, net, result["out"], places, dbu)
        lines, cell, nearest, gap = describe_path(feed, evaluation, net, places, evaluation["index"], dbu)
        worst = evaluation["worst"]
        report.append(f"{net} worst instance {worst['instance']} ({worst['terminal']} at ({worst['place'][0]:.1f},"
                      f" {worst['place'][1]:.1f})), {LOAD_SCALE * worst['instance_drop'] * 1e3:.2f} mV at"
                      f" {LOAD_SCALE} times; fed from {cell}; the nearest supply pad is {nearest}, {gap:.0f} um away")
        report.append(f"  path from the pin to the pad, with the drop along each part; the path sums of I R differ"
                      f" from the solver's drops by {LOAD_SCALE * feed['typical_error'] * 1e3:.4f} mV in the median"
                      f" and {LOAD_SCALE * feed['error'] * 1e3:.4f} mV at most over {feed['checked']} pins")
        if feed["unmatched"]:
            report.append(f"  {feed['unmatched']} resistors of the network have no current in the current file")
        for line in lines:
            report.append(f"  {line}")
        picture = report_file.with_name(f"{report_file.stem}_{net}.png")
        draw_drop_map(picture, evaluation, feed, net, places, dbu,
                      f"Static {net} drop at {LOAD_SCALE} times the {peak} run, made by tools/check_ir.py from"
                      f" {database}")
        report.append(f"  drop map {picture} ({picture.stat().st_size // 1024} kB)")

    report_file.write_text("\n".join(report) + "\n")
    for line in report:
        print(f"check-ir: {line}")
    print(f"check-ir: wrote {report_file}")
    if failures:
        fail("; ".join(failures))
    print("check-ir: PASS")


if __name__ == "__main__":
    main()
