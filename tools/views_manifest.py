#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import re
import struct
import subprocess
import sys
from pathlib import Path

# Text that each kind of view must hold
CONTENT = [
    (re.compile(r"\.gds$"), None),
    (re.compile(r"\.lef$"), re.compile(r"^MACRO bpm_chip$", re.M)),
    (re.compile(r"\.lib$"), re.compile(r'^\s*cell \("bpm_chip"\)', re.M)),
    (re.compile(r"\.spef$"), re.compile(r"^\*C_UNIT [0-9.]+ PF$", re.M)),
    (re.compile(r"\.sdc$"), re.compile(r"^create_clock -name clk_adc ", re.M)),
    (re.compile(r"\.v$"), re.compile(r"^module bpm_chip ", re.M)),
    (re.compile(r"_spares\.csv$"), re.compile(r"^cell,name,", re.M)),
]

# An absolute path at the start of a word or after an equals sign or quote
MACHINE_PATH = re.compile(r"(?:^|[\s='\"])(/[^\s'\"]*)")

GDS_RECORD = struct.Struct(">HH")
GDS_DATED = (0x0102, 0x0502)
GDS_ENDLIB = 0x0400


class ViewError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Hash a GDS with the two dates of each BGNLIB and BGNSTR record read as zero
def gds_without_dates(path):
    data = path.read_bytes()
    hasher = hashlib.sha256()
    offset = 0
    hashed = 0
    while True:
        if offset + 4 > len(data):
            raise ViewError(f"{path.name} ends before its ENDLIB record")
        length, kind = GDS_RECORD.unpack_from(data, offset)
        if offset + length > len(data):
            raise ViewError(f"{path.name} ends before its ENDLIB record")
        if length < 4:
            raise ViewError(f"{path.name} has a record of {length} bytes at byte {offset}")
        if kind in GDS_DATED:
            if length < 28:
                raise ViewError(f"{path.name} has a date record of {length} bytes at byte {offset}")
            hasher.update(data[hashed:offset + 4])
            hasher.update(bytes(24))
            hashed = offset + 28
        offset += length
        if kind == GDS_ENDLIB:
            break
    hasher.update(data[hashed:])
    return hasher.hexdigest()


# Hash a SPEF without the *DATE line of its header
def spef_without_date(path):
    data = path.read_bytes()
    match = re.search(rb"^\*DATE [^\n]*\n", data[:4096], re.M)
    if not match:
        raise ViewError(f"{path.name} has no *DATE line in its header")
    return hashlib.sha256(data[:match.start()] + data[match.end():]).hexdigest()


# What a rebuild of the same layout may change in a view written before its writer left it out
STABLE_RULES = [
    (re.compile(r"\.gds$"), "with the dates of the BGNLIB and BGNSTR records read as zero",
     gds_without_dates),
    (re.compile(r"\.spef$"), "without the *DATE line", spef_without_date),
]


def head(path, size=1 << 20):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def checkout():
    git = ["git", "--no-optional-locks"]
    commit = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        return "outside a git checkout"
    changed = subprocess.run(git + ["diff", "--quiet", "HEAD", "--", "flow", "constraints", "tools"])
    state = "with local changes to flow, constraints or tools" if changed.returncode else "clean"
    return f"commit {commit.stdout.strip()}, {state}"


def check_view(views, name, failures):
    path = views / name
    record = views / "records" / name
    if not path.exists():
        failures.append(f"{name} is missing")
        return None
    if path.stat().st_size == 0:
        failures.append(f"{name} is empty")
        return None
    if not record.exists():
        failures.append(f"{name} has no record of its source and command")
        return None
    lines = record.read_text().splitlines()
    if len(lines) != 2 or not lines[0].startswith("source ") or not lines[1].startswith("command "):
        failures.append(f"the record of {name} does not hold one source line and one command line")
        return None

    # Keep machine paths out of the manifest
    paths = [match.group(1) for line in lines for match in MACHINE_PATH.finditer(line)]
    if paths:
        failures.append(f"the record of {name} names the machine path {paths[0]}")
        return None

    # Look for the text that marks a whole view of its kind
    pattern = next(expected for suffix, expected in CONTENT if suffix.search(name))
    text = head(path) if pattern else ""
    if pattern and not pattern.search(text):
        failures.append(f"{name} lacks '{pattern.pattern}' in its first megabyte")
        return None
    return lines[0][len("source "):], lines[1][len("command "):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("names", nargs="+", help="every view that the folder must hold")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    manifest = views / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)

    # Check every view
    failures = []
    found = {}
    for name in arguments.names:
        found[name] = check_view(views, name, failures)
        print(f"views manifest: {name}: {'FAIL' if found[name] is None else 'checked'}")
    if failures:
        for failure in failures:
            print(f"views manifest: FAIL: {failure}")
        sys.exit(1)

    # Hash every view, and again without what a rebuild may change
    entries = []
    for name, (source, command) in found.items():
        path = views / name
        size = path.stat().st_size
        stable = None
        for suffix, rule, stable_digest in STABLE_RULES:
            if suffix.search(name):
                try:
                    stable = (stable_digest(path), rule)
                except ViewError as error:
                    print(f"views manifest: FAIL: {error}")
                    sys.exit(1)
        entries.append((name, digest(path), stable, size, source, command))
        print(f"views manifest: {name}: {size:,} bytes")

    # Write the manifest
    lines = [
        "Chervil-BPM hand-off views",
        "Written by make views (tools/views_manifest.py) from the finished layout in $(VIEWS_SOURCE)",
        f"Checkout: {checkout()}",
        "Paths are relative to the checkout, and $(VIEWS_DIR) is the folder of this manifest.",
        "A stable sum leaves out what a rebuild of the same layout may change, by the rule on its line.",
        "",
    ]
    for name, value, stable, size, source, command in entries:
        lines.append(f"{value}  {name}")
        if stable:
            lines.append(f"    stable   {stable[0]} {stable[1]}")
        lines += [f"    bytes    {size}", f"    source   {source}", f"    command  {command}", ""]
    manifest.write_text("\n".join(lines))
    print(f"views manifest: wrote {manifest} with {len(entries)} views")


if __name__ == "__main__":
    main()
