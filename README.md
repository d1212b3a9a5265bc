# Chervil-BPM

Chervil-BPM is a bunch-resolved beam-position processor for a 352.2 MHz
storage ring of 1,296 buckets, built as one chip in IHP SG13G2. Each chip
takes every fourth bucket (324 a turn) from four electrode ADCs at 88.05 MHz,
applies a per-bucket gain that a pilot tone keeps calibrated, computes X, Y and
the sum for every bucket, accumulates them over 16 to 65,536 turns, streams
the tables on an 8-bit port and keeps a 2,048-turn post-mortem history. You
control it over SPI. The die is 2.735 x 2.900 mm with 86 pads, eight SRAM
macros and about 52,000 standard cells (64,777 on the final layout, with the
clock tree, repair buffers and antenna diodes).

![routed chip](runs/final_layout.png)

## Status

Release 1.0 is the layout of run `release-1`, made by `make signoff` in a
clean checkout and judged by `signoff run signoff/bpm_chip.toml --release`
at commit 9125932 (RTL frozen at e1b7232). The release run ends with
**SIGNOFF PASS** (30 checks passed, none open; `signoff/pending` is
empty), and the sign-off run of `make signoff` on the same layout, which also
runs the kit's extra DRC rules, ends with **SIGNOFF PASS** as well.

