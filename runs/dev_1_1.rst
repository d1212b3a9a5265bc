Release 1.1 development runs
============================

This record follows the run record *Decaps and spare cells*, which left the
antenna check failing on run ``dev-11``. It covers the antenna margin of the
sign-off ECO (run ``dev-12``), the complete sign-off of that ECO's layout, the
supply pins of the spare gates that this sign-off found on no net, and the
tests of the stages at other thread counts.

Antenna margin in the sign-off ECO (``dev-12``)
------------------------------------------------

The kit's deck, in the strict form of ``make check-antenna``, read a
cumulative ratio of 200.7 against 200 on net ``_08364_`` of ``dev-11``, where
``check_antennas -net _08364_ -verbose`` reads 199.99 on Metal4 (partial ratio
178.06) and passes it. ``repair_antennas -ratio_margin 5`` and ``-ratio_margin
15`` did not take the net on the detailed routes.

Probes on the sign-off ECO's layout of ``dev-11`` showed that OpenROAD's
antenna checker reads the technology's antenna rules once, at its first use in
a session: every layer's area factor raised after a first ``check_antennas``
changed nothing. Raised by 1/0.95 before the first check, the factors gave 16
nets and 18 pins, ``_08364_`` among them; by 1/0.9, 45 nets and 53 pins, and
``repair_antennas`` in that session inserted 99 diodes.

Commit ca87c65 makes the sign-off ECO session raise the factors by 1/0.9
before its first check, so that every antenna round of that session treats
90% of a limit as a violation. The factors go back to the kit's values before
any database is written, the check session after each pass counts violations
under the kit's own rules, and the ECO stops on any. The script of ``make antenna-margin-bad``, run by hand with the same
settings on the flow's finished database of ``dev-11``, found that the raised
factors name 44 nets, ``_08364_`` among them, the kit's factors none, and that
the database written in between carries the kit's factors again.

Run ``dev-12`` is the sign-off ECO of ``dev-11``'s finished flow layout with
this margin, written inline in ``eco_signoff.tcl`` before commit ca87c65 moved
the same procedures unchanged into ``antenna_margin.tcl``. It ran on 8 threads
beside other runs (load about 15 on 15 cores) and took 113 minutes, and the
finishing of its layout 10.5 minutes::

    eco: 15 drivers of pins over a slew or capacitance limit, 15 sized up
    eco: 98 instances changed, 198 nets to route again
    eco: antenna repair round 1, 49 nets        (105 diodes)
    eco: antenna repair round 2, 3 nets         (3 diodes)
    eco: antenna repair round 3, 1 nets         (1 diode)
    eco: antenna violations within the margin (nets) 0
    eco: check after pass 1: 0 nets over an antenna limit of the kit's rules
    eco: check after pass 1: 0 pins over a slew or capacitance limit, setup 0.827 ns, hold 0.056 ns

The finished layout holds 420 antenna diodes, against 317 on the sign-off
ECO's layout of ``dev-11`` and 311 on the flow's layout.

``make check-antenna`` on its GDS passed: 0 markers in every rule of the
strict deck, in 38:19 (min:s) and 3.8 GB, beside the sign-off run.

Complete sign-off of ``dev-12``
-------------------------------

``signoff run signoff/bpm_chip.toml -j 6 -D layout=build/bpm_chip_eco`` on
that layout ended::

    FAIL  grid         10 of 11 items passed, 312 s
            fail pins: 918 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_00_00_nand2_0/VDD, ...
    PASS  electrical   28 of 28 items passed, 779 s
    PASS  slack        63 of 63 items passed, 784 s
    PASS  routing      6 of 6 items passed, 2127 s
    PASS  lvs          25 of 25 items passed, 3261 s
    ERROR ir           0 of 1 items passed, 1371 s
            error run: the current of spare_00_00_nand2_0, spare_00_00_nand2_1, spare_00_00_nand2_2 and 456 more cannot be counted, since their supply pins are on no supply net
    PASS  drc          3 of 3 items passed, 5790 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL bpm_chip (not signed off): 28 passed; failed: grid, ir; not applicable: frozen, rebuilt, levels, faults

