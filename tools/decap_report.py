#!/usr/bin/env python3
# Decap count, capacitance and first droop

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

EPSILON_0 = 8.8541878128e-12
STDCELL = "ihp-sg13g2/libs.ref/sg13g2_stdcell"
MODELS = "ihp-sg13g2/libs.tech/ngspice/models"
REGIONS = ("clock", "sram", "middle", "rest")
SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9,
            "p": 1e-12, "f": 1e-15, "a": 1e-18}


class ReportError(Exception):
    pass


def progress(message):
    print(f"decap_report: {message}", flush=True)


def kit_file(pdk_root, *parts):
    path = os.path.join(pdk_root, *parts)
    if not os.path.isfile(path):
        raise ReportError(f"kit file {path} is missing")
    return path


def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9]*\.?[0-9]+(?:e[-+]?[0-9]+)?)(meg|[tgkmunpfa])?[a-z]*", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


def spice_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            elif line.strip() and not line.lstrip().startswith("*"):
                lines.append(line)
    return lines


# Gate area of each device of a cell, from the kit's cell netlist
def cell_devices(netlist, cell):
    devices = []
    inside = False
    for line in spice_lines(netlist):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            inside = words[1] == cell
            continue
        if keyword == ".ends":
            if inside:
                break
            continue
        if not inside or keyword[0] not in "mx":
            continue
        names = [word for word in words[1:] if "=" not in word]
        parameters = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
        try:
            width = spice_number(parameters["w"])
            length = spice_number(parameters["l"])
            count = spice_number(parameters.get("m", "1"))
        except (KeyError, ValueError) as error:
            raise ReportError(f"{netlist}: cannot read w, l or m of {words[0]} in {cell}: {error}")
        devices.append({"name": words[0], "model": names[-1], "width": width, "length": length,
                        "count": count})
    if not devices:
        raise ReportError(f"{netlist} holds no transistor of {cell}")
    return devices


# Compact model that a kit device subcircuit instantiates first (its rfmode 0 branch)
def compact_model(model_library, device):
    inside = False
    for line in spice_lines(model_library):
        words = line.split()
        if words[0].lower() == ".subckt":
            inside = words[1] == device
        elif inside and words[0].lower().startswith(".ends"):
            break
        elif inside and words[0][0] in "Nn" and len(words) >= 6:
            return words[5]
    raise ReportError(f"{model_library}: no compact model instance in the subcircuit {device}")


def corner_parameters(corner_file, section):
    parameters = {}
    inside = False
    for line in spice_lines(corner_file):
        words = line.split()
        if words[0].lower() == ".lib" and len(words) > 1:
            inside = words[1] == section
        elif words[0].lower() == ".endl":
            inside = False
        elif inside and words[0].lower() == ".param":
            match = re.match(r"\s*\.param\s+(\w+)\s*=\s*(\S+)", line, re.IGNORECASE)
            if match:
                parameters[match.group(1).lower()] = spice_number(match.group(2))
    if not parameters:
        raise ReportError(f"{corner_file}: no parameters in section {section}")
    return parameters


def model_value(parameter_file, model, name, corner):
    text = None
    for line in spice_lines(parameter_file):
        words = line.split()
        if words[0].lower() == ".model":
            if text is not None:
                break
            if words[1] == model:
                text = line
        elif text is not None:
            text += " " + line
    if text is None:
        raise ReportError(f"{parameter_file}: no model {model}")
    match = re.search(rf"\b{name}\s*=\s*('[^']*'|\S+)", text, re.IGNORECASE)
    if not match:
        raise ReportError(f"{parameter_file}: model {model} has no {name}")
    value = 1.0
    for factor in match.group(1).strip("'").split("*"):
        factor = factor.strip().lower()
        try:
            value *= corner[factor] if factor in corner else spice_number(factor)
        except ValueError:
            raise ReportError(f"{parameter_file}: cannot evaluate {name} = {match.group(1)} of {model}")
    return value


