#!/usr/bin/env python3
# IR analysis with Metal1 currents that the grid cannot give

import csv
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
for test in ("workload", "mbist"):
    out = target / test
    out.mkdir(parents=True, exist_ok=True)

    # Link every file of the analysis but the VDD currents
    for path in (source / test).iterdir():
        link = out / path.name
        if path.name != "current_VDD.csv" and not path.name.startswith("rails_") and not link.exists():
            link.symlink_to(path.resolve())

    # Raise each Metal1 current by a tenth
    with open(source / test / "current_VDD.csv") as reader, open(out / "current_VDD.csv", "w", newline="") as writer:
        rows = csv.reader(reader)
        output = csv.writer(writer)
        output.writerow(next(rows))
        for row in rows:
            if row[0] == row[3] == "Metal1":
                row[6] = f"{1.1 * float(row[6]):.3e}"
            output.writerow(row)
    print(f"ir_bad_currents: {out / 'current_VDD.csv'} has its Metal1 currents raised by 10%")
