Release 1.0
===========

Release 1.0 is the layout of run ``release-1``: ``make signoff NUM_CORES=8``
in a clean checkout with an empty ``build/``, followed by ``signoff run
signoff/bpm_chip.toml --release`` on the layout that it finished. The RTL is
that of commit e1b7232.

Checking sign-off ECO (eco-6)
-----------------------------

Runs ``eco-3`` to ``eco-5`` needed three sign-off ECOs, each on a new sign-off
extraction, because the wires that one ECO lays can leave a pin over its limit
(``u_gain_a`` ``B_MEN`` at 0.609 ns against 0.595 ns after ``eco-4``). The
flow's extraction equals sign-off's (run record *Flow parasitics against
sign-off*), so commit 6c8ecf6 made the ECO stage check its own result. After
each routing pass it extracts the design, reports slack and the pins over a
slew or capacitance limit, and sizes, repairs and routes again until the check
is clean or four passes are done.

Run ``eco-6`` tried it on the finished layout of ``full-3`` (seven threads).
One pass was enough:

::

    eco: 10 drivers of pins over a slew or capacitance limit, 10 sized up
    eco: pass 1, instances changed 80, nets routed again 164
    eco: check after pass 1: 0 pins over a slew or capacitance limit, setup 0.591 ns, hold 0.053 ns

Sign-off then passed every group it finished except routing:

::

    FAIL  routing      5 of 9 items passed, 1078 s
            fail rules/Metal_Spacing/Metal2: 9 ...
            fail rules/Min_Area/Metal2: 8670 ...
            fail rules/Min_Area/Metal3: 738 ...
            fail rules/Min_Area/Metal4: 228 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO session had extracted the routed design for its check and then saved
it, and ``extract_parasitics`` drops the router's patches from the database.
The DRC run, stopped before its end to free the cores, had already found the
same in the GDS (261 ``M3.d``, 178 ``M2.d``, 10 ``M4.d`` and 3 ``M2.b``).
Commit c37b42a moved the check into a second OpenROAD session on a written
copy of the database. The ECO session reads only that session's reports and,
for a further pass, its SPEF, so the database that it saves keeps its patches.

The release run
---------------

``make signoff`` started in a clean checkout of commit d523f26 at 05:43. Its
stages through the finished flow layout gave databases identical to those of
``full-3`` (the same MD5 for the placed, routed and ECO databases). The run
was stopped at 07:47, when the sign-off ECO began, because that commit still
had the extraction in the ECO session. The checkout was then brought to
commit c37b42a, which changed the sign-off ECO script, documents, comments
in the make files and check tools, and removed an unused script, and ``make signoff NUM_CORES=8`` was run again in it. Its
stamps found every stage up to the finished flow layout unchanged, so it
started at the sign-off ECO. A rebuild of those stages from an empty
``build/`` at c37b42a itself was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 05:44
     - 2
   * - floorplan, power grid, placement
     - 05:50
     - 6
   * - clock tree
     - 05:56
     - 6
   * - routing
     - 06:43
     - 47
   * - ECO (flow and shift sessions)
     - 07:36
     - 53
   * - finishing (GDS, fill, seal ring)
     - 07:47
     - 11
   * - sign-off extraction and sign-off ECO
     - 08:28
     - 40
   * - finishing of the ECO layout
     - 08:36
     - 8
   * - sign-off (``make signoff``'s run, and the release run beside it)
     - 10:35 and 09:52
     - 88 and 45
   * - views (already built) and the project's checks
     - 10:54
     - 19

The sign-off ECO needed one pass, with the same repairs as ``eco-6``:

::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0036] Found 9 capacitance violations.
    [INFO RSZ-0039] Resized 6 instances.
    eco: 10 drivers of pins over a slew or capacitance limit, 10 sized up
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: antenna violations (nets) 0
    eco: pass 1, instances changed 80, nets routed again 164
    eco: check after pass 1: 0 pins over a slew or capacitance limit, setup 0.591 ns, hold 0.053 ns

The ECO check times the flow constraints with the stream outputs left out,
not the mode constraints that sign-off reads, so its setup figure differs from
sign-off's (0.591 ns against 0.652 ns). Hold reads 0.053 ns in both.

Sign-off
--------

Before the complete runs, the recorded figures were renewed on this layout.
The checking ECO moved setup at slow from +0.381 ns (``eco-3``) to +0.652 ns,
outside the record check's band of 2% of the period, which a trial run of the
slack and record checks showed:

::

    FAIL  record       3 of 4 items passed, 0 s
            fail setup_slack_ns: 0.65207, recorded as 0.38142 (within 0.227)

``signoff run signoff/bpm_chip.toml --only slack --record -D
layout=build/bpm_chip_eco`` wrote setup +0.652068 ns and hold +0.052629 ns to
``runs/signoff.csv`` (commit 9125932). The first complete runs on this layout,
started at c37b42a before that was known, were stopped in their DRC step.
``make signoff`` and the release run were then started again at 9125932, side
by side on the same finished layout, with their own output folders
(``build/signoff/bpm_chip`` and ``build/signoff/release``).

The release run, ``signoff run signoff/bpm_chip.toml --release -j 7 -D
layout=build/bpm_chip_eco --out build/signoff/release``, ended as follows:

::

    PASS  slack        63 of 63 items passed, 322 s
    PASS  electrical   28 of 28 items passed, 316 s
    PASS  routing      6 of 6 items passed, 852 s
    PASS  power        4 of 4 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1793 s
    PASS  lvs          25 of 25 items passed, 2401 s
    PASS  drc          3 of 3 items passed, 2654 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules at this size. The run of
