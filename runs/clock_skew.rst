Register clock skew
===================

The core clock enters at the ``clk_adc`` pad on the west edge and runs through
five sg13g2_buf_16 trunk buffers to the middle of the core, where the register
tree starts. The tree builder makes that tree an H-tree of seven levels with
15 to 16 buffers from its root to a register. Three kinds of branch hang on
it at points chosen by the tree stage: the 16 clock gates of the pilot mask
(``u_mask``, 512 registers), the SPI clock mux (``u_spi_clock_mux``, 136
registers, which selects ``sclk`` in ``func`` and ``mbist`` and ``clk_adc`` in
``shift``) and one clock buffer for each SRAM. The SRAM pins are meant to lead
the register mean by 0.5 ns (*Chervil-BPM specification*, section Timing
budgets).
``clk_out`` is the inverted core clock behind three delay cells.

Sign-off judges skew only on the registers of port paths. The figures below
cover every register of the ``eco-2`` layout, by branch, in each mode and
corner.

Measurement
-----------

``tools/clock_skew.py`` runs ``tools/clock_skew.tcl`` in one OpenROAD session
for each mode and corner, with only that corner's Liberty loaded. Each session
reads the database, the flow's SPEF beside it with the capacitance unit that
sign-off's extraction writes (1.12 pF at slow, 1.0 at typical, 0.88 at fast)
and the mode's constraints, with propagated clocks. You run it on a finished
layout as follows:

::

    python3 tools/clock_skew.py --database build/bpm_chip_eco/final/bpm_chip.odb --work build/checks/skew

The latency of a pin is the clock arrival midway between early and late,
under the 5% derates of the constraints, as the tree stage reports it. The
script follows each register's clock net up to its pad and groups the
register by the nearest clock gate or mux above it. Registers below none are
also grouped by unit and by the number of cells from the pad. The skew of a
clock is the spread over its edge-triggered registers. The SRAM pins are
left out of it, and so are the 18 scan lockup latches. The script fails when
an input cannot be read, a register or SRAM pin sees no clock or more than
one, a clock net on the way to a pin has no parasitics, or no register or SRAM
pin is found. ``tests/cases/skew_bad.sdc`` (no core clock) and a copy of the
SPEF without the net ``clk_adc_core`` (written by ``tests/cases/skew_bad.py``)
make it fail with these lines:

::

    clock_skew: FAIL: u_core.u_acc_s.a_rdata[0]$_DFF_P_/CLK sees 0 clocks
    clock_skew: FAIL: clock net clk_adc_core has no parasitics

Results on ``eco-2``
--------------------

Latency in ns, as the lowest to the highest, with the mean in parentheses.
The ``mbist`` mode clocks every branch as ``func`` does and reads the same.

.. list-table::
   :header-rows: 1

   * - branch
     - mode
     - pins
     - slow
     - typical
     - fast
   * - register tree from ``u_pad_clk_adc``
     - all
     - 4,970
     - 3.117 to 4.521 (3.449)
     - 1.960 to 2.807 (2.168)
     - 1.327 to 1.857 (1.465)
   * - through the ``u_mask`` clock gates
     - all
     - 512
     - 3.498 to 3.633 (3.540)
     - 2.211 to 2.294 (2.235)
     - 1.496 to 1.553 (1.512)
   * - ``sclk`` through ``u_spi_clock_mux``
     - ``func``, ``mbist``
     - 136
     - 2.222 to 2.239 (2.231)
     - 1.402 to 1.418 (1.411)
     - 0.938 to 0.954 (0.948)
   * - ``clk_adc`` through ``u_spi_clock_mux``
     - ``shift``
     - 136
     - 3.461 to 3.478 (3.470)
     - 2.178 to 2.194 (2.187)
     - 1.470 to 1.486 (1.479)
   * - SRAM clock pins
     - all
     - 30
     - 2.891 to 3.231 (3.008)
     - 1.815 to 2.040 (1.891)
     - 1.226 to 1.385 (1.278)
   * - ``clk_out`` pad input, falling edge
     - ``func``, ``mbist``
     - 1
     - 5.480
     - 3.428
     - 2.314

.. list-table::
   :header-rows: 1

   * - core clock registers
     - slow
     - typical
     - fast
   * - skew, ``func`` and ``mbist`` (5,482 registers)
     - 1.405 ns
     - 0.846 ns
     - 0.530 ns
   * - skew, ``shift`` (5,618 registers)
     - 1.405 ns
     - 0.846 ns
     - 0.530 ns
   * - SRAM pins ahead of the register mean
     - 0.450 ns
     - 0.283 ns
     - 0.191 ns
   * - gated registers after the register mean
     - 0.082 ns
     - 0.060 ns
     - 0.043 ns

The finished layout of ``full-2`` reads 1.397, 0.842 and 0.528 ns, since the
sign-off ECO only sized cells. The 0.94 ns that the tree stage of ``full-2``
reported was read on placement estimates, and the script reads the same
figure (3.266 to 4.204 ns) on that stage's database with ``--placement``. On
the routed wires the latest register comes 0.31 ns later and the earliest
0.15 ns earlier.

Cause
-----