# Cell leakage and input pin capacitance from a Liberty file
def liberty_cells(path):
    cells = {}
    units = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    direction = capacitance = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"(leakage_power_unit)\s*:\s*\"?([0-9.]+)\s*([a-zA-Z]+)\"?", text)
            if match:
                units["leakage"] = float(match.group(2)) * {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}[
                    match.group(3).lower()]
            match = re.match(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
            if match:
                units["capacitance"] = float(match.group(1)) * {"pf": 1e-12, "ff": 1e-15}[match.group(2).lower()]
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"leakage": None, "input_capacitance": 0.0}
            elif cell is not None and pin is None:
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = capacitance = None
                match = re.match(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
                if match and depth == cell_depth + 1:
                    cells[cell]["leakage"] = float(match.group(1))
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match:
                    direction = match.group(1)
                match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)", text)
                if match:
                    capacitance = float(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "input" and capacitance is not None:
                    cells[cell]["input_capacitance"] += capacitance
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for name in ("leakage", "capacitance"):
        if name not in units:
            raise ReportError(f"{path}: no {name} unit")
    for entry in cells.values():
        if entry["leakage"] is not None:
            entry["leakage"] *= units["leakage"]
        entry["input_capacitance"] *= units["capacitance"]
    if not cells:
        raise ReportError(f"{path}: no cells read")
    return cells


def read_kit(pdk_root, decap_masters):
    progress(f"reading the kit in {pdk_root}")
    netlist_path = os.path.join(pdk_root, STDCELL, "cdl", "sg13g2_stdcell.cdl")
    if not os.path.isfile(netlist_path):
        spice_path = os.path.join(pdk_root, STDCELL, "spice", "sg13g2_stdcell.spice")
        if not os.path.isfile(spice_path):
            raise ReportError(f"kit file {netlist_path} is missing, and so is {spice_path}")
        netlist_path = spice_path
    model_library = kit_file(pdk_root, MODELS, "sg13g2_moslv_mod.lib")
    parameter_file = kit_file(pdk_root, MODELS, "sg13g2_moslv_parm.lib")
    corner_file = kit_file(pdk_root, MODELS, "cornerMOSlv.lib")
    liberty = {
        "typ": kit_file(pdk_root, STDCELL, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        "slow": kit_file(pdk_root, STDCELL, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    }
    kit = {"netlist": netlist_path, "model_library": model_library, "parameter_file": parameter_file,
           "corner_file": corner_file, "liberty": liberty, "devices": {}, "oxide": {}}

    # Oxide capacitance of each device at the typical corner
    corner = corner_parameters(corner_file, "mos_tt")
    devices = {device for master in decap_masters for device in
               (entry["model"] for entry in cell_devices(netlist_path, master))}
    for device in sorted(devices):
        model = compact_model(model_library, device)
        thickness = model_value(parameter_file, model, "toxo", corner)
        permittivity = model_value(parameter_file, model, "epsroxo", corner)
        if not 0.5e-9 < thickness < 20e-9:
            raise ReportError(f"{parameter_file}: toxo of {model} is {thickness:g} m, out of range")
        kit["oxide"][device] = {"model": model, "thickness": thickness, "permittivity": permittivity,
                                "capacitance": EPSILON_0 * permittivity / thickness}
        progress(f"{device}: {model}, toxo {thickness * 1e9:.4f} nm, Cox "
                 f"{kit['oxide'][device]['capacitance'] * 1e3:.2f} fF/um2")

    # Gate area and capacitance of each decap
    kit["libraries"] = {corner_name: liberty_cells(path) for corner_name, path in liberty.items()}
    for master in decap_masters:
        entry = {"nmos_area": 0.0, "pmos_area": 0.0, "capacitance": 0.0}
        for device in cell_devices(netlist_path, master):
            area = device["width"] * device["length"] * device["count"]
            polarity = "pmos" if "pmos" in device["model"] else "nmos"
            entry[f"{polarity}_area"] += area
            entry["capacitance"] += area * kit["oxide"][device["model"]]["capacitance"]
        for corner_name, cells in kit["libraries"].items():
            if master not in cells or cells[master]["leakage"] is None:
                raise ReportError(f"{liberty[corner_name]}: no cell_leakage_power for {master}")
            entry[f"leakage_{corner_name}"] = cells[master]["leakage"]
        kit["devices"][master] = entry
        progress(f"{master}: gate {(entry['nmos_area'] + entry['pmos_area']) * 1e12:.2f} um2, "
                 f"{entry['capacitance'] * 1e15:.2f} fF, leakage {entry['leakage_typ'] * 1e12:.1f} pW typical")
    return kit


def read_cells(path):
    layout = {"core": None, "rows": [], "macros": [], "cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "core" and len(fields) == 5:
                    layout["core"] = tuple(map(float, fields[1:5]))
                elif fields[0] == "row" and len(fields) == 6:
                    layout["rows"].append(tuple(map(float, fields[2:6])))
                elif fields[0] == "macro" and len(fields) == 8:
                    layout["macros"].append({"name": fields[1], "box": tuple(map(float, fields[4:8]))})
                elif fields[0] == "cell" and len(fields) == 10:
                    layout["cells"].append({"name": fields[1], "master": fields[2], "type": fields[3],
                                            "status": fields[4], "clock": fields[5] == "1",
                                            "box": tuple(map(float, fields[6:10]))})
                else:
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
    if layout["core"] is None or not layout["rows"]:
        raise ReportError(f"{path} holds no core or no rows")
    return layout


class Regions:
    # A cell goes to the first region that holds its centre: clock, SRAM, middle logic

    def __init__(self, layout, clock_reach, sram_reach):
        core_left, _, core_right, _ = layout["core"]
        self.clock_reach = clock_reach
        self.bin = max(clock_reach, 25.0)
        self.clock_bins = defaultdict(list)
        for cell in layout["cells"]:
            if cell["clock"]:
                left, bottom, right, top = cell["box"]
                for column in range(int((left - clock_reach) // self.bin), int((right + clock_reach) // self.bin) + 1):
                    for row in range(int((bottom - clock_reach) // self.bin), int((top + clock_reach) // self.bin) + 1):
                        self.clock_bins[column, row].append(cell["box"])
        if not self.clock_bins:
            raise ReportError("the database holds no clock tree cell (no driver of a CLOCK net)")
        self.sram_boxes = [(left - sram_reach, bottom - sram_reach, right + sram_reach, top + sram_reach)
                           for left, bottom, right, top in (macro["box"] for macro in layout["macros"])]
        west = [macro["box"][2] for macro in layout["macros"] if macro["box"][0] <= core_left + 1.0]
        east = [macro["box"][0] for macro in layout["macros"] if macro["box"][2] >= core_right - 1.0]
        if not west or not east or max(west) >= min(east):
            raise ReportError("no macro column on the west and east core edges to bound the middle logic")
        self.middle = (max(west), min(east))

    def near_clock(self, x, y):
        reach = self.clock_reach
        for left, bottom, right, top in self.clock_bins.get((int(x // self.bin), int(y // self.bin)), ()):
            if left - reach <= x <= right + reach and bottom - reach <= y <= top + reach:
                return True
        return False

    def of(self, box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if self.near_clock(x, y):
            return "clock"
        for left, bottom, right, top in self.sram_boxes:
            if left <= x <= right and bottom <= y <= top:
                return "sram"
        if self.middle[0] <= x <= self.middle[1]:
            return "middle"
        return "rest"


# Empty sites between the cells of each row, cut into pieces of at most 5 um, and the pairs
# of cells that overlap
def row_gaps(layout):
    by_row = defaultdict(list)
    for cell in layout["cells"]:
        by_row[round(cell["box"][1], 3)].append((cell["box"], cell["name"]))
    gaps = []
    overlaps = []
    for left, bottom, right, top in layout["rows"]:
        edge = left
        previous = None
        inside = sorted(entry for entry in by_row.get(round(bottom, 3), ())
                        if entry[0][0] < right and entry[0][2] > left)
        for box, name in inside + [((right, bottom, right, top), None)]:
            if name is not None and previous is not None and box[0] < edge - 1e-3:
                overlaps.append((previous, name))
            start = edge
            while box[0] - start > 1e-3:
                end = min(box[0], start + 5.0)
                gaps.append((start, bottom, end, top))
                start = end
            if box[2] >= edge:
                edge = box[2]
                previous = name
    return gaps, overlaps


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description="Decap count, capacitance and first-droop estimate of a layout")
    parser.add_argument("--cells", required=True, help="cell list written by tools/decap_report.tcl")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--decap-masters", default="sg13g2_decap_8,sg13g2_decap_4")
    parser.add_argument("--clock-reach", type=float, default=10.0)
    parser.add_argument("--sram-reach", type=float, default=100.0)
    parser.add_argument("--power", type=float, required=True, help="core grid power at peak (mW)")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--frequency", type=float, required=True, help="clock (MHz)")
    arguments = parser.parse_args()
    decap_masters = arguments.decap_masters.split(",")
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("decap_report.txt", "decap_regions.csv"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    try:
        if not arguments.pdk_root:
            raise ReportError("PDK_ROOT is not set")
        kit = read_kit(arguments.pdk_root, decap_masters)
        progress(f"reading {arguments.cells}")
        layout = read_cells(arguments.cells)
        decaps = [cell for cell in layout["cells"] if cell["master"] in decap_masters]
        if not decaps:
            raise ReportError(f"{arguments.database} holds no {' or '.join(decap_masters)} cell")
        progress(f"{len(decaps)} decaps, {len(layout['cells'])} cells in rows")
        regions = Regions(layout, arguments.clock_reach, arguments.sram_reach)
        typical = kit["libraries"]["typ"]
        missing = sorted({cell["master"] for cell in layout["cells"]} - set(typical))
        if missing:
            raise ReportError(f"no typical Liberty cell for {', '.join(missing)}")

        # Overlapping cells would count their sites twice
        gaps, overlaps = row_gaps(layout)
        if overlaps:
            raise ReportError(f"{len(overlaps)} pairs of cells overlap in the rows, the first "
                              f"{overlaps[0][0]} and {overlaps[0][1]}")
    except ReportError as error:
        print(f"decap_report: FAIL: {error}", flush=True)
        return 1

    # Sort the row area into regions
    progress("sorting row area into regions")
    totals = {region: defaultdict(float) for region in REGIONS + ("total",)}
    statuses = defaultdict(int)
    prefixed = 0
    for cell in layout["cells"]:
        region = regions.of(cell["box"])
        for key in (region, "total"):
            entry = totals[key]
            entry["row_area"] += area(cell["box"])
            if cell["master"] in decap_masters:
                device = kit["devices"][cell["master"]]
                entry[cell["master"]] += 1
                entry[cell["master"] + " area"] += area(cell["box"])
                entry["decap_area"] += area(cell["box"])
                entry["free_area"] += area(cell["box"])
                entry["gate_area"] += device["nmos_area"] + device["pmos_area"]
                entry["capacitance"] += device["capacitance"]
                entry["leakage_typ"] += device["leakage_typ"]
                entry["leakage_slow"] += device["leakage_slow"]
            elif cell["type"] == "CORE_SPACER":
                entry["free_area"] += area(cell["box"])
                entry["filler_area"] += area(cell["box"])
            else:
                entry["logic_area"] += area(cell["box"])
                entry["idle_capacitance"] += typical[cell["master"]]["input_capacitance"] / 2
        if cell["master"] in decap_masters:
            statuses[cell["status"]] += 1
            prefixed += cell["name"].startswith("DECAP_")
    for gap in gaps:
        for key in (regions.of(gap), "total"):
            totals[key]["row_area"] += area(gap)
            totals[key]["free_area"] += area(gap)
            totals[key]["empty_area"] += area(gap)

    # First droop from the charge of one cycle
    power = arguments.power * 1e-3
    charge = power / (arguments.voltage * arguments.frequency * 1e6)
    decap_capacitance = totals["total"]["capacitance"]
    idle_capacitance = totals["total"]["idle_capacitance"]
    droop = charge / decap_capacitance
    droop_with_idle = charge / (decap_capacitance + idle_capacitance)

    # Write the region table
    csv_path = os.path.join(arguments.out, "decap_regions.csv")
    columns = ["region", "decap_8", "decap_4", "decap_area_um2", "free_area_um2", "free_filled_percent",
               "row_area_um2", "gate_area_um2", "capacitance_pF", "leakage_typ_nW", "leakage_slow_nW"]
    with open(csv_path, "w", newline="") as handle:
        handle.write(f"# Written by tools/decap_report.py (make decap-report) from {arguments.database}\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for region in REGIONS + ("total",):
            entry = totals[region]
            filled = 100.0 * entry["decap_area"] / entry["free_area"] if entry["free_area"] else 0.0
            writer.writerow([region, int(entry[decap_masters[0]]), int(entry[decap_masters[1]]),
                             f"{entry['decap_area']:.1f}", f"{entry['free_area']:.1f}", f"{filled:.1f}",
                             f"{entry['row_area']:.1f}", f"{entry['gate_area'] * 1e12:.1f}",
                             f"{entry['capacitance'] * 1e12:.2f}", f"{entry['leakage_typ'] * 1e9:.2f}",
                             f"{entry['leakage_slow'] * 1e9:.2f}"])

    # Write the report
    lines = [
        f"Written by tools/decap_report.py (make decap-report) from {arguments.database}",
        "",
        "Decoupling cells in place and a first-droop estimate",
        "",
        "Kit files",
        f"  cell netlist   {kit['netlist']}",
        f"  device models  {kit['model_library']}, {kit['parameter_file']}, section mos_tt of {kit['corner_file']}",
        f"  Liberty        {kit['liberty']['typ']}, {kit['liberty']['slow']}",
        "",
        "Oxide capacitance, Cox = eps0 * epsroxo / toxo at the typical corner",
        f"  {'device':<14} {'model':<20} {'toxo (nm)':>10} {'epsroxo':>8} {'Cox (fF/um2)':>13}",
    ]
    for device, oxide in sorted(kit["oxide"].items()):
        lines.append(f"  {device:<14} {oxide['model']:<20} {oxide['thickness'] * 1e9:>10.4f} "
                     f"{oxide['permittivity']:>8.2f} {oxide['capacitance'] * 1e3:>13.2f}")
    lines += [
        "",
        "Decap cells, gate area W x L x m summed from the cell netlist",
        f"  {'cell':<16} {'NMOS (um2)':>10} {'PMOS (um2)':>10} {'C (fF)':>8} {'leak typ (pW)':>14} {'leak slow (pW)':>15}",
    ]
    for master in decap_masters:
        device = kit["devices"][master]
        lines.append(f"  {master:<16} {device['nmos_area'] * 1e12:>10.3f} {device['pmos_area'] * 1e12:>10.3f} "
                     f"{device['capacitance'] * 1e15:>8.2f} {device['leakage_typ'] * 1e12:>14.2f} "
                     f"{device['leakage_slow'] * 1e12:>15.2f}")
    lines += [
        "  No correction is made for poly depletion, the depth of the inversion layer or gate overlap and",
        "  fringe. The first two lower the capacitance in inversion, so the figure is an upper bound on",
        "  the gate capacitance of the cells.",
        "",
        "Regions, each cell counted in the first that holds its centre",
        f"  clock   within {arguments.clock_reach:g} um of a clock tree cell (a driver of a CLOCK net: trunk and tree",
        "          buffers, clock gates), in x and in y",
        f"  sram    within {arguments.sram_reach:g} um of an SRAM macro outline, whose supply pins run its full height",
        f"  middle  between the west and east macro columns, x {regions.middle[0]:.1f} to {regions.middle[1]:.1f} um",
        "  rest    every other row site",
        "  Free area is the row area that logic cells leave, filled by decaps, fillers or nothing.",
        "",
        f"  {'region':<8} {'decap_8':>8} {'decap_4':>8} {'decap (um2)':>12} {'free (um2)':>12} {'filled':>7} "
        f"{'gate (um2)':>11} {'C (pF)':>8} {'leak typ (nW)':>14} {'leak slow (nW)':>15}",
    ]
    for region in REGIONS + ("total",):
        entry = totals[region]
        filled = 100.0 * entry["decap_area"] / entry["free_area"] if entry["free_area"] else 0.0
        lines.append(f"  {region:<8} {int(entry[decap_masters[0]]):>8} {int(entry[decap_masters[1]]):>8} "
                     f"{entry['decap_area']:>12.0f} {entry['free_area']:>12.0f} {filled:>6.1f}% "
                     f"{entry['gate_area'] * 1e12:>11.0f} {entry['capacitance'] * 1e12:>8.1f} "
                     f"{entry['leakage_typ'] * 1e9:>14.2f} {entry['leakage_slow'] * 1e9:>15.2f}")
    total = totals["total"]
    lines += [
        "",
        "  " + ", ".join(f"{int(total[master])} {master} in {total[master + ' area']:.0f} um2"
                         for master in decap_masters),
        f"  row area {total['row_area']:.0f} um2, logic {total['logic_area']:.0f} um2, free "
        f"{total['free_area']:.0f} um2 ({100 * total['free_area'] / total['row_area']:.1f}%)",
        f"  free area: decaps {total['decap_area']:.0f} um2, fillers {total['filler_area']:.0f} um2, "
        f"empty sites {total['empty_area']:.0f} um2",
        f"  decaps by placement status: {', '.join(f'{status} {count}' for status, count in sorted(statuses.items()))}; "
        f"{prefixed} of {len(decaps)} named DECAP_*",
        "",
        "First-droop estimate of the peak workload",
        f"  core grid power P {arguments.power:g} mW at V {arguments.voltage:g} V and f {arguments.frequency:g} MHz",
        f"  charge of one cycle Q = P / (V f) = {charge * 1e9:.3f} nC",
        f"  decap capacitance C = {decap_capacitance * 1e9:.3f} nF: dV = Q / C = {droop * 1e3:.0f} mV, "
        f"{100 * droop / arguments.voltage:.1f}% of {arguments.voltage:g} V",
        f"  with the idle logic's estimate of {idle_capacitance * 1e9:.3f} nF added: dV = {droop_with_idle * 1e3:.0f} mV, "
        f"{100 * droop_with_idle / arguments.voltage:.1f}% of {arguments.voltage:g} V",
        "",
        "  Method: the charge that the logic, clock tree and SRAMs draw in one cycle is taken to be drawn in",
        "  the first 1 to 2 ns after the clock edge, too fast for the package to supply, so it comes from the",
        "  capacitance on the die and dV is about Q / C. This is an estimate, not an analysis.",
        "  The idle logic's estimate is half the input pin capacitance of every logic cell in the typical",
        "  Liberty, since a held input couples about half its gate area across the rails. It counts every",
        "  cell as idle and leaves out the series resistance of the driver that holds the input.",
        "  Left out: the package, bond wires and pads, the grid's resistance and inductance, the SRAMs'",
        "  internal capacitance, wire and well junction capacitance, and the spread of the current in time",
        "  and place. No dynamic drop analysis is available to check the figure.",
    ]
    report_path = os.path.join(arguments.out, "decap_report.txt")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    progress(f"wrote {report_path} and {csv_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
