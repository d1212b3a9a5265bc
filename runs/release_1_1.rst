Release 1.1
===========

Release 1.1 is to be the layout of one uninterrupted ``make signoff`` in a
clean clone with an empty ``build/``, and of ``signoff run
signoff/bpm_chip.toml --release`` on the layout that it finishes, at the
release commit. The RTL is that of commit 0aa8e2b, release 1.0's RTL (e1b7232)
with the post-mortem corrections (run record *Post-mortem corrections*). The
base layers add the locked decaps and the 513 spare cells (run record *Decaps and
spare cells*); the sign-off ECO gives antenna diodes to nets within 10% of a
limit (run record *Release 1.1 development runs*).

The first release run, ``release-1.1a`` at commit 9a95f4d, is recorded below.
It was made on the RTL of release 1.0. Both sign-off runs on its layout end
with SIGNOFF PASS and every project check but one passed. ``make
check-antenna`` could not write its report, so ``make signoff`` failed, and
release 1.1 was not declared. Commit 143f9c7 fixes the check, and the fixed
check passes on the same layout. The second release run, ``release-1.1b``,
started at commit a7e4198 with that fix and the post-mortem corrections. It
was stopped at its sign-off ECO and resumed in the same clone after a fix to
that stage, so it cannot declare the release either (section *The run
release-1.1b*). After the recorded figures were renewed from its layout and
the IR check's rail model was corrected, both sign-off runs on that layout end
with SIGNOFF PASS and every project check passes (sections *Current density
on the rails* and *Second sign-off of release-1.1b* at the end).

The run ``release-1.1a``
------------------------

A driver script outside the repository cloned the repository at commit 9a95f4d
into a new folder, linked ``build/`` to an empty folder, and started ``make
signoff NUM_CORES=14`` at 04:05:25. Once make's own sign-off command began on
the finished sign-off ECO layout, the script started the release run beside it with its own output folder::

    signoff run signoff/bpm_chip.toml --release -j 6 -D layout=build/bpm_chip_eco --out build/signoff/release

