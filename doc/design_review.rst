Chervil-BPM design review
=========================

The specification was reviewed before design work started, and a second
review followed. Each finding records the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. A
serious finding stops a stated target or function, and a minor one costs
margin or time. Findings that need a layout are covered by the first full
layout pass, and the table names the run that gives the figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ``sclk`` domain released reset through a synchronizer, which needs two
       ``sclk`` edges. ``sclk`` runs only in a frame, so the first two bits of
       the first frame after ``rst_n`` rises were lost and the access decoded
       as another command.
     - serious
     - No release synchronizer in the ``sclk`` domain. The frame logic is
       cleared while ``rst_n`` is low or ``spi_cs_n`` is high and leaves reset
       at the falling edge of ``spi_cs_n``, timed as recovery against
       ``sclk``. Handshake toggles are cleared by ``rst_n`` alone.
     - bench ``+test=reset`` (write and read in the first frame after
       ``rst_n`` rises, ``rst_n`` in mid-frame), and the recovery check on
       ``spi_cs_n`` in sign-off timing
   * - R2
     - IR drop and current density were judged on the functional workload, while
       MBIST on all eight macros draws more. A grid at 1.6% on the functional
       power reads about 2.9% at 1.25 times the MBIST power.
     - serious
     - The sign-off power workload and mode are those of the larger run. The
       grid is sized for 95 mW until gate-level power is measured. The
       project's IR and current-density script reports both runs at 1.25 times
       their power.
     - power of ``+test=workload`` and ``+test=mbist`` on the final netlist,
       and the project's IR and current-density script (first full layout
       pass)
   * - R3
     - Around every ``*_BIST_EN`` edge the gain lanes kept reading, against the
       macro datasheets' rule, and a disturbed first March write could show as
       a false fail. The kit model does not check the rule.
     - serious
     - The sequencer holds both enables low on both ports of all eight macros
       for two cycles on each side of each ``*_BIST_EN`` edge that MBIST makes.
       A reset during MBIST clears ``*_BIST_EN`` outside that rule
       (specification, section MBIST).
     - assertion in ``bpm_sram_2p`` and ``bpm_sram_1p`` (off while reset is
       high), exercised by bench ``+test=mbist``, and on the final netlist in
       the first full layout pass
   * - R4
     - With every mask bit set, port B carries an update every cycle, so an SPI
       access to entries 324 to 511 that waited for a free cycle never ended.
     - serious
     - The access takes the next port B cycle, the update due then is dropped
       for the turn and reported in ``TBL_STATUS``. The interface guide gives
       the worst-case latency.
     - bench ``+test=spi`` (mask all ones, reads and writes to 324 to 511,
       latency bound asserted, table checked against the model)
   * - R5
     - The east macro column ended past the core edge, and ``u_pm``'s pin edge
       left 40 um where the halos needed 60.
     - minor
     - East column at x 1314, top row at y 1938, ``u_pm`` at x 460.
     - floorplan check in CI and ``signoff run --early`` on the placed design
   * - R6
     - The 1.0 ns minimum input delay is shorter than the pad and tree
       insertion at the slow corner, so ADC inputs miss hold there.
     - minor
     - Hold repair at both corners, using the inputs' setup margin.
     - sign-off hold on ``adc_*`` at the slow and fast corners (first full
       layout pass)
   * - R7
     - SRAM data and mask inputs need 1.03 ns of hold at the slow corner, not
       the address pins' 0.85 ns.
     - minor
     - Budget 1.03 ns at slow and 0.40 ns at fast, with hold delay cells placed
       outside the pin-edge halos.
     - sign-off hold on the macro data pins at the slow and fast corners (first
       full layout pass)
   * - R8
     - The clock network alone takes 13 to 15 mW, against 15 mW planned for all
       logic, so the peak is nearer 65 mW functional and 95 mW in MBIST.
     - minor
     - Grid sized for 95 mW until gate-level power is measured.
     - the power runs of R2
   * - R9
     - A marker early by fewer than 8 buckets re-reads a bucket whose update
       write is still pending, and at 8 a read and a write of one address meet
       in one cycle, which the two-port macro does not resolve.
     - minor
     - After a marker out of place, gain updates and accumulator writes are
       held for 8 cycles, the turn is flagged and the accumulation in progress
       is marked invalid.
     - bench ``+test=marker`` (marker early by 1 to 9 buckets and late, tables
       checked against the model)
   * - R10
     - A reset asserted during a table write could corrupt the word.
     - minor
     - Registers that drive SRAM ports take the synchronized reset
       synchronously, and the tables keep their contents through reset.
     - bench ``+test=reset`` (reset during pilot updates and SPI writes, every
       table read back)
   * - R11
     - The unit estimates did not add up to the planned size, and the gain
       word alone cannot bring the count to 31,000.
     - minor
     - The first synthesis decides ``GAIN_WIDTH`` and the planned size is
       corrected if the count stays off.
     - cell count of the first synthesis in the run records and the
       specification
   * - R12
     - The limits loaded the SPI pins with 10 pF of board. Every three-state
       and bidirectional pad of the kit has delay tables that end at 10 pF at
       the pad, and the 16 mA three-state pad adds 0.249 pF of its own, so
       ``spi_miso`` read 10.25 pF and failed sign-off's capacitance check in
       every run. No pad of the kit cures it, and a push-pull MISO would break
       the line that four chips share.
     - serious
     - The board load on the SPI pins is 9.5 pF in every mode, in the limits
       and in the board constraints; the integration notes give it as the
       board's budget for the MISO line.
     - sign-off ``electrical`` capacitance items in every mode and corner, and
       the board table of the integration notes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The pilot mean and the gain step were truncated by a right shift. With a
       shift of 4, a mean 15 below a steady pilot never moved, and the LMS loop
       then left lasting gain differences between electrodes.
     - serious
     - A per-lane LFSR adds a dither as wide as the shifted-out bits before
       each shift, which makes the average step exact. Polynomial, seeds and
       bit fields are in the specification, and the model follows them.
     - bench ``+test=lms`` (mean from 1000 toward a pilot of 1015 with a shift
       of 4)
   * - S2
     - The reset synchronizer aligned only the release of ``rst_n``, so an
       assertion close to a clock edge could reach some SRAM-port registers and
       not others, and write a wrong word.
     - serious
     - Both edges of ``rst_n`` pass a two-flop synchronizer without an
       asynchronous clear, and every ``clk_adc`` register takes the result
       synchronously.
     - bench ``+test=reset`` (``rst_n`` swept across the cycles of pilot
       updates and SPI writes, tables read back); sign-off crossings
   * - S3
     - Scan capture was timed in no mode, because ``func`` treats the
       SPI-to-core paths as asynchronous and ``shift`` fixed ``scan_en`` high.
     - serious
     - The ``shift`` mode fixes only ``test_mode`` and leaves ``scan_en`` free,
       so shift and capture are both timed at 20 MHz, with hold repaired there.
     - sign-off timing in the ``shift`` mode (first full layout pass)
   * - S4
     - On the two-port macros the March test wrote through one port and read
       through the other without saying which, so a die could pass MBIST with a
       failing functional read or write port.
     - serious
     - The two-port macros run March C- twice: writes through port B and reads
       through port A, then the other way round. A fail in either pass is
       reported with the pass.
     - bench ``+test=mbist`` (both passes, injected fails on four macros)
   * - S5
     - The post-mortem fill average took all 324 buckets, so empty and pilot
       buckets pulled it toward zero, and a zero sum had no defined position.
     - serious
     - Only buckets with a clear mask bit and a sum above ``PM_THRESHOLD``
       count, divided by their number. X and Y are 0 for a zero sum, and the
       average reads 0x8000 when no bucket counts.
     - bench ``+test=postmortem``