Every other group passed as well (lock, design, size, structure, bench,
antenna, placement, crossings, equiv, coverage, parasitics, corners, macros,
constrained, clocks, sdc, power, mutants, rtl, goals). DRC ran with the kit's
extra rules.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``release-1``
     - ``dev-12``
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.652 / +0.958 / +0.800
     - +0.827 / +0.980 / +0.821
   * - setup, shift, slow (ns)
     - +2.986
     - +2.970
   * - hold, func and mbist, slow / typical / fast (ns)
     - +0.182 / +0.103 / +0.053
     - +0.161 / +0.095 / +0.056
   * - standard-cell area (um2)
     - 896,268
     - 904,384
   * - power, workload at typical (mW)
     - 92.36
     - 92.84
   * - signal wire (um)
     - not recorded here
     - 3,422,651, 411,395 vias

The project's checks on the same layout, run by ``make`` with the layout's
files named on the command line (``check-antenna`` by its tool directly, with
the same arguments):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-antenna``
     - passes, 0 markers
   * - ``make check-sdf``
     - passes at slow and fast, 0 annotation errors or warnings, 0 failed
       bench checks (fast: 26 s compile, 2,205 s annotation and run)
   * - ``make check-skew``
     - register skew 0.690 ns at slow (3.192 to 3.882 ns), 0.424 typical,
       0.279 fast; the 54 spare flops at 3.214 to 3.783 ns at slow, SRAM
       pins 0.466 ns ahead of the register mean
   * - ``make check-scan``
     - passes (flush and capture, 151 SRAM read-data registers masked)
   * - ``make decap-report``
     - 78,414 ``sg13g2_decap_8``, 995,921 um2, at most 3.76 nF, 62.0 uW of
       leakage at typical
   * - ``make spare-table``
     - 513 spare cells in 27 clusters

The same figures for ``dev-11``'s flow layout are in the run record *Decaps and
spare cells*.

Spare gates on no supply net
----------------------------

The grid and ir failures have one cause. The placement stage set dont_touch on
the spare gates and tie cells as it created them, and ``global_connect`` passes
over a dont_touch instance, so none of the later calls joined their VDD and VSS
pins (918 pins on 459 cells; the 54 spare flops, which carry no dont_touch,
were joined). LVS passed because their rails abut the rows in the layout; the
database and the DEF had the pins on no net, and sign-off's IR analysis cannot
count their current.

Commit 8196688 joins the spares to the supplies before dont_touch is set, and
makes the placement and finishing stages stop on any supply pin that is on no
supply net of its kind. ``make supply-pins-bad``, now part of ``make ci``,
takes two supply pins of a placed database off their nets and requires the
check to name both. On ``dev-11``'s placed database and ``dev-12``'s finished
one the check names the same 918 pins.

A placement run with the change, from the same synthesis, wrote a DEF whose
COMPONENTS and NETS sections equal those of ``dev-11`` byte for byte; only the
supply connections in SPECIALNETS differ. Its clock tree (4 threads) and route
stage (8 threads, run outside ``make``) gave the same again: the COMPONENTS and
NETS sections of the routed DEF equal those of ``dev-11``'s route stage (MD5
9faba308... and 871235c7...), with the same 299 antenna diodes. Joining the
spares to the supplies therefore moves no cell and no wire through routing.
The later stages were not run with the change.

As a probe, not a flow stage, a copy of ``dev-12``'s finished database had its
459 spare cells joined by ``global_connect`` and was written again with its
DEF; the GDS is the same file. ``signoff run --only grid,ir`` on that copy:

::

    PASS  grid         11 of 11 items passed, 265 s

Stages at other thread counts
-----------------------------

Databases written by the same scripts at different OpenROAD thread counts,
compared by MD5:

.. list-table::
   :header-rows: 1

   * - stage
     - threads compared
     - result
   * - floorplan, scan, power grid, placement
     - 4, 6 and 8
     - identical
   * - clock tree (``tree.odb``, ``cts.odb``)
     - 4 and 6
     - identical
   * - global route (``global_route.odb``)
     - 4 and 6
     - identical
   * - route stage (``route.odb``, detailed route and two antenna rounds)
     - 6 and 8
     - identical (e55e4028...)

The 4-thread stages were rebuilt by mistake, when ``make`` was given another
``NUM_CORES`` in a checkout whose stamps hold the thread count; the flow's
finished layout of ``dev-11``, which the ECO read, was not rebuilt. With this
evidence, commit 934733c lets OpenROAD run on ``NUM_CORES`` threads instead of
at most 8. The ECO stages, the finishing and the sign-off ECO were not
compared at other thread counts.

