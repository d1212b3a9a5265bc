Chervil-BPM integration notes
=============================

Four chips share one BPM station board. Each takes the samples and the
forwarded clock of the four electrode ADCs, streams its tables on a separate
8-bit port and sits on a shared SPI bus with its own ``spi_cs_n``. The pins,
registers and port timing budgets are given in the interface guide
(*Chervil-BPM interface*).

Board
-----

The timing views assume the drives and loads below. A board that drives more
weakly or loads more heavily must be timed again with the figures of that
board.

.. list-table::
   :header-rows: 1

   * - pins
     - driven by
     - load or drive that the timing assumes
   * - ``clk_adc``, ``adc_marker``, ``adc_a`` .. ``adc_d``
     - the ADCs
     - edges as sharp as the kit's four-times buffer (``sg13g2_buf_4``) gives
   * - ``sclk``, ``spi_cs_n``, ``spi_mosi``
     - the SPI master
     - as above
   * - ``rst_n``, ``trigger``, ``test_mode``, ``scan_en``
     - the board or the tester
     - as above
   * - ``clk_out``, ``out_data[7:0]``, ``out_valid``
     - the chip, 16 mA pads
     - 10 pF on each pin
   * - ``spi_miso``
     - the chip, 16 mA three-state pad
     - 9.5 pF on the line, see below

Capture ``out_data`` and ``out_valid`` on the rising edge of ``clk_out``,
which the chip places in the middle of the data window. Keep ``sclk`` low
between frames. ``spi_miso`` is driven only while the chip's ``spi_cs_n`` is
low. The MISO line may load the pin with at most 9.5 pF, counting the trace,
the receiver and the three-stated pads of the other chips. The three-state
pads of the kit are characterized to 10 pF at the pad, and the pad itself adds
0.25 pF.

Tie ``test_mode`` and ``scan_en`` low in use. Connect all five core VDD and
five core VSS pads (1.2 V) and the four IOVDD and IOVSS pairs (3.3 V). The
core grid is fed only from the core supply pads.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_adc``
     - 88.05 MHz (11.357 ns) in use and in MBIST, 20 MHz at most in scan shift
   * - ``sclk``
     - 20 MHz at most, asynchronous to ``clk_adc``, running only inside a frame
   * - ``spi_cs_n``
     - high for at least 100 ns between frames, and high while ``rst_n`` rises
   * - ``rst_n`` low
     - at least 8 ``clk_adc`` cycles (91 ns) with ``clk_adc`` running
   * - after ``rst_n`` rises
     - The first SPI frame may start 100 ns later. The first sample taken is
       that of the third or fourth rising edge of ``clk_adc`` after ``rst_n``
       rises.
   * - ``trigger``
     - asynchronous, acts on its rising edge after a two-flop synchronizer in
       the ``clk_adc`` domain. High for at least 23 ns and low for at least
       23 ns (two ``clk_adc`` periods), because the pin is sampled only on
       rising ``clk_adc`` edges and a pulse between two edges is missed.

At power-up, hold ``rst_n`` low until the supplies are stable and
``clk_adc`` has run for at least 8 cycles, because the reset acts only through
its synchronizer in the ``clk_adc`` domain. The tables are not cleared by
reset, so their contents are unknown after power-up until you write them.

Start-up
--------

After reset, write the gain tables (``TBL_CMD`` with auto-increment), the pilot
mask, ``PILOT_REF``, ``LMS_STEP`` and ``LMS``, then the coefficients ``KX`` and
``KY``, and set ``CTRL``. The chip locks to the first marker. If you run MBIST,
do it before writing the tables, because the test overwrites them.

Hand-off views
--------------