Found in implementation
-----------------------

These changes to the architecture came up during implementation and were
reviewed against the same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The specification held gain writes for 8 cycles after a marker out of
       place, but a gain word is read at one edge and written 9 edges later
       (address register, read-data register, the 7-cycle update, the
       write). A restart at a count of 9 re-read buckets 0 and 1 in the
       cycles of their old writes, and an SPI write taking a held slot landed
       after the new read and was overwritten by the next update.
     - serious
     - The updates of the 9 buckets read before the restart are dropped, bucket
       0's update goes ahead, and an SPI write waiting on a dropped slot moves
       to the next turn (worst case 661 cycles).
     - bench ``+test=marker`` (markers early by 1 to 9, a write moved across
       the restart, writes to entry 400 swept across it)

Closure findings
----------------

The second full pass and the sign-off ECO that followed raised these
findings. Each names the run or check that answers it, and the run records
give the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The flow's parasitics did not agree with sign-off's. Sign-off read the
       long nets of ``full-2`` up to 2 ns slower (setup -2.08 ns against
       +0.137 ns), so every repair before the sign-off ECO aimed at the wrong
       figures.
     - serious
     - Sign-off's SPEF is the nominal extraction with a capacitance unit of
       1.12 pF at slow and 0.88 pF at fast. Every stage now scales
       capacitance in the same way, in estimates and extraction, and uses the
       20 ohm vias of the LEF.
     - ``tools/parasitics_agreement.tcl`` on ``eco-2``, with flow and
       sign-off equal at the 20 worst setup and hold endpoints (run record
       *Flow parasitics against sign-off*)
   * - C2
     - The placer split the position and pilot cones around the SRAMs, and
       weak drivers carried nets across them (61 slew and 35 capacitance
       misses at slow in ``eco-2``).
     - serious
     - Soft blockages over the gaps that face no macro pins during global
       placement, and 20% slew and capacitance margin in the repairs before
       routing.
     - run ``full-3`` (nets across an SRAM cut from 644 to 324 at placement)
       and sign-off's electrical check (run record *Third full pass*)
   * - C3
     - SRAM input pins missed their slew limits at typical and fast, because
       one merged register drives pins on several macros.
     - serious
     - A buffer at the pin edge of every SRAM input whose driver stands over
       100 um away; route and ECO repair with the typical corner loaded.
     - run ``full-3``, sign-off's electrical check at every corner
   * - C4
     - Register skew was larger than the placement estimate showed (1.405 ns
       at slow on ``eco-2``), through buf_2 wire buffers ahead of 290 um
       spans over the south SRAMs.
     - minor
     - The ECO sizes every weak clock wire buffer up to ``sg13g2_buf_8``, and
       the pocket south of ``u_acc_s`` no longer holds registers.
     - ``make check-skew`` on the final layout (run record *Register clock
       skew*)
   * - C5
     - The project's IR check read 67.7 mW and sign-off 93.2 mW for one
       workload.
     - minor
     - The project's check now reads the typical SPEF, the pads' views and
       propagated clocks, and solves with the LEF's resistances. It matches
       sign-off within 0.3 mW.
     - ``make check-ir`` (run records *Power reconciliation* and *Power
       integrity at 1.25 times peak*)
   * - C6
     - ``eco-2`` had been judged on timing alone.
     - serious
     - The complete sign-off ran on it, with DRC and LVS clean and only slew
       and capacitance open.
     - run record *Complete sign-off of eco-2*
   * - C7
     - Stages rebuilt by date, so a fresh checkout over a kept build redid
       every stage from synthesis.
     - minor
     - Each stage is stamped with the hashes of its inputs and reruns only
       when they change or its last run did not finish.
     - ``make stamp-bad``
   * - C8
     - One sign-off ECO could leave a pin over its limit that only the next
       extraction showed (``u_gain_a`` ``B_MEN`` after ``eco-4``), so closure
       took three ECO runs. The first ECO that checked itself extracted in its
       own session and saved a database without the router's patches, which
       failed sign-off's routing check with 8,670 Metal2 minimum-area errors
       (``eco-6``).
     - serious
     - The ECO stage checks each routing pass in a second OpenROAD session
       on a written copy of the database, and repairs again until the check
       is clean, for up to four passes.
     - run ``release-1``, sign-off's routing and electrical checks (run
       record *Release 1.0*)