During the stages, only six OpenROAD sessions of about a minute each ran beside
the run: they wrote DEF files of the route, ECO and sign-off ECO databases of
this run and of the development runs, for the comparison below. During the
sign-off runs, a GDS comparison, a second run of ``make views``, the fixed
antenna check and the layout picture ran beside them, in other folders. The stage end times are those of the
stamps that ``make`` writes when a stage finishes.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 04:07
     - 2
   * - floorplan, scan replacement, power grid, placement
     - 04:13
     - 5
   * - clock tree
     - 04:19
     - 6
   * - routing (detailed route and two antenna rounds)
     - 05:24
     - 64
   * - ECO (flow and shift sessions)
     - 06:27
     - 64
   * - finishing (GDS, fill, seal ring)
     - 06:36
     - 9
   * - sign-off ECO (three antenna rounds and its check session)
     - 07:39
     - 63
   * - finishing of the ECO layout
     - 07:50
     - 11
   * - sign-off of ``make signoff`` (with the kit's extra DRC rules), and the
       release run beside it
     - 09:34 and 08:55
     - 104 and 65
   * - views and the project's checks, four at a time beside the sign-off runs
     - 09:03 (``make check-sdf``, the last)
     - 73

``make signoff`` ended at 09:33:54 with exit status 2 after 5 h 28 min of wall
clock and 8.8 GB of peak resident memory (``/usr/bin/time -v``), because one of
the project's checks failed (below). Its own sign-off run passed.

Comparison with the development runs
------------------------------------

The stages ran on 14 threads. ``dev-11`` ran its stages on 8 (the route stage
on 6 and 8), before the spares were joined to the supplies (commit 8196688).
The COMPONENTS and NETS sections of DEF files written from the databases are
equal by MD5:

.. list-table::
   :header-rows: 1

   * - database
     - ``dev-11``
     - ``release-1.1a``
     - result
   * - route stage (``route.odb``)
     - 8 threads
     - 14 threads
     - COMPONENTS 90591ba2..., NETS 7bed81ef..., equal
   * - flow ECO (``eco.odb``)
     - 8 threads
     - 14 threads
     - COMPONENTS 72e13ad5..., NETS 2c440273..., equal

Only SPECIALNETS differs: ``dev-11`` names each instance on VDD and VSS,
since the spare gates were on neither, while ``release-1.1a`` writes ``( *
VDD )``. The sign-off ECO made the same repairs as ``dev-12``'s:

::

    eco: 15 drivers of pins over a slew or capacitance limit, 15 sized up
    eco: antenna repair round 1, 49 nets
    eco: antenna repair round 2, 3 nets
    eco: antenna repair round 3, 1 nets
    eco: antenna violations within the margin (nets) 0
    eco: pass 1, instances changed 98, nets routed again 198
    eco: check after pass 1: 0 nets over an antenna limit of the kit's rules
    eco: check after pass 1: 0 pins over a slew or capacitance limit, setup 0.827 ns, hold 0.056 ns

Its database gives the same COMPONENTS (e93eef1d...) and NETS (6628c8c9...) as
``dev-12``'s sign-off ECO, which ran on 8 threads. The finished GDS files of the
flow layout and of the sign-off ECO layout equal those of ``dev-11`` and
``dev-12`` record for record once the dates of the BGNLIB and BGNSTR records are
read as zero (a script outside the repository compared the records; the
development layouts had been streamed with dates). KLayout's ``LayoutDiff``
also found the two sign-off ECO layouts equal. So the stages gave the same
layout on 8 and on 14 threads, and ``release-1.1a`` is ``dev-12``'s layout with
the spares joined to the supplies.

Sign-off
--------

The release run, ``signoff run signoff/bpm_chip.toml --release -j 6 -D
layout=build/bpm_chip_eco --out build/signoff/release``, ran from 07:50 to
08:55 and ended (notes left out but those of the DRC group)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        12 of 12 items passed, 71 s
    PASS  placement    3 of 3 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  crossings    12 of 12 items passed, 295 s
    PASS  coverage     5 of 5 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  electrical   28 of 28 items passed, 508 s
    PASS  slack        63 of 63 items passed, 513 s
    PASS  corners      15 of 15 items passed, 515 s
    PASS  grid         11 of 11 items passed, 1306 s
    PASS  exceptions   3 of 3 items passed, 1414 s
    PASS  constrained  26 of 26 items passed, 1415 s
    PASS  clocks       21 of 21 items passed, 1417 s
    PASS  sdc          30 of 30 items passed, 1419 s
    PASS  macros       11 of 11 items passed, 1424 s
    PASS  gatesim      16 of 16 items passed, 1502 s
    PASS  power        4 of 4 items passed, 1518 s
    PASS  routing      6 of 6 items passed, 2613 s
    PASS  ir           2 of 2 items passed, 3306 s
    PASS  mutants      2 of 2 items passed, 3360 s
    PASS  rtl          6 of 6 items passed, 3369 s
    PASS  drc          3 of 3 items passed, 3562 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  lvs          25 of 25 items passed, 3884 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grid and ir groups, which failed on ``dev-12`` for the 918 spare supply
pins on no net, pass. The sign-off run of ``make signoff`` (``signoff run
signoff/bpm_chip.toml -j 14 -D layout=build/bpm_chip_eco``), which also runs
the kit's extra DRC rules, ended::

    PASS  routing      6 of 6 items passed, 2415 s
    PASS  lvs          25 of 25 items passed, 3078 s
    PASS  drc          3 of 3 items passed, 6209 s
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed there as well, with the same figures. The record
group compares the figures of ``runs/signoff.csv``, renewed from ``dev-12``'s
layout at commit d774cdb, and passed in both runs.

.. image:: release_1_1a_layout.png

The layout picture (``make layout-picture``, run in a second clone of
9a95f4d on the finished database) shows the same floorplan as release 1.0.

Figures
-------

Sign-off figures of the release run against release 1.0 (its release run), with
the change in each margin:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1``
     - ``release-1.1a``
     - change
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.652 / +0.958 / +0.800
     - +0.827 / +0.980 / +0.821
     - +0.175 / +0.022 / +0.021
   * - setup, shift, slow (ns)
     - +2.986
     - +2.970
     - -0.016
   * - hold, every mode, slow / typical / fast (ns)
     - +0.182 / +0.103 / +0.053
     - +0.161 / +0.095 / +0.056
     - -0.021 / -0.008 / +0.003
   * - slew, capacitance and fanout misses
     - 0
     - 0 (28 of 28 electrical items)
     - none
   * - standard-cell area (um2), placed cells
     - 896,471, 64,777
     - 904,384, 65,410
     - +7,913 um2 (+0.9%)
   * - utilization of the 2,300,838 um2 free area (limit 54%)
     - 38.96%
     - 39.31%
     - margin 14.69 points, from 15.04; the 78,414 decaps (995,921 um2) are
       physical cells and are counted neither in the area nor in the cells
   * - die
     - 2,735 x 2,900 um
     - 2,735 x 2,900 um
     - unchanged
   * - signal wire (um)
     - 3,415,372
     - 3,422,651
     - +0.2%
   * - power, sustained workload at typical (mW)
     - 92.35
     - 92.84
     - +0.5%
   * - static IR drop at 1 x, sign-off, worst rail
     - 0.455%
     - 0.565% (VDD; VSS 0.420%)
     - +0.11 points, limit 1.6%
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - none

The project's figures at 1.25 times the peak (``make check-ir``, below) moved as
well: static drop from 0.568% to 0.706% on VDD and from 0.554% to 0.527% on VSS
(limit 2%), and current density from 76.9% to 86.2% of the allowance. The
current-density figures are not judged alike: since commit f65d81f the check
judges links inside cell pins at the rail's width, and under the former rule
``dev-12`` read 216.5% (run record *Release 1.1 development runs*). The
worst VDD instance moved from ``_54071_`` at (1075.7, 1658.9) um to the clock
buffer ``clkbuf_7_21_0_clk_adc_core_regs`` at (1077.1, 1108.0) um.

The rise is local. The instance voltages of sign-off's VDD analysis
(``ir/VDD.voltage.csv`` of both release runs, compared by a script outside the
repository) give a mean drop of 4.21 mV on release 1.0 and 4.10 mV on
``release-1.1a``, and a 99th percentile of 5.28 and 5.20 mV. Binned in 250 um
squares, the worst drop rose by more than 1 mV in two squares only, and by
2.0 mV in the one at (1000, 1000) um, where 12 instances read 6.78 mV. They
sit at the west end of the Metal1 rail at y 1107.54 um, which starts at x
1073.28 um; the rail's first via to Metal2 is at x 1139.7 um, about 63 um
east. On release 1.0 the same instances, flops and fillers, read 4.51 mV
there. On ``release-1.1a`` the clock tree, built with the spare flops, put the
leaf buffer ``clkbuf_7_21_0_clk_adc_core_regs`` at that rail end, and its
current runs 63 um along the rail to the first via. The grid's straps and vias
in the window are the same in both layouts (a listing of the VDD special wires
around the spot). The placer does not look at the distance to a rail's vias,
so another run can put a strong cell at any rail end that has no via near it;
the flow has no rule against it. The limit is still far: 0.565% against 1.6%.

Register clock skew and insertion by branch (``make check-skew``, func mode;
mbist reads the same, shift adds the SPI branch on ``clk_adc``), in ns, with the
spare flops as their own branch:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - slow: min / mean / max
     - typical: min / mean / max
     - fast: min / mean / max
   * - register tree from ``u_pad_clk_adc``
     - 5,024
     - 3.192 / 3.460 / 3.882
     - 2.007 / 2.171 / 2.431
     - 1.358 / 1.463 / 1.637
   * - through the ``u_mask`` clock gates
     - 512
     - 3.387 / 3.469 / 3.503
     - 2.140 / 2.193 / 2.214
     - 1.447 / 1.484 / 1.498
   * - spare flops
     - 54
     - 3.214 / 3.442 / 3.783
     - 2.019 / 2.160 / 2.376
     - 1.363 / 1.456 / 1.606
   * - SRAM clock pins
     - 30
     - 2.871 / 2.995 / 3.113
     - 1.799 / 1.880 / 1.954
     - 1.210 / 1.268 / 1.318
   * - ``sclk`` through the SPI clock multiplexer
     - 136
     - 2.091 / 2.098 / 2.103
     - 1.317 / 1.324 / 1.330
     - 0.882 / 0.890 / 0.896
   * - ``clk_out`` at its pad
     - 1
     - 6.006
     - 3.758
     - 2.535

The register skew of ``clk_adc`` (5,536 registers in func, SRAM pins left out)
is 0.690 ns at slow, 0.424 typical and 0.279 fast, against 0.780, 0.477 and
0.315 on release 1.0. The spare flops arrive inside the registers' spread at
every corner, and the SRAM clock pins lead the register mean by 0.466 ns at
slow (0.467 on release 1.0).

The project's checks
--------------------

The project's checks ran four at a time beside the two sign-off runs, each in
its own make with its log in ``build/signoff_logs``, on the layout of the
sign-off ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result on ``release-1.1a``
   * - ``make check-floorplan``
     - passed
   * - ``make check-tm2``, ``make check-xprop``
     - passed
   * - ``make check-mbist-gates``
     - passed on the final netlist, with the injected read fault reported
       as ``8001012c`` for its macro
   * - ``make check-skew``
     - passed, figures above
   * - ``make check-scan``
     - passed: four chains of 1,405, 1,405, 1,404 and 1,404 flops flushed with
       zeros, ones and two random patterns, 0 bits wrong; capture with the 151
       SRAM read-data registers masked
   * - ``make decap-report``
     - 78,414 locked ``sg13g2_decap_8``, 995,921 um2, 72.1% of the free sites
       (clock 45.2%, SRAM edges 72.4%, middle logic 56.0%, the rest 90.2%), at
       most 3.76 nF, 62.0 uW of leakage at typical; first droop estimated at
       188 mV (15.6%) from the decaps alone, 177 mV with the idle logic
   * - ``make check-ir``
     - passed: at 1.25 times the workload (74.62 mW on the core grid), 0.706%
       of static drop on VDD and 0.527% on VSS; current density 86.2% of the
       allowance at worst, a VSS Metal1 strap segment at (362.4, 1587.6) um;
       mbist 0.679% and 0.481%. The spare gates are on the grid, so their
       current is counted
   * - ``make check-sdf``
     - passed at slow and fast: 0 annotation errors or warnings, 0 failed
       bench checks (annotation and run 2,497 s at slow, 2,456 s at fast)
   * - ``make check-antenna``
     - **failed to run**: KLayout stopped at the end of the deck, after 38:47
       (min:s), with ``Unable to open file:
       .../bpm_chip_eco/final//build/checks/antenna/antenna.lyrdb``

The antenna check passes KLayout a report path relative to the working
folder, and KLayout takes a relative report path from the folder of the
layout. The development runs had named the work folder in full, so none of them
met it. ``make check-antenna-bad`` with the default work folder failed the same
way: it failed, as it must, but on the missing report rather than on the
markers that it looks for. Commit 143f9c7 gives KLayout every path in full;
``make check-antenna-bad`` with the default folder then passes, and the fixed
tool, run by hand in the release clone with the arguments that ``make`` gives
it, on the same GDS:

::

    python3 tools/check_antenna.py --gds build/bpm_chip_eco/final/bpm_chip.gds --top bpm_chip --threads 3 \
      --work build/checks/antenna_fixed --report build/checks/antenna_fixed/report.txt
    check-antenna: klayout finished in 39:54 (min:s), peak memory 3.7 GB
    check-antenna: Ant.b_Metal1 0 markers
    ...
    check-antenna: Ant.i 0 markers
    check-antenna: PASS

Every rule of the strict deck (Ant.a to Ant.i, on each layer) reported 0
markers. It ran beside the sign-off run's DRC, from 09:18 to 09:57.

Hand-off views
--------------

``make signoff`` wrote the 14 hand-off views from the sign-off ECO layout,
with a manifest that records no machine path. Its lines are in
``runs/release_1_1a_views.txt``. ``make views`` was then run a second time in
another clone of commit 9a95f4d with an empty ``build/``, from the same
finished layout (``VIEWS_SOURCE`` naming it), on 4 threads as before. Every
view and the manifest equal the first byte for byte, the three SPEF and the
three Liberty files included.

That second run rebuilt the views from one layout; it did not rebuild the
layout. The GDS, which the finishing stage writes and the views copy,
equals ``dev-12``'s GDS with the dates read as zero (above), so its stable sum
(``ad091481...``) is reproduced by a separate build of the stages. The next
release run rebuilds everything from an empty ``build/`` and is to be compared
with this manifest.

Landing check
-------------

``make ci``, through ``.ci/run`` with an empty ``HOME`` in a fresh clone of
commit f3500d4 (the record of this run and the antenna fix), ended with ``ci: 5
passed, 0 failed`` in about 17 minutes. It does not run ``make check-antenna``.

What was not run
----------------

* Release 1.1 is not declared: ``make signoff`` at 9a95f4d did not end in a
  pass, because ``make check-antenna`` could not run. Both sign-off runs
  passed, and every other project check passed on the same layout.
* The fixed antenna check ran by hand on this layout, not inside ``make
  signoff``.
* The rise in the worst static drop from release 1.0 (VDD 0.455% to 0.565% at
  1 x in sign-off, 0.568% to 0.706% at 1.25 x in ``make check-ir``) comes from
  one clock buffer at the end of a Metal1 rail 63 um from its first via
  (above). No fix was tried: the figures are 35% of their limits (1.6% in
  sign-off, 2% at 1.25 x), and the grid and the placement are those of the
  release layout.
* No dynamic drop analysis was run; no tool for it is on this machine.
* The release run leaves out the kit's extra DRC rules at this size; the run of
  ``make signoff`` runs them.

The run ``release-1.1b``
------------------------

A driver script outside the repository cloned the repository at commit a7e4198
into a new folder with an empty ``build/`` and started ``make signoff
NUM_CORES=14`` at 19:27:42. Nothing else ran on the machine during the stages
but bench runs of two or eight threads and a ``make ci`` in another clone.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 19:30
     - 3
   * - floorplan, scan replacement, power grid, placement
     - 19:35
     - 5
   * - clock tree
     - 19:38
     - 3
   * - routing (detailed route and three antenna rounds)
     - 21:05
     - 87
   * - ECO (flow and shift sessions)
     - 22:15
     - 70
   * - finishing (GDS, fill, seal ring)
     - 22:26
     - 11

The route stage ended with 0 router violations, 0 antenna violations and 264
antenna diodes, after a global route with no overflow and a setup slack of
+0.159 ns there. The flow ECO left setup at +0.626 ns and hold at +0.025 ns on
the flow's extraction, and the shift session setup at +3.113 ns and hold at
+0.038 ns.

The sign-off ECO started at 22:34 on sign-off's parasitics of the finished
layout and reported 29 drivers of pins over a slew or capacitance limit. Two of
them had no larger size::

    u_pad_test_mode/p2c                     1.20    1.42   -0.22 (VIOLATED)
    u_core.u_lane_a.gained[10]$_DFF_P_/Q    0.60    0.62   -0.02 (VIOLATED)
    eco: u_pad_test_mode (sg13g2_IOPadIn) drives a pin over its limit and has no larger size
    eco: u_core.u_lane_a.gained[10]$_DFF_P_ (sg13g2_sdfrbpq_2) drives a pin over its limit and has no larger size
    eco: 29 drivers of pins over a slew or capacitance limit, 27 sized up

The ``test_mode`` net runs from its pad on the south edge, unbuffered, to the
SPI clock multiplexer and the reset logic in the west of the core and to the
four scan-out multiplexers in the east. The ECO only sized drivers, so it would
have left both pins to sign-off's electrical check. The run was stopped at
22:46, before the ECO's first routing pass ended (finding N10 of the
*Chervil-BPM design review*).

