# Chervil-BPM

Chervil-BPM is a bunch-resolved beam-position processor for a 352.2 MHz
storage ring of 1,296 buckets, built as one chip in IHP SG13G2. Each chip
takes every fourth bucket (324 a turn) from four electrode ADCs at 88.05 MHz,
applies a per-bucket gain that a pilot tone keeps calibrated, computes X, Y and
the sum for every bucket, accumulates them over 16 to 65,536 turns, streams
the tables on an 8-bit port and keeps a 2,048-turn post-mortem history. You
control it over SPI. The die is 2.735 x 2.900 mm with 86 pads, eight SRAM
macros and about 52,000 standard cells.

![routed chip](runs/final_layout.png)

## Status

The design is **not signed off**. The second full pass (run `full-2`: RTL of
commit e1b7232, stage scripts of commit e49c94f) rebuilt the layout from
placement with a corrected clock tree, repair on global routes and a
two-session timing ECO. The complete `signoff` run on it passed every check,
DRC and LVS included, except setup and hold slack, slew and capacitance (its
verdict line also lists drc and electrical for two pending rows that nothing
failed under any more, since removed). A last
timing ECO on sign-off's own parasitics (run `eco-2`, scripts of commit
4700691, `make eco-signoff`) then met setup and hold in every mode and corner,
judged by sign-off's timing checks alone; its layout has not been through
DRC, LVS or power sign-off. Open items stand in
`signoff/pending` with their figures. The design has one level, so no
flat-timing script is needed. The RTL is frozen at commit e1b7232.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner with 5% OCV, every mode | 0 ns | +0.327 ns (-2.08 ns before the sign-off ECO) | `eco-2` (timing only), `full-2` |
| hold, slow, typical and fast corners, every mode | 0 ns | +0.049 ns at fast, +0.127 ns at slow | `eco-2` (timing only) |
| setup and hold uncertainty | 0.34 ns, 50 ps | in every mode's constraints; sign-off `sdc` passes | `full-2`, `eco-2` |
| core utilization of the free area | at most 54% | 36.2% at placement | `full-2` |
| static IR drop at 1.25 x peak power | at most 2% per rail | 0.654% VDD, 0.682% VSS at 1.25 x the own script's 67.7 mW (workload, the larger; MBIST 51.4 mW); sign-off reads 93.2 mW and 0.48% at 1 x | `full-2`, `make check-ir` |
| DC current density at 1.25 x peak | at most 70% of the LEF limit | 32.6% of that allowance at worst (TopVia1) | `full-2`, `make check-ir` |
| throughput | one bucket a cycle | 100% | bench `+test=workload` |
| size | planned 31,000 cells | 51,784 cells at `GAIN_WIDTH` 16 (sign-off's size check counts 51,909); planned size corrected | synthesis, `full-2` |

Closed in `full-2`: function (bench, coverage 100%, mutants, gate-level
simulation), equivalence and RTL match, structure, crossings, placement,
macros, grid, routing, antennas, parasitics, power and IR, DRC, LVS,
constraints in all three modes, and the own checks (scan flush, four-state, IR and current
density, TopMetal2 spacing, MBIST on gates, floorplan). Closed in `eco-2`,
on timing alone: setup and hold. Open: slew on long nets and SRAM address
pins, and capacitance (long logic nets and the `spi_miso` pad, whose kit
tables end at 10 pF). The own checks also pass on the `eco-2` layout. The own
IR script's power (67.7 mW from the gate-level bench) and sign-off's (93.2 mW)
differ and were not reconciled; both drops lie well inside the target. The run record
`runs/second_full_pass.rst` gives the causes and the next steps.

## Tools

- `signoff`, the machine's sign-off command, is required: only its
  `SIGNOFF PASS` counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (synthesis), Yosys with read_slang,
  Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | does |
|---|---|
| `make ci` | the landing checks: lock, design and bench, the flow through placement, the early sign-off run, the floorplan check |
| `make synth` | synthesis into `build/bpm_chip/synth` |
| `make place` | floorplan, scan replacement, power grid and placement |
| `make route`, `make eco`, `make finish` | clock tree and routing, the timing ECO, and the GDS with the hand-off views |
| `make eco-signoff` | a last timing ECO on sign-off's own parasitics of the finished layout, finished again under `build/bpm_chip_eco` |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make signoff` | every stage to GDS and the sign-off ECO, then the sign-off command and the project's own checks on that layout |

The test command is `make ci`. Build outputs go to `build/`, which you can
make a link to a cache folder.

## Documents

- `doc/specification.rst`: the function, arithmetic, clocks, modes, memories and floorplan.
- `doc/interface.rst`: ports, SPI frames, registers, stream and table access.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