Release 1.1 findings
--------------------

Release 1.0 was read again as a block that a chip team would take over. These
findings, and the plan's R13 to R16, shaped release 1.1, which also carries
the post-mortem corrections P1 and P2 below.
The run ``dev-11`` is a development pass of the release 1.1 flow; the release
run itself is listed in the run table when it has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1, R13
     - The rows held plain fillers only, on the claim that decaps break M1.b
       beside some cells, which no run had shown. About 1.4 mm2 of free sites
       held no decoupling. Decaps placed unlocked would also have been deleted
       by ``remove_fillers`` in each antenna round and ECO pass, and decaps put
       back after routing can break Metal1 spacing to the wires.
     - serious
     - The route stage fills the free sites with locked ``sg13g2_decap_8``
       before detailed routing, with plain filler kept beside the smaller clock
       buffers, in the SRAM pin-edge bands and at one end of every gap, and
       records the count. The later stages stop when it changes.
     - decap count of the route stage against the ECO, sign-off ECO and finish
       stages (``check_decaps``); sign-off DRC of the layout with decaps; ``make
       decap-report`` (run record *Decaps and spare cells*)
   * - N2, R14
     - A metal-only change had no spare cells in the base layers. Spare flops
       created before stitching would be taken into a chain, a dont_touch flop
       stops the tree builder, and a spare flop joined to the clock later would
       arrive unbalanced against the 53 ps hold margin.
     - serious
     - Spare clusters are created after stitching, beside the register nearest
       each tile's middle, with non-scan flops on ``clk_adc_core`` before the
       tree is built and dont_touch on the spare gates only. Spare flops in
       empty tiles arrived 1.2 ns late in a first try, so tiles with fewer than
       eight registers get no cluster.
     - ``make spare-table`` and the view of spares; ``make check-skew`` (spare
       flops as their own branch); the scan check, MBIST, LVS and equivalence
       with the spares in (run record *Decaps and spare cells*)
   * - N3, R15
     - The README said that the SRAM abstracts carry no antenna values. Every
       input pin of both macros carries ``ANTENNAGATEAREA`` (0.20085 um2 on
       nearly all) and its metal area, so the router's and sign-off's antenna
       checks see those nets. The stricter run of the kit's deck had never run
       on a bad input.
     - minor
     - The README is corrected. ``make check-antenna`` runs the kit's deck on
       the finished GDS with no credit for diodes of 0.16 um2 or less.
     - ``make check-antenna`` and ``make check-antenna-bad`` (run record
       *Antenna check on the finished GDS*)
   * - N4, R16
     - The final netlist had been simulated at zero delay only, so the reset,
       trigger and SPI crossings, the forwarded clock and the SRAM timing had
       never run with the layout's delays. A simulation with timing checks in
       Icarus would pass with a hold miss, since Icarus does not evaluate them.
     - serious
     - A delay-annotated functional simulation at slow and fast, which fails on
       any SDF annotation error and any mismatch. Setup, hold, recovery and
       removal stay with sign-off's slack check.
     - ``make check-sdf`` and ``make check-sdf-bad`` (run record
       *Delay-annotated simulation*)
   * - N5
     - Release 1.0 was made by three invocations of ``make signoff`` resumed by
       content stamps, not by one run from an empty ``build/``.
     - minor
     - Release 1.1 is one uninterrupted ``make signoff`` from an empty
       ``build/`` at the release commit.
     - the release run of 1.1. Its first try, ``release-1.1a`` at 9a95f4d,
       ran uninterrupted from an empty ``build/``; both sign-off runs passed,
       and ``make signoff`` failed on N9. The second, ``release-1.1b``, was
       stopped at its sign-off ECO on N10 and resumed, so it cannot declare
       the release either, although both sign-off runs on its layout and every
       project check pass at cab6247. It is to be made again (run record
       *Release 1.1*)
   * - N6
     - A clean rebuild gave other sums for the GDS, the three SPEF and the three
       Liberty views, and the manifest recorded a machine path.
     - minor
     - The GDS is written without dates, the SPEF views carry a fixed date, the
       timing models sort their timing groups, and the manifest records folder
       names and fails on an absolute path.
     - ``make views`` twice on one layout, and ``make views-bad`` (run record
       *Reproducible hand-off views*)
   * - N7, R15
     - The antenna check failed on ``dev-11``: one net at a ratio of 200.7
       against 200 in the kit's deck, which OpenROAD's ``check_antennas`` read
       at 199.99 and passed. ``repair_antennas -ratio_margin`` did not take it
       on detailed routes, and the antenna checker reads the rules only once
       in a session, so area factors changed after a first check do nothing.
     - serious
     - The sign-off ECO raises every layer's antenna area factor by 1/0.9
       before its first check, so its rounds give diodes to nets within 10% of
       a limit; the check session counts violations under the kit's rules and
       the ECO stops on any.
     - ``make check-antenna`` on ``dev-12`` (passes); ``make
       antenna-margin-bad`` (run record *Release 1.1 development runs*)
   * - N8, R14
     - The spare gates and tie cells had their VDD and VSS pins on no net
       (918 pins), because dont_touch was set before ``global_connect``, which
       passes over such instances. LVS passed on the abutting rails; sign-off's
       grid check failed and its IR analysis could not count their current.
     - serious
     - The spares are joined to the supplies before dont_touch is set, and the
       placement and finishing stages stop on any supply pin on no supply net.
     - sign-off's grid and ir checks; ``make supply-pins-bad`` in ``make ci``
       (run record *Release 1.1 development runs*)

   * - N9
     - ``make check-antenna`` could not run inside ``make signoff``: it gave
       KLayout the report path relative to the working folder, and KLayout
       takes a relative report path from the layout's folder, so the deck
       stopped when it could not save its report. The development runs had
       named the work folder in full. ``make check-antenna-bad``, had it run
       with the default folder, would have shown it: it then failed, finding
       none of its expected lines, because the check stopped on the missing
       report before it counted any marker.
     - serious
     - The check gives KLayout every path in full (commit 143f9c7).
     - ``make check-antenna-bad`` with the default work folder; the fixed
       check on the layout of ``release-1.1a`` (run record *Release 1.1*)

   * - N10
     - On the first layout of the corrected RTL the sign-off ECO found two
       drivers over a limit on sign-off's parasitics that had no larger size:
       the ``test_mode`` input pad (1.42 ns of slew at its ``p2c`` pin against
       1.20), whose net runs unbuffered across the core, and a scan flop
       already at the largest ``sg13g2_sdfrbpq``. The ECO only reported such
       drivers and left them to sign-off's electrical check.
     - serious
     - The sign-off ECO puts an ``sg13g2_buf_8`` on each output net of such a
       driver, at its output pin, and routes the new nets with its other
       changes (commit f0097bc).
     - run ``release-1.1b``: the ECO buffered both drivers and ended with no
       pin over a limit, and sign-off's electrical check passed 28 of 28 (run
       record *Release 1.1*)
   * - N11
     - ``make check-ir`` failed on ``release-1.1b`` with 110.3% of the current
       allowance on the east end of a VSS Metal1 rail. The solver joins each
       cell's supply pin to every rail node under it at 1 mohm, so with a cell
       in nearly every site a rail has almost no resistance in its model, and
       rails near a supply pad carry current from the core ring as straps
       would. The kit's cells have no metal beside the rail that could carry
       it.
     - serious
     - The check solves each rail network again with every standard cell's
       supply pin spreading its current over the rail nodes under it, so a
       rail keeps the resistance of its metal, and judges the rail layer and
       the drop on that solution. It fails unless its solution of the network
       as written matches the solver's rail currents within 3%.
     - ``make check-ir-bad``: a cut current allowance fails on the re-solved
       rails, and solver currents raised by 10% fail the match; on
       ``release-1.1b`` the check passes at 55.5% (run record *Release 1.1*)