The gated branch, the SPI branch, the clock gates and the trunk do not spread
the skew. The mask registers lie within 0.14 ns of one another near the
register mean, the SPI registers within 0.02 ns, and the trunk is common to
every register. In the tree of ``full-2`` no leaf of at most eight registers
spreads them by more than 10 ps. The late registers are those with more cells
between them and the pad:

.. list-table::
   :header-rows: 1

   * - cells from the pad
     - registers
     - latency at slow (ns)
   * - 23 and 24
     - 3,234
     - 3.117 to 3.523
   * - 25 and 26
     - 1,236
     - 3.373 to 3.843
   * - 27
     - 340
     - 3.575 to 4.521
   * - 28 to 30
     - 160
     - 3.714 to 4.102

The extra cells sit where the H-tree crosses an SRAM. The 2P macros are 685 um
wide and reach from the core edges inwards, so two pockets of registers lie
below the south SRAMs: one below ``u_gain_a`` (x under 808 um, y under
1090 um) and one below ``u_acc_s`` (x over 1662 um, y under 1017 um). Their
H-tree nodes stand above the SRAM, and the tree reaches the pockets over the
macro and its halos, about 290 um with no room for a buffer. The wire repair
(``repair_clock_nets -max_wire_length 300``) then adds two or three buffers
for that span, which end up side by side at the halo edge, and some of them
are buf_2. The latest registers of ``eco-2`` (``u_mbist``, ``u_pilot_a``,
``u_gain_a`` and ``u_pm``, at x 560 to 610 um and y 1030 to 1060 um) hang on
such a span with a buf_2 in it:

::

    cell                              master        x, y (um)    output at slow (ns)
    clkbuf_7_13_0_clk_adc_core_regs   sg13g2_buf_8   595, 1408   3.107
    max_length19919                   sg13g2_buf_8   597, 1411   3.229
    wire19962                         sg13g2_buf_2   602, 1374   3.852   (291 um net)
    wire19918                         sg13g2_buf_8   599, 1086   4.375
    clkbuf_leaf_24_clk_adc_core_regs  sg13g2_buf_8   586, 1041   4.519

A scratch session on the same layout and inputs sorted the registers by
position. Of the 307 registers more than 0.4 ns after the mean, 299 lie in
the two pockets. The pocket below ``u_gain_a`` holds 461 registers at 3.483 to
4.521 ns (mean 3.805), and the one below ``u_acc_s`` 299 at 3.523 to 4.102 ns
(mean 3.767). The earliest registers lie in the strip between ``u_gain_a`` and
``u_gain_b``, near the trunk, whose 517 registers read 3.117 to 3.419 ns (mean
3.293). A second scratch session swapped the eight buf_2 clock wire buffers of
``eco-2`` for buf_8, without routing again: the latest register moved from
4.521 to 4.102 ns and the skew from 1.40 to 0.99 ns.

Trials of the tree stage
------------------------

The stage ran twice on a copy of the placed database of ``full-2``, tree,
repair and reports, in a scratch build folder, with two changes to
``flow/scripts/cts.tcl``:

* After each ``repair_clock_nets``, every clock buffer below sg13g2_buf_8 is
  sized up to it.
* Each register leaf that lies more than 0.2 ns from the register mean
  is hung on a better tap, as the stage already does for the port leaves.

Trial 1 hung the leaves once, before the stage's two rounds of moves. It ran
on the working copy of the stage scripts, which at the time also held an
uncommitted change of the corner RC (capacitance alone scaled) and of the
repair margins, so its slack and cell counts do not compare with ``full-2``.
Trial 2 ran on the committed scripts and took the leaves again at the start of
each round of moves. Its 111 hangings shifted one another's taps, and the
stage's loop stopped after six rounds with the worst hanging 1.2 ns off its
target. Skew is read by the script with ``--placement`` on each stage's
database, at slow in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``full-2`` tree
     - trial 1
     - trial 2
   * - register skew
     - 0.938 ns
     - 0.747 ns
     - 1.918 ns
   * - earliest and latest register
     - 3.266, 4.204 ns
     - 3.266, 4.013 ns
     - 2.467, 4.385 ns
   * - leaves hung
     - none
     - 19
     - 111
   * - hold cells, flow constraints
     - 598
     - 606
     - 667
   * - setup WNS at slow, stage report
     - 0.241 ns
     - 0.099 ns
     - 0.002 ns

Trial 1 cut the skew by 0.19 ns. On the placement estimate of ``full-2`` the
sizing alone does not move the latest register (4.204 ns), whose span has no
buf_2, but on the routed ``eco-2`` it removes 0.42 ns, as above.
Neither trial brought the hold cells down. The change to take up is that of
trial 1, the sizing and the leaves hung once. It has to be confirmed by a run
of the stage on the committed scripts, then routed and timed by sign-off.

Not done
--------

Neither trial was routed, and sign-off was not run on either. A larger
``-max_wire_length`` for the clock wire repair, which would leave the spans
over the SRAMs unsplit, and a separate tap from the trunk for each south
pocket were not tried. The sizing was judged on ``eco-2`` without legalizing
or routing the larger cells.