Current density with the decaps (``make check-ir``)
---------------------------------------------------

``make check-ir`` on ``dev-12``'s finished layout failed current density, with
drop well inside its limit::

    VDD drop 8.48 mV, 0.706% of 1.2 V (limit 2.00%)
    VSS drop 6.32 mV, 0.527% of 1.2 V (limit 2.00%)
    VSS Metal1     216.5% of the limit (70% of 1.0 mA/um), 0.242 mA at (2350.0, 2086.2), cell pin
    VSS 96796 links inside cell pins judged at the minimum width, largest 0.2425 mA

(workload, at 1.25 times the core grid's 75.11 mW). On release 1.0 the same
check counted 16,633 such links on VSS, the largest 0.063 mA, and its worst
VSS Metal1 element was a rail at 76.9%.

The failing elements are links that lie on no supply shape. The solver joins
each cell's supply pin to every rail node under it, so such a link runs
between a node of a cell's pin, at the centre of the pin's rects, and the
rail. With a decap in nearly every free site, the row current passes through
these links in series with the rail's own links, not beside them: the current
that crosses any point of the worst row stays at about 0.19 mA. The check judged the links at Metal1's minimum width of
0.16 um. In the kit's cells every rect of a supply pin joins the others only
through the 0.44 um rect along the cell's edge, which is the rail, so the
current flows along the rail. Commit f65d81f judges these links at the rail's
width, read from the grid's followpins (0.44 um on Metal1), and at the layer's
minimum width on any layer without followpins.

Re-judged on the same analysis (``--evaluate-only``), the check passes::

    VSS Metal1      86.2% of the limit (70% of 1.0 mA/um), 0.266 mA at (362.4, 1587.6), strap
    VSS 96796 links inside cell pins judged at the rail's width (Metal1 0.44 um; elsewhere the minimum width), largest 0.2425 mA
    VDD Metal1      65.3% of the limit (70% of 1.0 mA/um), 0.201 mA at (2365.0, 2196.2), strap
    mbist: VSS Metal1 81.8%, VDD Metal1 58.7%

The worst element is now a VSS rail near the west VSS pad at 86.2% of the
allowance (60% of the LEF limit), against 76.9% on release 1.0; the largest
in-pin link reads 78.7%. ``make check-ir-bad`` still fails on its cut drop
limit. This analysis ran on the database whose spare gates had no supply, so
their current, leakage alone since their inputs are tied, was left out.

Landing checks
--------------

``make ci`` in a clean clone of commit 395f178, through ``.ci/run``, passed in
14 minutes 17 seconds (``ci: 5 passed, 0 failed``), with the supply-pin check
on its broken copy. It passed again at commit 7d687d7, with the parallel
sign-off checks and the rail-width rule of ``make check-ir`` in, in 12 minutes
7 seconds.

The project's checks four at a time
-----------------------------------

``make signoff`` ran the project's checks one after the other, which on
``dev-12``'s layout would take about 135 minutes (the antenna and
delay-annotated checks near 40 each), longer than the sign-off command. Commit
f65d81f runs them four at a time, each in its own make with its own log, after
building once the bench that two of them share. ``make signoff-checks`` with
the layout's files given through ``SIGNOFF_LAYOUT``, on the probe copy of
``dev-12`` with the spares joined, ran nine of them (all but the floorplan
check, whose input is a stage of the build) in about 55 minutes beside
another sign-off run; all passed::

    signoff: check-tm2 passed
    signoff: check-xprop passed
    signoff: check-mbist-gates passed
    signoff: check-skew passed
    signoff: decap-report passed
    signoff: check-scan passed
    signoff: check-ir passed
    signoff: check-antenna passed
    signoff: check-sdf passed

Its ``make check-ir`` gave the figures above (VSS Metal1 86.2%, drop 0.706% and
0.527%). A first try that named the layout through ``ECO_BUILD`` as an absolute
path made the views' rule for the layout's database collide with the flow's,
and the checks began to rebuild the clock tree of another build; it was
stopped, and its results are not used.

Recorded figures
----------------

``signoff run --only placement,routing,power,slack,constrained,exceptions
--record`` on ``dev-12``'s layout passed all six checks and renewed
``runs/signoff.csv`` (commit d774cdb): setup +0.820681 ns (fast corner), hold
+0.055503 ns, power 92.8427 mW, cell area 904,384 um2, 3.42265e6 um of wire.
