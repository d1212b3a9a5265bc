#!/usr/bin/env python3
# Antenna ratios on the finished GDS

import argparse
import difflib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DIODE_AREA_UM2 = 0.16

# Rules of the deck, with the property that holds each cumulative ratio
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIO_OF_RULE = {"Ant.a": None, "Ant.c": None}
for metal, ratio in METALS:
    RATIO_OF_RULE[f"Ant.b_{metal}"] = ratio
    RATIO_OF_RULE[f"Ant.e_{metal}"] = ratio
for via, ratio in VIAS:
    RATIO_OF_RULE[f"Ant.d_{via}"] = ratio
    RATIO_OF_RULE[f"Ant.f_{via}"] = ratio
RATIO_OF_RULE.update({"Ant.g": None, "Ant.h": None, "Ant.i": None})

# The kit's deck gives a net the diode-raised limits (Ant.e, Ant.f) when any source or drain area over
# 0.16 um2 is on it once every layer is joined. A driver that joins the net only on a higher metal then
# hides the lower metals' charge. These edits instead give a layer's ratio no charge when such an area is
# joined through that layer or below, count nothing of a smaller one, and apply the plain limits (Ant.b,
# Ant.d) everywhere. The copy reads the rule values from the kit's folder, not its own.
SUBSTITUTIONS = [
    ("no diode-raised limit",
     "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("diodes joined to each layer's nets",
     "{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("no charge on a layer whose net holds a diode over 0.16 um2",
     "\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message):
    print(f"check-antenna: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, work):
    original = kit_deck.read_text()
    deck = original
    for name, old, new in SUBSTITUTIONS:
        count = deck.count(old)
        if count != 1:
            fail(f"{kit_deck} holds '{old}' {count} times, not once: the edit for {name} does not apply")
        deck = deck.replace(old, new)
        print(f"check-antenna: deck edit applied: {name}")
    deck, count = re.subn(r"^ *script_dir = .*$", lambda match: f"  script_dir = '{kit_deck.parent}'", deck,
                          flags=re.M)
    if count != 1:
        fail(f"{kit_deck} sets script_dir {count} times, not once: the rule values cannot be found")
    print(f"check-antenna: deck edit applied: rule values from {kit_deck.parent}")

    # Require exactly the four edited lines to differ from the kit's deck
    changed = [line for line in difflib.unified_diff(original.splitlines(), deck.splitlines(), lineterm="", n=0)
               if line.startswith("+") and not line.startswith("+++")]
    if len(changed) != 4:
        fail(f"the strict deck differs from {kit_deck} in {len(changed)} lines, not 4")

    lines = deck.splitlines(keepends=True)
    lines.insert(1, f"# Written by tools/check_antenna.py from {kit_deck}, with no diode credit up to"
                    f" {DIODE_AREA_UM2} um2\n")
    path = work / "strict_antenna.drc"
    path.write_text("".join(lines))
    print(f"check-antenna: strict deck {path}")
    return path


def run_klayout(command, log, timeout):
    print(f"check-antenna: {' '.join(command[:3])} ... (log {log})")
    start = time.monotonic()
    progress = re.compile(r": (Loading database .*|Total no\. of polygons .*|Evaluating \w+ ratio|"
                          r"Evaluating diode presence|Executing rules? Ant\.\w( and Ant\.\w)?)$")
    peak_kb = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGTERM))
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            handle.flush()
            memory = re.search(r"Memory Usage \((\d+)K\)", line)
            if memory:
                peak_kb = max(peak_kb, int(memory.group(1)))
            step = progress.search(line.rstrip())
            if step:
                minutes, seconds = divmod(int(time.monotonic() - start), 60)
                print(f"check-antenna: [{minutes}:{seconds:02d}] {step.group(1)}", flush=True)
        process.wait()
        watchdog.cancel()
    if time.monotonic() - start >= timeout:
        fail(f"klayout ran past {timeout} s and was stopped, see {log}")
    elapsed = time.monotonic() - start
    text = Path(log).read_text()
    if process.returncode != 0:
        fail(f"klayout exited with {process.returncode}, see {log}")
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b", line)]
    if errors:
        fail(f"klayout reported '{errors[0].strip()}', see {log}")
    if "Executing rule Ant.i" not in text:
        fail(f"the deck stopped before its last rule, see {log}")
    return elapsed, peak_kb


def value_of(item, name):
    for value in item.iter("value"):
        match = re.fullmatch(rf"\[#{name}\] float: (\S+)", (value.text or "").strip())
        if match:
            return float(match.group(1))
    return None


def location_of(item):
    for value in item.iter("value"):
        match = re.fullmatch(r"polygon: \((.*)\)", (value.text or "").strip())
        if match:
            points = [[float(number) for number in point.split(",")] for point in match.group(1).split(";")]
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
    return "(no polygon)"


def read_report(path, top):
    if not path.exists():
        fail(f"klayout wrote no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is not a report database with categories and items")
    if top and root.findtext("top-cell") != top:
        fail(f"{path} is for cell {root.findtext('top-cell')}, not {top}")

    categories = {category.findtext("name") for category in root.find("categories").findall("category")}
    missing = [rule for rule in RATIO_OF_RULE if rule not in categories]
    if missing:
        fail(f"{path} has no section for {', '.join(missing)}")

    counts = {rule: 0 for rule in RATIO_OF_RULE}
    worst = {}
    markers = []
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in counts:
            fail(f"{path} has a marker in the unknown section '{rule}'")
        counts[rule] += int(item.findtext("multiplicity") or 1)
        ratio = value_of(item, RATIO_OF_RULE[rule]) if RATIO_OF_RULE[rule] else None
        if ratio is not None:
            worst[rule] = max(worst.get(rule, 0.0), ratio)
        markers.append((rule, location_of(item), ratio))
    return counts, worst, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    arguments = parser.parse_args()

    gds = Path(arguments.gds)
    if not gds.exists():
        fail(f"{gds} is missing")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.exists():
        fail(f"{kit_deck} is missing")
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout is not on the path")
    version = subprocess.run([klayout, "-v"], capture_output=True, text=True).stdout.strip()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"check-antenna: {gds} cell {arguments.top}, {version}, {arguments.threads} threads")

    deck = strict_deck(kit_deck, work)

    # Remove the last run's report, so that a run that writes none cannot pass on it
    lyrdb = work / "antenna.lyrdb"
    lyrdb.unlink(missing_ok=True)
    # KLayout takes a relative report path from the layout's folder, not from the working folder,
    # so every path goes to the deck in full
    command = [klayout, "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={lyrdb.resolve()}",
               "-rd", f"threads={arguments.threads}", "-rd", f"log={(work / 'deck.log').resolve()}"]
    elapsed, peak_kb = run_klayout(command, work / "klayout.log", arguments.timeout)
    minutes, seconds = divmod(int(elapsed), 60)
    print(f"check-antenna: klayout finished in {minutes}:{seconds:02d} (min:s), peak memory {peak_kb / 1048576:.1f} GB")

    counts, worst, markers = read_report(lyrdb, arguments.top)
    lines = []
    for rule, count in counts.items():
        ratio = f", worst ratio {worst[rule]:.1f}" if rule in worst else ""
        lines.append(f"{rule} {count} markers{ratio}")
    total = sum(counts.values())
    for line in lines:
        print(f"check-antenna: {line}")
    for rule, location, ratio in markers[:20]:
        ratio_text = f", ratio {ratio:.1f}" if ratio is not None else ""
        print(f"check-antenna: marker {rule} at {location} um{ratio_text}")
    if len(markers) > 20:
        print(f"check-antenna: {len(markers) - 20} more markers in {lyrdb}")

    verdict = "PASS" if total == 0 else f"FAIL, {total} markers"
    report = Path(arguments.report) if arguments.report else work / "report.txt"
    report.write_text(
        f"Antenna check by tools/check_antenna.py\n"
        f"GDS {gds.resolve()} cell {arguments.top}\n"
        f"Deck {kit_deck} with no diode credit up to {DIODE_AREA_UM2} um2 ({deck})\n"
        f"{version}, {arguments.threads} threads, {minutes}:{seconds:02d} (min:s), peak memory"
        f" {peak_kb / 1048576:.1f} GB\n"
        + "".join(line + "\n" for line in lines)
        + f"Total {total} markers\n{verdict}\n")
    print(f"check-antenna: report {report}")

    if total:
        fail(f"{total} antenna markers in {lyrdb}")
    print("check-antenna: PASS")


if __name__ == "__main__":
    main()
