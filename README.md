# Chervil-BPM

Chervil-BPM is a bunch-resolved beam-position processor for a 352.2 MHz
storage ring of 1,296 buckets, built as one chip in IHP SG13G2. Each chip
takes every fourth bucket (324 a turn) from four electrode ADCs at 88.05 MHz,
applies a per-bucket gain that a pilot tone keeps calibrated, computes X, Y and
the sum for every bucket, accumulates them over 16 to 65,536 turns, streams
the tables on an 8-bit port and keeps a 2,048-turn post-mortem history. You
control it over SPI. The die is 2.735 x 2.900 mm with 86 pads, eight SRAM
macros and about 52,000 standard cells (65,478 placed on the `release-1.1b`
layout, with the clock tree, repair buffers, antenna diodes and spares, and
79,516 decaps besides).

![routed chip, release-1.1b](runs/release_1_1b_layout.png)

## Status

Release 1.0 is signed off. It is the layout of run `release-1`, tagged
`v1.0` at commit 9125932 (RTL frozen at e1b7232), and both its sign-off
runs end with **SIGNOFF PASS** (30 checks passed, none open). To rebuild it,
check out the tag into a clean folder beside an empty `build/` and run
`make signoff NUM_CORES=8`, then `signoff run signoff/bpm_chip.toml --release`
(run record *Release 1.0*). That make signoff runs the project's checks one
after the other and has no antenna or delay-annotated check.

Release 1.0 has two faults in its post-mortem unit that release 1.1
corrects: a marker out of place 1 to 17 buckets into a turn merged the cut
turn into the next turn's word, and a trigger held high through a reset froze
the buffer when the reset ended (findings P1 and P2 of the *Chervil-BPM design
review*, run record *Post-mortem corrections*). The RTL freeze moved from
e1b7232 to 0aa8e2b for them.

The corrected RTL is signed off on the layout of run `release-1.1b`, with
the figures below from commit cab6247. On that layout both sign-off runs,
`make signoff`'s own, which runs the kit's extra DRC rules, and `signoff run
--release`, end with **SIGNOFF PASS** (30 checks passed, none open), and every
project check passes (run record *Release 1.1*). The layout was made anew from
the corrected RTL, not changed by an ECO: `make signoff NUM_CORES=14` from an
empty `build/` at a7e4198, stopped at its sign-off ECO and resumed in the same
clone at f0097bc, which makes that ECO buffer a driver that has no larger size
(finding N10). The content stamps kept every stage before the sign-off ECO.
The flow's two timing ECOs are stages of `make signoff`, and no script or
patch of an earlier ECO or metal change is left outside the build.

Release 1.1 is not yet declared, because it is to be one uninterrupted `make
signoff` from an empty `build/` at the release commit (finding N5), and that
run has not been made on the corrected RTL. It takes about 6 hours at 14
threads: 2 h 50 min to the flow's finished layout, about 1 h 45 min for the
sign-off ECO and its finish, and 85 to 95 min for the sign-off run with the
kit's extra DRC rules. Besides the post-mortem
corrections, release 1.1 adds locked decoupling cells in the free row sites,
513 spare cells for a metal-only change, an antenna check on the finished GDS,
a delay-annotated simulation of the final netlist, and hand-off views that
rebuild to the same bytes.

To make the layout again, clone commit cab6247 or later beside an empty
`build/`, run `make signoff NUM_CORES=14`, then `signoff run
signoff/bpm_chip.toml --release -D layout=build/bpm_chip_eco`. Since a7e4198
no input of a layout stage has changed but the sign-off ECO's script and
comments in four RTL files, with which synthesis gives the same netlist byte
for byte (run record *Reset during MBIST*). An
uninterrupted `make finish NUM_CORES=14` from an empty `build/` at ee41417
gave every stage database of `release-1.1b` up to the flow's finished layout
with the same MD5 and the same GDS bytes (run record *Release 1.1*, section
Reproducing the flow layout); the sign-off ECO was not rerun there.