Post-mortem findings
--------------------

Two faults in the post-mortem path were found after release 1.0 by driving
cases that a BPM system meets: a marker glitch, and a reset while the
interlock's trigger line is high. Both change the RTL, so the layout is made
again from the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A marker out of place 1 to 17 buckets after a regular bucket 0 came
       while the divider was still busy with the turn before, so it did not
       end the cut turn. Its buckets ran into the next turn, whose word
       averaged both (0x00e001ba0a4db652 where the turn's own buckets give
       0x00c901ad0a4db652), and ``last`` counted one word fewer than for a
       cut of 18 buckets or more, which got a word of its own.
     - serious
     - The sums start again at every bucket 0, and a turn cut short by a
       marker out of place is not divided and gives no word, whatever its
       length. The other units that work by turns were read for the same
       fault: the accumulation adds each bucket into its own table entry and
       marks a cut accumulation invalid, and the pilot units work bucket by
       bucket, so neither merges turns.
     - bench run ``test=postmortem``, a turn cut after each of 1 to 18
       buckets between full turns, words and count against the reference
       model; it failed at every length on the RTL before the fix (run record
       *Post-mortem corrections*)
   * - P2
     - A trigger that rose before ``rst_n`` fell, or while it was low, and
       stayed high was taken as a rising edge when the reset ended, because
       the synchronizer and the edge detector were cleared by the reset. With
       ``PM_POST`` at its reset value the buffer froze at once, and stayed
       frozen, with later trigger edges ignored, until ``PM_ARM`` was written.
     - serious
     - The trigger synchronizer is kept out of reset and the edge detector
       loads the synchronized trigger during reset, so a level that is high
       when the reset ends is no edge. The SPI request and answer toggles are
       the design's other edge detectors. Both sides of each are cleared by
       every reset and hold 0 when it ends, so they see no edge then.
     - bench run ``test=postmortem``, the trigger held high through a reset,
       risen before and during it, then an edge after the release; it failed
       on the RTL before the fix; the four-state check (run record
       *Post-mortem corrections*)