``make signoff`` includes them (below).

The sign-off run of ``make signoff`` (``signoff run signoff/bpm_chip.toml -j 8
-D layout=build/bpm_chip_eco``) ran the kit's extra DRC rules as well, and
ended with the same verdict:

::

    PASS  lvs          25 of 25 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 4855 s
            note: not counted: 946 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` found the views already built from the same layout and
checkout (they were made beside the sign-off runs, with the same target) and
did nothing. The SHA-256 sums of the 13 views are in
``runs/release_1_0_views.txt``, taken from the manifest that ``make views``
wrote.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release run)
     - ``eco-3``
     - ``release-1``
   * - setup, func and mbist, slow / typical / fast
     - +0.381 / +0.954 / +0.798 ns
     - +0.652 / +0.958 / +0.800 ns
   * - setup, shift, slow
     - +2.986 ns
     - +2.986 ns
   * - hold, func and mbist, slow / typical / fast
     - +0.182 / +0.102 / +0.052 ns
     - +0.182 / +0.103 / +0.053 ns
   * - slew and capacitance misses
     - 1 and 9
     - 0 and 0
   * - power, workload at typical
     - 92.36 mW
     - 92.35 mW
   * - static IR drop at 1 x, sign-off
     - 0.455%
     - 0.455%
   * - cell area, placed cells
     - 896,268 um2, 64,762
     - 896,471 um2, 64,777
   * - wire length
     - 3,415,721 um
     - 3,415,372 um
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The project's checks
--------------------

The project's checks ran on the release layout in two ways. ``make signoff``
runs them one after another once its sign-off run ends, and ``make signoff``
ended with all of them passed at 10:54. To have the figures earlier, the same
targets also ran beside the sign-off runs in the same checkout, with
``CHECKS_DIR=build/checks_parallel``, and ``tools/clock_skew.py`` ran from a
second checkout on the same database. Both sets passed with the same figures
(the skew reports are equal line for line, the IR reports but for their
folder names):

.. list-table::
   :header-rows: 1

   * - check
     - result on ``release-1``
   * - ``make check-floorplan``
     - FLOORPLAN CHECK PASSED (placed database, identical to ``full-3``'s)
   * - ``make check-scan``
     - four chains of 1,405, 1,405, 1,404 and 1,404 flops (17 lockup latches)
       flushed with zeros, ones and two random patterns, 0 bits wrong; one
       capture unloads the same known state from four starts, with the 151
       SRAM read-data registers masked
   * - ``make check-xprop``
     - no unknown control output after reset, on the RTL and on the final
       netlist
   * - ``make check-mbist-gates``
     - both March passes on all eight macros at once, started and read over
       SPI, on the final netlist. Each macro sees 10 ``BIST_EN`` changes with
       no access within 2 cycles of one. With the injected read fault in
       ``u_acc_y`` (port B, entry 300) ``MBIST_FAIL`` reads ``8001012c`` for
       that macro alone in pass 2
   * - ``make check-tm2``
     - PASS
   * - ``make check-ir``
     - at 1.25 times the workload (74.62 mW on the core grid, 92.06 mW in all),
       0.568% of static drop on VDD and 0.554% on VSS; worst current density
       76.9% of the allowance of 70% of the LEF limit, on a VSS Metal1 rail at
       (2366.2, 2048.8) um. MBIST puts 72.90 mW on the grid, so the workload is
       the peak. The report is ``runs/release_1_0_ir.txt`` (written by
       ``tools/check_ir.py``), with the drop maps below
   * - ``make check-skew``
     - register skew 0.780 ns at slow (3.216 to 3.996 ns), 0.477 ns typical,
       0.315 ns fast; SRAM clock pins 0.467 ns ahead of the register mean at
       slow (*Chervil-BPM specification*, section Clock tree)

The simulations are zero-delay. No SDF is annotated, as in the run record
*Simulations on the final netlist*.

Drop maps
---------

The maps show the static drop at 1.25 times the workload on the release
layout, drawn as in the run record *Power integrity at 1.25 times peak*. The
keep-out is outlined in red, the cyan cross marks the worst instance and the
magenta line is the path that carries most of its current from its pad. On
VDD the worst instance (``_54071_`` at (1075.7, 1658.9) um, 6.81 mV) is fed
from ``u_pad_vdd_west`` 909 um away. On VSS it is ``clkload415`` at (1653.1,
1663.5) um, 6.65 mV, fed from ``u_pad_vss_east`` 957 um away. The rings carry
the current of the southeast rows around the keep-out, as on ``eco-2``.

.. image:: release_drop_vdd.png

.. image:: release_drop_vss.png

Antennas under the stricter deck
--------------------------------

Sign-off's antenna check reads the router's view, and the SRAM abstracts carry
no antenna values. As a probe, the kit's antenna deck was run on the release
GDS in a form that gives no credit to a net's diode unless it is larger than
0.16 um2 and applies no diode-raised limit (a copy in ``/tmp``, not part of
the project). It reported no marker in any rule (Ant.a to Ant.i) after 28
minutes. This probe was not run on a bad input, so it stands as a probe and
not as a check.

What was not run
----------------

An uninterrupted ``make signoff`` from an empty ``build/`` at commit 9125932
was not run. The stages up to the finished flow layout ran from an empty
``build/`` at d523f26, and the later commits changed none of their inputs, as
their content stamps show. The release run leaves out the kit's extra DRC rules
at this size, and the run of ``make signoff`` ran them with no marker.
