Simulations on the final netlist
================================

The hand-off views were built from the finished layout of ``eco-2`` with
``make views VIEWS_SOURCE=build/bpm_chip_eco/final
VIEWS_DIR=build/views_dev/views``, and the MBIST, scan and four-state
simulations then ran on its netlist. That netlist is written from the
``eco-2`` database with every cell of no logic function left out: fill,
filler, antenna diodes, pad fillers, corner cells and bond pads. It differs
from the finish stage's netlist (``build/bpm_chip_eco/final/bpm_chip.v``)
only by the 256 antenna diodes that the finish stage keeps.

Every simulation is zero-delay. No SDF is annotated, the cell models are the
kit's Liberty functions written as Verilog, and the SRAM models are the kit's
functional models, which carry no delays. Timing is covered by sign-off's
timing checks on the same layout, not by these runs.

Hand-off views
--------------

The finish stage already wrote most views, but three were wrong. The shift
constraints carried the functional clocks and case settings, because the
stage read the three modes one after another into one session and every
mode added to the one before. Every corner's SPEF carried the nominal
extraction, where sign-off scales capacitance by 1.12 at the slow corner and
0.88 at the fast one. In the timing models, the forwarded clock ``clk_out``
was related to itself, with negative delays, because it is a generated clock
on an output port.

The views target now writes each mode's constraints and each corner's model in
a separate session, scales the SPEF of each corner by its capacitance unit,
and builds each model from the SPEF of its corner. The model session drops the
generated clock, so that ``clk_out`` gets its arcs from ``clk_adc``, and keeps
only the sense of each arc that the inverting clock path makes. The finish
stage runs the same timing model script, so its models change with it. The
scaled SPEF files equal sign-off's extraction of ``eco-2``
(``build/signoff_eco2/parasitics``) byte for byte, apart from the date line,
and the model sessions read the same worst slack as sign-off:

::

    timing model: slow corner, parasitics build/views_dev/views/bpm_chip_slow.spef
    worst slack max 0.33
    worst slack min 0.13
    timing model: fast corner, parasitics build/views_dev/views/bpm_chip_fast.spef
    worst slack max 4.69
    worst slack min 0.05

.. list-table::
   :header-rows: 1

   * - view
     - finish stage of ``eco-2``
     - ``make views``
   * - SPEF capacitance unit, slow and fast
     - 1 pF and 1 pF
     - 1.12 pF and 0.88 pF
   * - ``out_data[0]`` rise after ``clk_adc`` at 1 pF, slow and fast model
     - 6.485 and 2.753 ns
     - 6.565 and 2.718 ns
   * - ``clk_out`` arcs
     - related to ``clk_out``, negative values
     - related to ``clk_adc``, one sense each
   * - worst setup slack in the slow model's session
     - -8.73 ns (``clk_out`` with no insertion delay)
     - +0.33 ns
   * - shift constraints
     - ``sclk``, ``clk_out``, ``scan_en`` = 0 and the BIST enable set
     - shift mode alone
   * - load on ``spi_miso``
     - 10 pF
     - 9.5 pF, from the current board constraints
   * - netlists
     - one, with 256 antenna diodes
     - logic only, and one with every instance and supply pin

``make views-bad`` saw the target stop on an empty source folder and the
manifest stop on an empty LEF:

::

    views: .../build/views_dev/views_bad/empty_source/bpm_chip.gds is missing. Finish the layout in build/views_dev/views_bad/empty_source first, or set VIEWS_SOURCE to a finished build.
    views manifest: FAIL: bpm_chip.lef is empty

MBIST
-----

The bench's MBIST test already ran on the netlist with the ``BIST_EN`` rule
of design review R3, and it started and read every test over SPI. It could
not show that the second March pass ran, because the comparator check of
``MBIST_CTRL`` only corrupts a word of the first pass, and a skipped pass 2
would still end clean. The gate-level bench now counts the BIST reads and
writes of each port at the macro pins in every test, decodes the MBIST
register frames at the SPI pins, and can invert one bit that ``u_acc_y``
reads from one entry through one port. ``tools/check_mbist_gates.py`` runs
the test twice: as it is, and with bit 7 of entry 300 inverted on the port B
reads of ``u_acc_y``, which only the second pass makes.