Layout results
--------------

The findings that need a layout were first judged on the second full pass
(run ``full-2``) and its sign-off ECO (``eco-2``), then on the third full pass
and its sign-off ECO (``eco-3``), and last on the release layout
(``release-1``), each with the complete sign-off run and the project's checks
on the finished layout. The figures below are those of ``release-1`` unless
named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - result
   * - R2, R8
     - The workload draws 92.06 mW at the typical corner, of which 74.62 mW is on
       the core grid and 17.44 mW in the pads. MBIST on all eight macros puts
       72.90 mW on the grid, so sign-off power and IR use the workload. At 1.25
       times the grid load the project's check reads 0.568% of static drop on
       VDD and 0.554% on VSS, and 76.9% of the allowed current density at worst
       (a VSS Metal1 rail at the east ring). Sign-off's power and ir checks
       pass. The power figures of the two agree because the project's check
       reads the parasitics and the pads' views (run record *Power
       reconciliation*).
   * - R3
     - The MBIST run passes on the final netlist with the ``BIST_EN`` rule,
       with 10 changes a macro and no enable within two cycles of one.
   * - R6
     - Hold on ``adc_*`` missed at the slow corner by up to 0.015 ns in
       ``full-2`` (``adc_b[11]``, ``adc_a[2]``) and passed at the fast corner.
       In ``eco-2``, ``eco-3`` and ``release-1`` hold passes in every mode and
       corner, by 0.049, 0.052 and 0.053 ns at least.
   * - R7
     - Hold on the macro data and mask pins passes at the slow and fast corners.
   * - S3
     - Shift mode is timed with ``scan_en`` free. Setup passes in every run
       since ``full-2``.
       Hold missed by 0.084 ns at the slow corner in ``full-2`` on one MBIST
       path that func mode shares, and passes in ``eco-2``, ``eco-3`` and
       ``release-1``.