The stages through the finished flow layout ran from an empty `build/` at
commit d523f26 and gave the same databases as run `full-3`. The sign-off ECO
stage was then fixed (commit c37b42a, so that its check no longer drops the
router's patches), and the recorded slack figures were renewed (9125932).
`make signoff` was run again in the same checkout at each of these commits,
and its content stamps started it at the first stage whose inputs had
changed. An uninterrupted `make signoff` from an empty `build/` at 9125932
has not been run. See `runs/release_1_0.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner with 5% OCV, every mode | 0 ns | +0.652 ns in func and mbist (+0.958 typical, +0.800 fast); shift +2.986 ns | `release-1`, sign-off |
| hold, every corner and mode | 0 ns | +0.053 ns at fast, +0.103 ns typical, +0.182 ns slow, in every mode | `release-1`, sign-off |
| setup and hold uncertainty | 0.34 ns, 50 ps | in every mode's constraints; sign-off `sdc` passes | `release-1` |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner; the 11 output pads' board load is judged against their delay tables | `release-1`, sign-off |
| core utilization of the free area | at most 54% | 38.96% on the final layout (896,471 um2 of standard cells in 2,300,838 um2), 36.7% at placement; sign-off's 56.6% counts the macros with the cells | `release-1`, `full-3` |
| die area | at most 7,931,500 um2 | 7,931,500 um2 (2,735 x 2,900 um) | `release-1` |
| static IR drop at 1.25 x peak power | at most 2% per rail | 0.568% on VDD, 0.554% on VSS at 1.25 x 74.62 mW on the core grid (92.06 mW in all with the pads; MBIST puts 72.90 mW on the grid); sign-off's ir check passes at 1 x (0.455%) | `release-1`, `make check-ir` |
| DC current density at 1.25 x peak | at most 70% of the LEF limit | 76.9% of that allowance at worst, 53.8% of the LEF limit (a VSS Metal1 rail at (2366.2, 2048.8) um by the east ring); worst via 15.7%, worst pad connection 11.1% | `release-1`, `make check-ir` |
| register clock skew | not specified | 0.780 ns at slow (3.216 to 3.996 ns), 0.477 ns typical, 0.315 ns fast; SRAM clock pins 0.467 ns ahead of the register mean at slow | `release-1`, `make check-skew` |
| throughput | one bucket a cycle | 100% | bench `+test=workload` |
| size | planned 31,000 cells | 51,784 cells at `GAIN_WIDTH` 16 (sign-off's size check counts 51,909); planned size corrected | synthesis |

Clock insertion by branch at slow on `release-1` (`make check-skew`): register
tree from the `clk_adc` pad 3.216 to 3.996 ns, the 512 gated mask registers
3.376 to 3.492 ns, SRAM clock pins 2.887 to 3.119 ns, the 136 `sclk`
registers 2.082 to 2.101 ns (3.373 to 3.392 ns on `clk_adc` in shift mode).
Sign-off's own `clock_skew_ns` (1.262 ns) is measured differently and is not
a target.

Closed on `release-1`: every check of the release run (function: bench,
coverage, mutants and gate-level simulation; equivalence and RTL match;
structure; crossings; placement and macros; grid; routing and antennas;
parasitics; slew, capacitance and fanout; slack in all three modes at every
corner; clocks, constraints and exceptions; power and IR; DRC and LVS; goals
and the recorded figures), and the project's checks (scan flush and capture,
four-state, IR and current density at 1.25 times peak, TopMetal2 spacing,
MBIST on the final netlist with an injected fail, register skew, floorplan),
and the hand-off views (`make views`).

Open or not run:

- No uninterrupted `make signoff` from an empty `build/` at the
  release commit has run. The stages up to the finished flow layout ran from
  an empty `build/` at d523f26, the later runs of `make signoff` in the same
  checkout resumed by the content stamps, and those commits changed none of
  the earlier stages' inputs.
- The release run leaves out the kit's extra DRC rules at this size. The
  sign-off run of `make signoff` ran them, with no marker.
- Sign-off's antenna check does not see nets at the SRAM edges, whose
  abstracts carry no antenna values. The kit's antenna deck, run on the
  release GDS with no credit for small diodes, found no marker, but that probe
  was not run on a bad input (run record *Release 1.0*).
- The comments of the stage scripts and the sign-off configuration were
  reworded after the release (run history taken out), with no other change.
  Because a stage's stamp hashes its whole script, `make` at the current
  commit over the release build reruns the stages from the power grid; the release
  layout is that of v1.0 (commit 9125932). The longer procedures of the clock
  tree and grid scripts were left as they are.
- The planned size of 31,000 cells was corrected to the synthesized 51,784
  at the nearest gain width (*Chervil-BPM specification*, section Size).

The figures above come from run `release-1` (stages of commits d523f26 and
c37b42a, sign-off and the project's checks at 9125932) unless another run is
named. The flow's extraction equals sign-off's at every corner
(`runs/parasitics_agreement.rst`), and the project's and sign-off's power
figures agree (`runs/power_reconciliation.rst`).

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
| `make route`, `make eco`, `make finish` | clock tree and routing, the timing ECO, and the GDS |
| `make eco-signoff` | a last ECO on the parasitics that sign-off extracts from the finished layout, checked after each routing pass and finished again under `build/bpm_chip_eco` |
| `make views` | the hand-off views of the signed-off layout into `build/views`, with a manifest |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make signoff` | every stage to GDS and the sign-off ECO, then the sign-off command, the hand-off views and the project's own checks on that layout |

The test command is `make ci`. Build outputs go to `build/`, which you can
make a link to a cache folder.

Stages rebuild by the content of their inputs and not by their dates, so a
fresh checkout over a kept `build/` reruns only what changed. Beside each
stage's output, `tools/stamp.py` writes a stamp (`build/bpm_chip/place/place.inputs`,
for example) with the SHA-256 of the stage script, of every script and
constraint file that it sources or runs, and of the stamp of the stage before
it, together with the OpenROAD thread count (the smaller of `NUM_CORES` and
8, since placement and routing results depend on it) and the environment
variables that the scripts read. A stage runs when its stamp changes or when
its last run did not finish, and every stage after it follows. The installed
tools and the kit are not stamped, so after you update them you must delete
every `.built` file under `build/`. `make -n` and `make -q` run the stamp
step, so they list exactly the stages that would run. `make stamp-bad` shows
the stamp tool failing on a missing script and on a `source` line that names
no file.

## Documents

- `doc/specification.rst`: the function, arithmetic, clocks, modes, memories and floorplan.
- `doc/interface.rst`: ports, SPI frames, registers, stream and table access.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