| target | specification | release 1.0 (`release-1`) | corrected RTL, `release-1.1b` (signed off, release 1.1 not declared) |
|---|---|---|---|
| setup, slow corner with 5% OCV, every mode | 0 ns | +0.652 ns in func and mbist (+0.958 typical, +0.800 fast); shift +2.986 ns, sign-off | +0.608 ns in func and mbist (+1.105 typical, +0.871 fast); shift +3.092 ns, sign-off |
| hold, every corner and mode | 0 ns | +0.053 ns at fast, +0.103 ns typical, +0.182 ns slow, sign-off | +0.053 ns at fast, +0.087 typical, +0.152 slow, sign-off; a removal check in shift at slow, `rst_n` to an SPI flop, has +0.013 ns |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner, sign-off | none over at any corner, sign-off's electrical check (28 of 28) |
| core utilization of the free area | at most 54% | 38.96% on the final layout, 36.7% at placement | 39.44% (907,537 um2 of standard cells in 65,478 placed cells, sign-off's placement check, over the 2,300,838 um2 free area); the decaps count neither in the utilization nor in the cell count |
| die area | at most 7,931,500 um2 | 7,931,500 um2 (2,735 x 2,900 um) | unchanged |
| supply pins on the grid | every cell | pass, sign-off's grid check | pass, sign-off's grid check |
| static IR drop at 1.25 x peak power | at most 2% per rail | 0.568% on VDD, 0.554% on VSS (`make check-ir`); sign-off's ir check passes | 0.684% on VDD, 0.723% on VSS with the rails re-solved, 0.575% and 0.580% in the solver's own model (`make check-ir`); sign-off's ir check passes with 0.463% at worst at 1 x (its limit 1.6%) |
| DC current density at 1.25 x peak | at most 70% of the LEF limit | 76.9% of that allowance at worst (`make check-ir`, solver's rail model) | 55.5% of that allowance at worst, a VSS Metal1 rail near the west VSS pad; 46.9% on VDD; every via and upper strap below 21% (`make check-ir`, rails re-solved) |
| register clock skew | not specified | 0.780 ns at slow, 0.477 typical, 0.315 fast (`make check-skew`) | 0.942 ns at slow (3.206 to 4.148 ns), 0.605 typical, 0.410 fast (`make check-skew`) |
| decoupling | not specified | none | 79,516 locked decaps, 1.010 mm2, at most 3.82 nF, 63 uW of leakage at typical; first droop estimated at 185 mV from the decaps alone (`make decap-report`) |
| spare cells | not specified | none | 513 in 27 clusters (`make spare-table`) |
| antennas, kit deck without small-diode credit | no marker | 0 markers (`make check-antenna`) | 0 markers (`make check-antenna`) |
| delay-annotated simulation | passes | passes at slow and fast (`make check-sdf`) | passes at slow and fast (`make check-sdf`) |
| structure and equivalence with the spares | pass | pass, sign-off | pass, sign-off |
| DRC and LVS with the decaps and spares | clean | clean, sign-off | clean: the kit's rules with its extra rules in the sign-off run of `make signoff` (95 min), without them in the release run; LVS 25 of 25 items, sign-off |
| power, typical corner, sustained workload | not specified | 92.36 mW, sign-off | 92.69 mW, sign-off's power check |
| throughput | one bucket a cycle | 100% | 100% (bench at a7e4198 on the corrected RTL) |
| size | planned 31,000 cells | 51,784 cells at `GAIN_WIDTH` 16 (sign-off's size check counts 51,909); planned size corrected | sign-off's size check counts 51,912 cells |

Closed on `release-1`: every check of the release run (function: bench,
coverage, mutants and gate-level simulation; equivalence and RTL match;
structure; crossings; placement and macros; grid; routing and antennas;
parasitics; slew, capacitance and fanout; slack in all three modes at every
corner; clocks, constraints and exceptions; power and IR; DRC and LVS; goals
and the recorded figures), the project's checks of that release (scan flush
and capture, four-state, IR and current density at 1.25 times peak,
TopMetal2 spacing, MBIST on the final netlist with an injected fail, register
skew, floorplan), and the hand-off views.

Closed on `release-1.1b` (corrected RTL): the same sign-off checks in both
sign-off runs, against figures recorded from this layout (`runs/signoff.csv`),
and every project check: those above, `make check-antenna`, `make check-sdf`
and `make decap-report`, with the spare table in `doc/spare_cells.rst` taken
from its views.

Added for release 1.1 and seen failing on a bad input: `make check-antenna`
(the kit's antenna deck on the finished GDS with no credit for diodes of
0.16 um2 or less), `make check-sdf` (the final netlist in Icarus with SDF
delays at slow and fast), `make decap-report`, `make spare-table`, the views'
manifest, the sign-off ECO's antenna margin (`make antenna-margin-bad`), the
stages' supply-pin check (`make supply-pins-bad`), and the rail re-solve of
`make check-ir` (`make check-ir-bad`).

Open or not run:

- Release 1.1 is not declared until one uninterrupted `make signoff` from an
  empty `build/` passes at the release commit (finding N5, above).
- `make check-ir` judges the Metal1 rails and the drop on a second solution
  of the solver's network, in which each standard cell's supply pin shares
  its current among the rail nodes under it. The solver itself joins the pin
  to those nodes at 1 mohm, which shorts the rails and read 110.3% of the
  allowed current density at the east end of a VSS rail on `release-1.1b`
  (finding N11). The second solution matches the solver's own rail currents
  within 1.43% when it solves the network as written, but the currents in the
  pad cells' connections differ by up to 10 mA, so every other layer is
  still judged on the solver's currents. Macro and pad pins stay joined as
  the solver has them.
- The worst hold-type margin of `release-1.1b` is +0.013 ns, a removal check
  in shift mode at the slow corner from `rst_n` to an SPI flop, against the
  tester budget of the configuration. Setup fell from +0.827 ns on
  `release-1.1a` to +0.608 ns at slow, on the accumulator's read-add-write
  path; the register skew rose to 0.942 ns at slow, with the latest register
  at 4.148 ns against a mean of 3.463 ns. None of these was traced further.
- Why 16 fewer endpoints are excepted on `release-1.1b` than on `dev-12`
  (3,880 against 3,896) was not traced; the figure was recorded anew.
- No rule in the flow keeps strong cells off rail ends far from a via. On
  `release-1.1a` one leaf clock buffer at the west end of a Metal1 rail, 63 um
  from its first via, set the worst VDD drop (run record *Release 1.1*). On
  `release-1.1b` the worst drop is 0.723% at 1.25 times, 36% of the limit.
- The sign-off ECO's antenna margin is 10% of each limit. The kit's deck and
  OpenROAD differed by 0.35% on the one net where both were read; a larger
  difference on another net would show as a marker of `make check-antenna`.
- No dynamic drop analysis is run, because no tool for it is on this machine.
  The first-droop figure of `make decap-report` is an estimate of the charge
  balance only (run record *Decaps and spare cells*).
- `make check-sdf` judges function under the layout's delays. Icarus does not
  evaluate timing checks, so setup, hold, recovery and removal rest on
  sign-off's slack check. The kit's three-state pad model has no delay from
  its enable, and the SDF carries no 5% derate (run record *Delay-annotated
  simulation*).
- The release runs leave out the kit's extra DRC rules at this size
  (sign-off's own choice). The sign-off run of `make signoff` runs them, and
  found no marker on `release-1` or on `release-1.1b`.
- Every detailed routing pass takes about twice as long with the decaps in the
  rows. The route stage took 64 minutes in `release-1.1a` (14 threads) and
  87 in `dev-11` (8 threads) against 46 for `release-1`, and the sign-off ECO
  needs three antenna rounds, each a detailed routing pass.
- The stages have been compared at different thread counts as follows: up
  to placement identical databases at 4, 6 and 8 threads; the route stage,
  the flow ECO and the sign-off ECO the same cells and wires at 8 and 14
  threads, and the finished GDS the same records but for dates
  (`release-1.1a` against `dev-11` and `dev-12`). Other thread counts were
  not tried for the later stages.
- The longer procedures of the clock tree and grid scripts were left as they are.
- The planned size of 31,000 cells was corrected to the synthesized 51,784
  at the nearest gain width (*Chervil-BPM specification*, section Size).

The SRAM abstracts carry antenna values: every input pin of both macros has
`ANTENNAGATEAREA` (0.20085 um2 on nearly all) and its metal area, so the
router's and sign-off's antenna checks see the nets into the SRAMs. The README
of release 1.0 said otherwise and was wrong.

The flow's extraction equals sign-off's at every corner (run record *Flow
parasitics against sign-off*), and the project's and sign-off's power figures
agree (run record *Power reconciliation*).

## Tools

- `signoff`, the machine's sign-off command, is required: only its
  `SIGNOFF PASS` counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (synthesis), Yosys with read_slang,
  Verilator, Icarus Verilog (four-state and delay-annotated runs) and KLayout
  (GDS, fill and the antenna deck), with the IHP SG13G2 kit in `$PDK_ROOT`.
- g++ and Eigen 3 (Debian's `libeigen3-dev`), which build the rail solver of
  the IR check (`tools/grid_solve.cpp`).

## Use

| command | does |
|---|---|
| `make ci` | the landing checks: lock, design and bench, the flow through placement, the early sign-off run, the floorplan check, the supply-pin check on a broken copy |
| `make synth` | synthesis into `build/bpm_chip/synth` |
| `make place` | floorplan, scan replacement, power grid and placement |
| `make route`, `make eco`, `make finish` | clock tree and routing, the timing ECO, and the GDS |
| `make eco-signoff` | a last ECO on the parasitics that sign-off extracts from the finished layout, checked after each routing pass and finished again under `build/bpm_chip_eco` |
| `make views` | the hand-off views of the signed-off layout into `build/views`, with the spare-cell table and a manifest |
| `make checks` | the project's own checks; `make checks-bad` shows each failing on its bad input |
| `make check-antenna`, `make check-sdf` | the kit's antenna deck on the finished GDS without credit for small diodes; the final netlist in Icarus with SDF delays at slow and fast (about 40 minutes) |
| `make decap-report`, `make spare-table` | the decaps by region with their capacitance, leakage and a first-droop estimate; the spare cells by cell, name and place |
| `make signoff` | every stage to GDS and the sign-off ECO, then the sign-off command, the hand-off views and the project's own checks side by side on that layout, with logs in `build/signoff_logs` |

The test command is `make ci`. Build outputs go to `build/`, which you can
make a link to a cache folder.

Stages rebuild by the content of their inputs and not by their dates, so a
fresh checkout over a kept `build/` reruns only what changed. Beside each
stage's output, `tools/stamp.py` writes a stamp (`build/bpm_chip/place/place.inputs`,
for example) with the SHA-256 of the stage script, of every script and
constraint file that it sources or runs, and of the stamp of the stage before
it, together with the OpenROAD thread count and the environment variables that
the scripts read. The thread count is `NUM_CORES` itself. It sets only the run
time, since the stage databases came out the same at 4, 6 and 8 threads, but a
new count reruns every physical stage. A stage runs when its stamp changes or
when its last run did not finish, and every stage after it follows. The installed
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