The clean run passed the rule on every macro (two cycles clear of every
``BIST_EN`` edge, three on ``u_pm``) and showed in each of its five tests all
eight macros starting in the same cycle, with both passes in order:

::

    [clean] 5 tests, each starting all eight macros at once: 73486.3 ns, 373791.8 ns, 674097.3 ns, 974402.8 ns, 1291120.6 ns
    [clean] u_gain_a: pass 1 A reads 2560, pass 1 B writes 2560, pass 2 A writes 2560, pass 2 B reads 2560
    [clean] u_pm: pass 1 A reads 10240, pass 1 A writes 10240
    [clean] SPI test 1: MBIST_CTRL 0x00000001 at 73379.5 ns, MBIST_STATUS 0x00000002, MBIST_FAIL 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
    [clean] SPI test 2: MBIST_CTRL 0x00050101 at 373694.1 ns, MBIST_STATUS 0x00002002, MBIST_FAIL 00000000 00000000 00000000 00000000 00000000 80000005 00000000 00000000

The fault run reported the fail in the second pass at the faulty entry, and
the bench failed on it, as it must:

::

    gate bench: first faulty read at 144276.0 ns
    [fault] SPI test 1: MBIST_CTRL 0x00000001 at 73379.5 ns, MBIST_STATUS 0x00002002, MBIST_FAIL 00000000 00000000 00000000 00000000 00000000 8001012c 00000000 00000000
    BENCH FAIL [323769327] mbist: MBIST_STATUS is 0x00002002 after a clean run
    check-mbist-gates: PASS

Each run took about 14 s, after a Verilator build of 8.4 minutes on four
jobs.

.. list-table::
   :header-rows: 1

   * - MBIST on the netlist
     - before
     - now
   * - ``BIST_EN`` rule, eight macros
     - checked
     - checked
   * - second pass through the right ports
     - not seen
     - 2,560 writes on A and reads on B per macro and test
   * - all eight macros at once
     - not seen
     - same start in all five tests
   * - a memory fault reported over SPI
     - only the designed-in pass 1 corruption
     - port B read fault, reported as pass 2, entry 300

The check's bad case holds ``B_BIST_MEN`` of ``u_acc_y`` low
(``tests/cases/mbist_ports_bad.sv``), and the check failed on it, among other
lines with these:

::

    check-mbist-gates: FAIL: clean: test 1 starts the macros at different times: [73486.26, 79301.556] ns
    check-mbist-gates: FAIL: clean: u_acc_y test 1: pass 1 wrote 0 words through port B, March C- does 2560
    check-mbist-gates: FAIL: clean: u_acc_y test 1: pass 2 read 0 words through port B, March C- does 2560
    check-mbist-gates: FAIL: fault: MBIST_FAIL of u_acc_y reads 0x80000000, expected 0x8001012c

Scan and four-state
-------------------

``tools/check_scan.py`` shifted through the four chains of the chain list
(``build/bpm_chip/place/scan_chains.txt``) from four start states and
captured once, and ``tools/check_xprop.py`` ran the four-state reset test in
Icarus on RTL and netlist:

::

    check-scan: [random 2] chain 0 flush: 0 of 1406 bits wrong; flops by name: 0 of 1405 wrong
    check-scan: [random 2] chain 3 flush: 0 of 1407 bits wrong; flops by name: 0 of 1404 wrong
    check-scan: 128 read-data registers at the SRAM pins capture unknown memory contents and are masked
    check-scan: PASS
    check-xprop: [netlist] xprop: 0 samples of the outputs unknown
    check-xprop: PASS

Not run
-------

No simulation was annotated with delays. The chain list was written by a
placement run after ``eco-2`` was built. The scan check matched every flop of
it by name and position in the ``eco-2`` netlist, so it holds for that layout.
``make check-scan`` was not used, because its prerequisites include the placed
database, whose rules would have rebuilt the flow, and the scan and four-state
tools ran directly with the arguments that make gives them. The MBIST check ran
as ``make check-mbist-gates FINAL_NETLIST=build/views_dev/views/bpm_chip.v
CHECKS_DIR=build/views_dev/checks``.