Commit f0097bc makes the sign-off ECO put an ``sg13g2_buf_8`` on each output
net of a driver that has no larger size, at its output pin, and route its nets
with the other changes. On a copy of the finished layout the two buffers
legalized 370 um above the pad, at the nearest free sites, and 31 um from the
flop. The clone was moved to f0097bc and ``make eco-signoff NUM_CORES=14``
resumed there at 22:46:29; the content stamps kept every stage up to the
finished flow layout and reran the sign-off ECO, which converged in three
passes::

    eco: u_pad_test_mode output p2c buffered with sg13g2_buf_8
    eco: u_core.u_lane_a.gained[10]$_DFF_P_ output Q buffered with sg13g2_buf_8
    eco: 29 drivers of pins over a slew or capacitance limit, 27 sized up, 2 buffered
    eco: pass 1, instances changed 220, nets routed again 402
    eco: check after pass 1: 3 pins over a slew or capacitance limit, setup 0.089 ns, hold 0.053 ns
    eco: pass 2, instances changed 20, nets routed again 39
    eco: check after pass 2: 1 pins over a slew or capacitance limit, setup 0.089 ns, hold 0.053 ns
    eco: pass 3, instances changed 2, nets routed again 7
    eco: check after pass 3: 0 pins over a slew or capacitance limit, setup 0.089 ns, hold 0.053 ns

