# Chervil-BPM

Chervil-BPM is a bunch-resolved beam-position processor for a 352.2 MHz
storage ring of 1,296 buckets, built as one chip in IHP SG13G2. Each chip
takes every fourth bucket (324 a turn) from four electrode ADCs at 88.05 MHz,
applies a per-bucket gain that a pilot tone keeps calibrated, computes X, Y and
the sum for every bucket, accumulates them over 16 to 65,536 turns, streams
the tables on an 8-bit port and keeps a 2,048-turn post-mortem history. You
control it over SPI. The die is 2.735 x 2.900 mm with 86 pads, eight SRAM
macros and about 52,000 standard cells (64,777 on the release 1.0
layout, with the clock tree, repair buffers and antenna diodes).

![routed chip, release 1.0](runs/final_layout.png)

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

Release 1.1 is not yet released. Besides the post-mortem corrections it adds
locked decoupling cells in the free row sites, 513 spare cells for a
metal-only change, an antenna check on the finished GDS, a delay-annotated
simulation of the final netlist, and hand-off views that rebuild to the same
bytes.

Its first release run, `release-1.1a`, was one uninterrupted `make signoff
NUM_CORES=14` from an empty `build/` in a clean clone of commit 9a95f4d, on
release 1.0's RTL. Both its sign-off runs end with **SIGNOFF PASS** (30
passed), and every project check but `make check-antenna` passed; that check
could not save its report (fixed in 143f9c7), so `make signoff` failed.

The second release run, `release-1.1b`, started as one `make signoff
NUM_CORES=14` from an empty `build/` at commit a7e4198, which holds the
antenna-check fix, the post-mortem corrections and their tests. Its sign-off
ECO found two drivers over a limit that had no larger size (finding N10 of the
*Chervil-BPM design review*), so it was stopped there. Commit f0097bc makes
the sign-off ECO buffer such drivers, and `make signoff` was resumed at that
commit in the same clone, where the content stamps rerun the sign-off ECO and
everything after it on the flow layout of `release-1.1b`. A resumed run does
not meet the release procedure (finding N5), so release 1.1 cannot be declared
from it. Until its sign-off passes, no layout of the corrected RTL is signed
off. The layout is made anew from the corrected RTL, not changed by an ECO.
The flow's two timing ECOs are stages of `make signoff` and run on it as
well, and no script or patch of an earlier ECO or metal change is left
outside the build.

The figures in the release 1.1 column below are those of `release-1.1a` at
9a95f4d (run record *Release 1.1*), on release 1.0's RTL.