``make views`` writes the views under ``build/views/`` from a finished layout,
by default the sign-off ECO's (``build/bpm_chip_eco/final``). You can take them
from another finished build with ``make views VIEWS_SOURCE=DIR``. The target
reads the finished files of that folder and the constraints of the checkout.
It stops with a message if a file is missing, and it does not start a flow
stage. ``MANIFEST.txt`` in the same folder gives the SHA-256 sum of every view
with the files and the command that made it. The views below were made from
the release layout (run ``release-1``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
     - made by
   * - layout
     - ``bpm_chip.gds``
     - tape-out and package design, with seal ring and fill
     - the finish stage of ``release-1``, copied
   * - abstract
     - ``bpm_chip.lef``
     - placement of the die in a package or multi-chip design, with every
       layer that the chip uses blocked over the whole die
     - the finish stage of ``release-1``, copied
   * - netlist
     - ``bpm_chip.v``
     - simulation and equivalence, without fill, filler, antenna diodes, pad
       fillers, corner cells and bond pads
     - ``make views`` on the ``release-1`` database
   * - physical netlist
     - ``bpm_chip_physical.v``
     - LVS and power views, with every instance and its supply pins
     - ``make views`` on the ``release-1`` database
   * - timing models
     - ``bpm_chip_slow.lib``, ``bpm_chip_typ.lib``, ``bpm_chip_fast.lib``
     - board-level timing of the chip as one cell
     - ``make views`` on the ``release-1`` database, one corner a session
   * - parasitics
     - ``bpm_chip_slow.spef``, ``bpm_chip_typ.spef``, ``bpm_chip_fast.spef``
     - chip-level timing with your own timer
     - ``make views`` from the ``release-1`` extraction
   * - constraints
     - ``bpm_chip_func.sdc``, ``bpm_chip_mbist.sdc``, ``bpm_chip_shift.sdc``
     - timing of each mode with the parasitics
     - ``make views`` on the ``release-1`` database, one mode a session

The parasitics of each corner are the flow's extraction with the capacitance
scale that sign-off applies. The SPEF carries ``*C_UNIT 1.12 PF`` at the slow
corner, ``1 PF`` at typical and ``0.88 PF`` at fast, and the resistances are
the same in all three. Read each file with the Liberty of the same corner.

The timing models are written from the functional constraints without the
board's driving cell, so that each arc starts at the pin and you can add the
drive of your board. Each corner is written in a separate OpenROAD session,
because a session with several corners gives every model the clock-to-output
delays of the slow corner. ``clk_out`` is modelled by its arcs from ``clk_adc``:
a rising ``clk_adc`` edge gives a falling ``clk_out`` and a falling edge a
rising one.

The constraint files hold the board figures above, the board's driving cell
included, and the MISO load of 9.5 pF. The release layout passed the complete
sign-off in every mode and corner with these constraints (run record
*Release 1.0*). Figures that rest on the SRAM macros' views are estimates
where the kit's datasheets say so.

Spare cells and decoupling
--------------------------

The layout carries 513 spare cells in 27 clusters for a metal-only change
(*Chervil-BPM specification*, section Spare cells). Each cluster has four
NAND2, two NOR2, two inverters, one AND-OR or OR-AND, one 2:1 mux, one XOR2,
one buffer of drive 4 and two non-scan flops with reset, with their tie cells.
Every data input is tied low and every reset high, and every output is open.
To use a spare, cut its input from the tie net in the metal layers and connect
it and its output to the logic that the change needs. The spare flops are
clocked by the register tree of ``clk_adc`` and arrive within its spread, so
you can take them into a data path without a new clock branch. Time and check
the changed layout again, since a spare gate far from the logic it joins adds
wire delay.

``make views`` writes the table of spares as ``bpm_chip_spares.csv``, with the
cell, the instance name, the lower left corner and orientation, and the
cluster of each. The tables below are generated by ``tools/spare_table.tcl``
(``make spare-table``) from the finished layout of run ``dev-11``. The table
that ``make views`` wrote from the layout of run ``release-1.1a`` is the same,
line for line.

.. include:: spare_cells.rst

The free row sites hold 78,414 locked ``sg13g2_decap_8`` cells, about 1.0 mm2
and 3.8 nF of gate capacitance at most (runs ``dev-11`` and ``release-1.1a``,
``make decap-report``). They fill 72% of the free sites: 45% within 10 um of
a clock tree cell, 72% within 100 um of an SRAM, 56% in the middle logic and
90% elsewhere. They add about 62 uW of leakage at the typical corner. The
netlists leave them out, like the fillers, and they count neither in the
utilization nor in the cell count.

Wafer sort and test
-------------------

The keep-out square at the core's southeast corner holds the process monitor
that wafer sort probes. Nothing of the design is placed or routed there.

Scan test
~~~~~~~~~

The chip has four scan chains, stitched by the flow in placement order. Each
chain enters on bit 0 of an ADC input and leaves on an ``out_data`` pin through
the test multiplexer, with no flop between the last chain flop and the pad.
A lockup latch is placed wherever a chain passes from one clock branch to
another, and the latches add no shift cycle. The lengths below are those of
the release layout (run ``release-1``).

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops (shift cycles)
     - lockup latches
   * - 0
     - ``adc_a[0]``
     - ``out_data[0]``
     - 1,405
     - 1
   * - 1
     - ``adc_b[0]``
     - ``out_data[1]``
     - 1,405
     - 0
   * - 2
     - ``adc_c[0]``
     - ``out_data[2]``
     - 1,404
     - 0
   * - 3
     - ``adc_d[0]``
     - ``out_data[3]``
     - 1,404
     - 16

To test:

1. Set ``test_mode`` high and hold ``rst_n`` high, ``spi_cs_n`` low and
   ``sclk`` low for the whole test. The SPI frame flops are cleared while
   ``spi_cs_n`` is high or ``rst_n`` is low, so these levels keep them in the
   chains. In test mode the ``sclk`` flops take ``clk_adc``, and the reset
   synchronizer is bypassed.
2. Clock ``clk_adc`` at 20 MHz at most, with the tester timing that the
   specification assumes (section Timing budgets).
3. Shift with ``scan_en`` high. Bit k of a chain reaches its scan output after
   as many shifts as the chain has flops.
4. Capture with ``scan_en`` low for one cycle, then unload with ``scan_en``
   high.
5. Mask the read-data registers at the SRAM pins (``a_rdata``, ``b_rdata`` and
   ``rdata`` of the wrappers in ``u_core``), which capture the memory contents.
   The shifted enables write the macros at random, so those contents are
   unknown.

The placement stage writes the chain list with every flop in shift order,
named as in the netlist (``build/bpm_chip/place/scan_chains.txt``). Take the
list from the build that made the views, because a new placement changes it.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all eight macros at once at 88.05 MHz, twice on the
two-port macros (pass 1 writes through port B and reads through port A, pass
2 the reverse) and once on the single-port macro. You start it and read it
over SPI. The register fields are in the interface guide (section Registers,
and section MBIST for the run time).

.. list-table::
   :header-rows: 1

   * - step
     - SPI frame
     - what you see
   * - 1
     - write ``MBIST_CTRL`` (0x30) = 0x00000001
     - the test starts, and ``MBIST_STATUS`` bit 0 and ``STATUS`` bit 7 are
       set while it runs
   * - 2
     - read ``MBIST_STATUS`` (0x31) until bit 1 (``done``) is set
     - bits [15:8] are 0 on a good die, one bit a failing macro
   * - 3
     - read ``MBIST_FAIL`` (0x38 to 0x3F), one a macro
     - 0 on a good macro; on a failing one bit 31 is set, bit 16 gives the
       pass (0 the first) and bits [10:0] the first failing entry
   * - 4
     - write ``MBIST_CTRL`` = 0x00000101 + (macro << 16) and repeat steps 2
       and 3
     - the chosen macro fails at entry 5 in the first pass
       (``MBIST_FAIL`` = 0x80000005) and no other does
   * - 5
     - write ``MBIST_CTRL`` = 0x00000001 before the next plain test
     - ``inject`` and its macro stay set until you clear them

Macros are numbered as in the interface guide (``u_gain_a`` is 0, ``u_pm``
is 7). Step 4 checks the comparators and the report path of one macro. While
the test runs, table access is refused and a second start is ignored, but
every register can be read and written. The test stops accumulation, the
stream, capture and the gain updates. Write the gain tables again afterwards,
because the test overwrites every table. A reset during the test ends it.