The ECO's check session reads +0.089 ns of setup where sign-off reads +0.608
ns on the same layout (below). The check session times the flow's constraints,
which also give ``scan_en`` the ADC input budget, and sign-off the three
modes' own. The path behind the +0.089 ns was not read.
The finished ECO layout was ready at 00:19:45.

``signoff run signoff/bpm_chip.toml --only slack --record`` on that layout
(two minutes) gave setup +0.608 ns at slow in func and mbist, from
``u_core.u_acc_x.a_rdata[1]`` to ``u_core.u_accum_x.table_b_wdata[31]`` (the
accumulator's read-add-write), and a worst hold-type figure of +0.013 ns, a
removal check in shift mode at slow from ``rst_n`` to
``u_core.u_spi.write_data[17]``; hold proper is +0.053 ns at fast, into the
post-mortem macro's ``A_DIN[53]``. Both lie within 2% of the period of the
recorded figures of ``dev-12`` (+0.821 and +0.056 ns), and were written to
``runs/signoff.csv`` (commit 5f2c87b). ``make signoff NUM_CORES=14`` was then
resumed at 5f2c87b at 00:22:13, which ran the sign-off command, the views and
the project's checks on the ECO layout, with the release run beside it from
00:22:23::

    signoff run signoff/bpm_chip.toml --release -j 6 -D layout=build/bpm_chip_eco --out build/signoff/release

.. image:: release_1_1b_layout.png

The layout picture (``make layout-picture`` on the finished ECO database) shows
the same floorplan as release 1.0 and ``release-1.1a``.

Sign-off of ``release-1.1b``
----------------------------

The release run ended at 01:32 (notes left out)::

    PASS  slack        63 of 63 items passed, 967 s
    PASS  electrical   28 of 28 items passed, 956 s
    PASS  routing      6 of 6 items passed, 2490 s
    PASS  gatesim      16 of 16 items passed, 2622 s
    PASS  ir           2 of 2 items passed, 2769 s
    PASS  mutants      2 of 2 items passed, 3062 s
    PASS  lvs          25 of 25 items passed, 3644 s
    FAIL  record       16 of 18 items passed
            fail excepted_endpoints: 3880, recorded as 3896 (within 0.02)
            fail wire_length_um: 3.5293e+06, recorded as 3.4226e+06 (within 6.85e+04)
    SIGNOFF FAIL bpm_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other group passed, DRC (without the kit's extra rules at this size)
among them. ``runs/signoff.csv`` had been renewed for the slacks only, and the
new layout moved two other recorded figures: its signal wire is 3.1% longer,
and 16 fewer endpoints are excepted. The recorded figures are to be renewed by
a run with ``--record`` on the next release layout; until then both stand in
``signoff/pending``. The sign-off run of ``make signoff``, which also runs
the kit's extra DRC rules, ended at 01:56 with the same verdict::

    PASS  drc          3 of 3 items passed, 5670 s
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 3880, recorded as 3896 (within 0.02)
            fail wire_length_um: 3.5293e+06, recorded as 3.4226e+06 (within 6.85e+04)
    SIGNOFF FAIL bpm_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The resumed ``make signoff`` ended with exit status 2 after 1 h 35 min of wall
clock and 8.9 GB of peak resident memory (``/usr/bin/time -v``), on this
sign-off run and on ``make check-ir`` (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.1a``
     - ``release-1.1b``
     - change
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.827 / +0.980 / +0.821
     - +0.608 / +1.105 / +0.871
     - -0.219 / +0.125 / +0.050
   * - setup, shift, slow (ns)
     - +2.970
     - +3.092
     - +0.122
   * - hold, every mode, slow / typical / fast (ns)
     - +0.161 / +0.095 / +0.056
     - +0.152 / +0.087 / +0.053
     - -0.009 / -0.008 / -0.003
   * - worst hold-type figure (removal included)
     - +0.056
     - +0.013 (removal, shift, slow, ``rst_n`` to ``u_core.u_spi.write_data[17]``)
     - -0.043
   * - standard-cell area (um2), placed cells
     - 904,384, 65,410
     - 907,537, 65,478
     - +3,153 um2 (+0.3%)
   * - utilization of the 2,300,838 um2 free area (limit 54%)
     - 39.31%
     - 39.44%
     - margin 14.56 points
   * - signal wire (um)
     - 3,422,651
     - 3,529,332
     - +3.1%
   * - power, sustained workload at typical (mW)
     - 92.84
     - 92.69
     - -0.2%
   * - static IR drop at 1 x, sign-off, worst rail
     - 0.565%
     - 0.463%
     - -0.10 points, limit 1.6%
   * - excepted endpoints, timed endpoints
     - 3,896, 43,357
     - 3,880, 43,352
     - -16, -5

The project's checks of ``release-1.1b``
----------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``, ``make check-tm2``, ``make check-xprop``
     - passed; four-state: 0 unknown output samples on the final netlist
   * - ``make check-mbist-gates``
     - passed on the final netlist, with the injected faults reported for their
       macros
   * - ``make check-scan``
     - passed: four chains of 1,405, 1,405, 1,404 and 1,404 flops, 0 bits
       wrong
   * - ``make check-skew``
     - passed: register skew 0.942 ns at slow (3.206 to 4.148 ns), 0.605
       typical, 0.410 fast, against 0.690, 0.424 and 0.279 on ``release-1.1a``
   * - ``make decap-report``
     - 79,516 locked decaps, 1,009,917 um2, at most 3.82 nF, 62.9 uW of
       leakage at typical; first droop estimated at 185 mV from the decaps
       alone
   * - ``make check-antenna``
     - passed, 0 markers on every rule
   * - ``make check-sdf``
     - passed at slow and fast
   * - ``make check-ir``
     - **failed**: static drop 0.575% on VDD and 0.580% on VSS at 1.25 times
       the workload pass, but current density reads 110.3% of the allowance on
       a VSS Metal1 segment at (2364.9, 2116.4) um (0.340 mA into the Via1 at
       (2377.4, 2116.8)) and 101.9% on the next one; VDD reads 67.2% at worst

The check's segment currents (``current_VSS.csv`` of the workload, read by a
script outside the repository) put the worst segment, from (2364.9, 2116.4) to
(2365.3, 2116.8) um, among the links inside cell pins that the check judges at
the rail's width (0.44 um on Metal1). It joins the east end of the VSS Metal1
rail at y 2116.8 um, which has its vias to Metal2 every 100 um up to x 2294 um
(the straps) and then at x 2373 to 2380 um, at the core ring, about 25 um from
the ring's connection to the east VSS pad. Along that rail the current is
below 0.04 mA from x 2295 to 2364.7 um and 0.27 mA (before the 1.25 factor)
from the link on, so the current enters through the link from another part of
the grid. The 101.9% segment is the same kind of place on the rail below, at
y 2108.9 um. No logic cell lies within 2250 to 2400 um by 2102 to 2125 um (a
query of the finished database by a script outside the repository), only
decaps and fillers. The mbist workload reads 97.9% on the same segment. Which
pin the link belongs to, where its current comes from, and whether the real
pin is wider than the rail, was not found in this session. The grid is that of
``release-1.1a``; the new placement loads it differently.

What was not run or not met on ``release-1.1b``
------------------------------------------------

* The run was resumed after a stop at the sign-off ECO, so it cannot declare
  the release (finding N5).
* Sign-off fails its record check, and ``make check-ir`` fails on current
  density (above); both are listed in ``signoff/pending``.
* The views' manifest was not compared with ``release-1.1a``'s, since the
  layout is a new one. The spare table of the views differs from
  ``doc/spare_cells.rst`` (``release-1.1a``'s) in the places of some spares.
* The path behind the ECO check session's +0.089 ns of setup was not read.

Landing check of ``release-1.1b``
---------------------------------

``make ci``, through ``.ci/run`` with an empty ``HOME`` in a fresh clone of
commit eb93d0b (this record before its last two edits, which touched only
documents and ``signoff/pending``), ended with ``ci: 5 passed, 0 failed``.

Current density on the rails
----------------------------

The segment of the ``make check-ir`` failure above is no fault of the grid.
The solver that the check runs (OpenROAD's ``analyze_power_grid``) joins each
cell's supply pin to every rail node under it at 1 mohm, as its written
network shows (``grid_VSS.sp``)::

    R1462937 ITermNode_Metal1_2363766_2116339 Node_Metal1_2364665_2116800 R=1.000000e-03
    R1462938 ITermNode_Metal1_2363766_2116339 Node_Metal1_2364915_2116415 R=1.000000e-03
    R1463000 Node_Metal1_2363915_2116800 Node_Metal1_2364665_2116800 R=2.301136e-01

With a decap or filler in every free site, these links short each rail along
nearly its whole length, so in the model a rail has almost no resistance
(0.026 mV from x 2250 to 2365 um on the worst rail, at 0.27 mA) and the rails
next to a supply pad carry current from the core ring to the straps. The
current file leaves the 1 mohm links out, which is why the rail west of the
segment seemed to carry almost nothing. The kit's cells have no metal along
the rail besides the rail rect itself, so this path does not exist on silicon.

The check now solves each rail network again (commit bf598c5). A small solver
of its own (``tools/grid_solve.cpp``, Eigen's LDLT) reads the network that the
solver writes, removes the links of every standard cell's supply pin, and
shares that pin's current equally among the rail nodes that the links reached.
Macro and pad pins keep their links. The rail layer and the drop are judged on
that solution, every other layer on the solver's currents. As a guard, the
same solver also solves the network as written, with the sources on the top
metal inside each bond pad's box as the solver has them, and the check fails
unless its Metal1 currents match the solver's within 3% of the largest.

Re-judged on ``release-1.1b``'s analysis (``--evaluate-only``, workload, 1.25
times the core grid's 74.94 mW):

.. list-table::
   :header-rows: 1

   * - figure
     - rails shorted by the pins (before)
     - rails re-solved (after)
   * - VSS Metal1, worst
     - 110.3%, (2364.9, 2116.4) um
     - 55.5%, (362.4, 1587.6) um, near the west VSS pad
   * - VDD Metal1, worst
     - 67.2%, (2364.5, 2211.3) um
     - 46.9%, (2362.9, 2226.4) um
   * - same segment at (2364.9, 2116.4) um, before the 1.25 factor
     - 0.272 mA
     - 0.006 mA
   * - static drop, VDD and VSS
     - 0.575%, 0.580%
     - 0.684%, 0.723%
   * - written network re-solved against the solver, worst Metal1 difference
     - n/a
     - 0.42% on VDD, 1.43% on VSS

The drop rises because the rails now keep their resistance, which the former
model left out (run record *Power integrity at 1.25 times peak*, section
Limits of the model). Each solve takes about 2 s on a million nodes, and the
whole evaluation about 3 minutes.

The two new cases of ``make check-ir-bad`` were first run by hand with the
same commands on this analysis. With the current allowance cut to 30% of the
LEF limit the check failed on the re-solved rails (``workload VSS strap
Metal1 at (362.4, 1587.6) at 129.6% of the limit``), and with every Metal1
current of the solver raised by 10% on VDD it failed the match::

    check-ir: FAIL: VDD: the written network re-solved gives Metal1 currents up to 8.7% of the largest away from the solver's, more than 3%

The solver's own sources were not read from its code in full. Sources at the
top metal inside each box reproduce its Metal1 currents within 1.43%, but its
currents in the pad cells' connections differ by up to 10 mA, so only the rail
layer is taken from the second solution.

Second sign-off of ``release-1.1b``
-----------------------------------

The figures of ``runs/signoff.csv`` were renewed from the ``release-1.1b``
layout by ``signoff run signoff/bpm_chip.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
(commit cab6247, which also empties ``signoff/pending``). Then, in the same
clone as before and with the same ``build/``, ``make signoff NUM_CORES=14`` ran
at cab6247. Its stamps kept every stage of the layout, so it ran the sign-off
command, the views and the project's checks, with ``signoff run --release -j
6`` beside it. Both sign-off runs end with SIGNOFF PASS::

    release run, ended 03:44
    PASS  lvs          25 of 25 items passed, 3328 s
    PASS  drc          3 of 3 items passed, 3510 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make signoff's sign-off run, ended 04:08
    PASS  drc          3 of 3 items passed, 4994 s
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0 after 1 h 23 min of wall clock and 8,970,392 kB of
peak resident memory (``/usr/bin/time -v``). Every project check passed on the layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-ir``
     - passed: drop 0.684% on VDD and 0.723% on VSS with the rails re-solved
       (0.575% and 0.580% in the solver's model), current density 55.5% of
       the allowance at worst (VSS Metal1 rail at (362.4, 1587.6) um), at
       1.25 times the workload; the mbist workload is lighter
       (``runs/release_1_1b_ir.txt``, drop maps
       ``runs/release_1_1b_drop_vdd.png`` and ``_vss.png``, which show the
       solver's drop)
   * - ``make check-scan``, ``make check-xprop``, ``make check-mbist-gates``
     - passed, as on the first sign-off of this layout
   * - ``make check-skew``
     - passed: 0.942 ns at slow, 0.605 typical, 0.410 fast
   * - ``make check-antenna``, ``make check-sdf``, ``make check-tm2``, ``make check-floorplan``
     - passed
   * - ``make decap-report``
     - written

``make check-ir-bad`` then ran on this check's analysis and passed: the check
failed on the cut drop limit, on the cut current allowance (30% of the LEF
limit) through the re-solved rails, and on solver currents raised by 10%.

The views are those of the first sign-off of the layout, since none of their
inputs changed (manifest in ``runs/release_1_1b_views.txt``), and
``doc/spare_cells.rst`` now holds their spare table. Each timing view is
written in an OpenROAD session of its own with its one corner loaded; the
``spi_miso`` clock-to-output arcs read 2.23, 3.31 and 5.52 ns at fast,
typical and slow (first table entry), so the fast view does not carry slow
delays.

Why 16 fewer endpoints are excepted than on ``dev-12`` was not traced. The
layout is the one made by the stopped and resumed run above, so release 1.1
is still not declared (finding N5).

``make ci``, through ``.ci/run`` with an empty ``HOME`` in a fresh clone of
commit ad0eb28 (the IR check's re-solve, the renewed records and the spare
table; the later commits touch documents and records only), ended with
``ci: 5 passed, 0 failed`` in 12 minutes.

Reproducing the flow layout
---------------------------

To see whether one uninterrupted run rebuilds this layout, ``make finish
NUM_CORES=14`` ran from an empty ``build/`` in a fresh clone of commit
ee41417 (the records of the second sign-off, no stage input changed since
cab6247). It ended with exit status 0 after 2 h 49 min of wall clock and
7,052,456 kB of peak resident memory, with ``make ci`` running beside it for
its first 5 minutes. Every stage database came out the same as
``release-1.1b``'s by MD5: the synthesized netlist, the floorplan, scan, grid,
placement, both clock-tree databases, global and detailed routing, both
databases of the flow ECO and the finished database and netlist. The GDS is
the same byte for byte, and the four SPEF files differ only in their
``*DATE`` line.

The sign-off ECO and the sign-off runs were not made in this clone, so the
run is a probe and declares nothing. On ``release-1.1b`` the sign-off ECO and
its finish took about 1 h 45 min and the sign-off run of ``make signoff`` 85
to 95 min, so an uninterrupted ``make signoff`` takes about 6 hours.