| target | specification | release 1.0 (`release-1`) | release 1.1, first release run (`release-1.1a`, not declared) |
|---|---|---|---|
| setup, slow corner with 5% OCV, every mode | 0 ns | +0.652 ns in func and mbist (+0.958 typical, +0.800 fast); shift +2.986 ns, sign-off | +0.827 ns in func and mbist (+0.980 typical, +0.821 fast); shift +2.970 ns, sign-off (+0.175 at slow from release 1.0) |
| hold, every corner and mode | 0 ns | +0.053 ns at fast, +0.103 ns typical, +0.182 ns slow, sign-off | +0.056 ns at fast, +0.095 typical, +0.161 slow, sign-off (+0.003 at fast) |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner, sign-off | none over at any corner, sign-off's electrical check (28 of 28) |
| core utilization of the free area | at most 54% | 38.96% on the final layout, 36.7% at placement | 39.31% (904,384 um2 of standard cells, sign-off's placement check, over the 2,300,838 um2 free area); the decaps are physical cells and count neither in the utilization nor in the cell count |
| die area | at most 7,931,500 um2 | 7,931,500 um2 (2,735 x 2,900 um) | unchanged |
| supply pins on the grid | every cell | pass, sign-off's grid check | pass, sign-off's grid check (the spares joined at placement) |
| static IR drop at 1.25 x peak power | at most 2% per rail | 0.568% on VDD, 0.554% on VSS (`make check-ir`); sign-off's ir check passes | 0.706% on VDD, 0.527% on VSS (`make check-ir`); sign-off's ir check passes with 0.565% and 0.420% at 1 x (its limit 1.6%); the rise on VDD is one clock buffer at a rail end |
| DC current density at 1.25 x peak | at most 70% of the LEF limit | 76.9% of that allowance at worst (`make check-ir`) | 86.2% of that allowance at worst, a VSS Metal1 strap segment (`make check-ir` as of f65d81f, which judges links inside cell pins at the rail's width; `dev-12` read 216.5% under the former minimum-width rule) |
| register clock skew | not specified | 0.780 ns at slow, 0.477 typical, 0.315 fast (`make check-skew`) | 0.690 ns at slow (3.192 to 3.882 ns), 0.424 typical, 0.279 fast; the 54 spare flops arrive at 3.214 to 3.783 ns at slow (`make check-skew`; insertion of every branch in the run record) |
| decoupling | not specified | none | 78,414 locked `sg13g2_decap_8`, 0.996 mm2, at most 3.76 nF, 62 uW of leakage at typical; first droop estimated at 188 mV from the decaps alone (`make decap-report`) |
| spare cells | not specified | none | 513 in 27 clusters (`make spare-table`) |
| antennas, kit deck without small-diode credit | no marker | 0 markers (`make check-antenna`) | `make check-antenna` could not run in `make signoff` (fixed in 143f9c7); the fixed check on the same GDS: 0 markers |
| delay-annotated simulation | passes | passes at slow and fast (`make check-sdf`) | passes at slow and fast, 0 annotation errors (`make check-sdf`) |
| structure and equivalence with the spares | pass | pass, sign-off | pass, sign-off |
| DRC and LVS with the decaps and spares | clean | clean, sign-off | clean: the kit's rules with its extra rules in the sign-off run of `make signoff` (104 min), without them in the release run; LVS 25 of 25 items, sign-off |
| power, typical corner, sustained workload | not specified | 92.36 mW, sign-off | 92.84 mW, sign-off's power check |
| throughput | one bucket a cycle | 100% | same RTL (100% also on the corrected RTL, bench at a7e4198) |
| size | planned 31,000 cells | 51,784 cells at `GAIN_WIDTH` 16 (sign-off's size check counts 51,909); planned size corrected | same netlist |

Closed on `release-1`: every check of the release run (function: bench,
coverage, mutants and gate-level simulation; equivalence and RTL match;
structure; crossings; placement and macros; grid; routing and antennas;
parasitics; slew, capacitance and fanout; slack in all three modes at every
corner; clocks, constraints and exceptions; power and IR; DRC and LVS; goals
and the recorded figures), the project's checks of that release (scan flush
and capture, four-state, IR and current density at 1.25 times peak,
TopMetal2 spacing, MBIST on the final netlist with an injected fail, register
skew, floorplan), and the hand-off views.

Added for release 1.1 and seen failing on a bad input: `make check-antenna`
(the kit's antenna deck on the finished GDS with no credit for diodes of
0.16 um2 or less), `make check-sdf` (the final netlist in Icarus with SDF
delays at slow and fast), `make decap-report`, `make spare-table`, the views'
manifest, the sign-off ECO's antenna margin (`make antenna-margin-bad`) and the
stages' supply-pin check (`make supply-pins-bad`).

Open or not run:

- Release 1.1 is not declared, and no layout of the corrected RTL (0aa8e2b)
  is signed off yet. The run `release-1.1b` was stopped at its sign-off ECO
  (finding N10) and resumed at f0097bc; a release needs one uninterrupted
  `make signoff` from an empty `build/`. The first release run
  (`release-1.1a`, at 9a95f4d, release 1.0's RTL) passed both sign-off runs
  and every project check but `make check-antenna`, which could not save its
  report (fixed in 143f9c7).
- The post-mortem corrections are checked on the RTL (bench, coverage,
  mutants and the four-state check). Sign-off's gate-level runs, equivalence
  and every layout check of the corrected RTL come with `release-1.1b`.
- The worst static drop on VDD rose from release 1.0 (sign-off at 1 x: 0.455%
  to 0.565%; `make check-ir` at 1.25 x: 0.568% to 0.706%), while the mean drop
  fell. The rise is one leaf clock buffer that the tree put at the west end of
  a Metal1 rail, 63 um from the rail's first via (run record *Release 1.1*).
  No rule in the flow keeps strong cells off rail ends far from a via; no fix
  was tried, since both figures are 35% of their limits.
- `make check-ir` judges links inside cell pins at the rail's width since
  f65d81f. Before, it judged them at Metal1's minimum width, and with the
  decaps in the rows `dev-12` failed at 216.5% of the allowance; re-judged it
  passes at 86.2% (run record *Release 1.1 development runs*). The solver's
  model of cell pins and rails, which this rests on, is described in the run
  record *Power integrity at 1.25 times peak*.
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
- The release run of 1.0 leaves out the kit's extra DRC rules at this size,
  which the sign-off run of its `make signoff` ran with no marker.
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
