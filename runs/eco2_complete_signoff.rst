Complete sign-off of eco-2
==========================

``eco-2`` had been judged on sign-off's timing checks alone. Its finished
layout (``build/bpm_chip_eco``, from the sign-off ECO at script commit
4700691 on ``full-2``) then went through the complete sign-off run at commit
159e625, which also carries the locked 9.5 pF board load on the SPI pins::

    signoff run signoff/bpm_chip.toml -j 6 -D layout=build/bpm_chip_eco --out build/signoff_eco2_full

The run took 88 minutes, most of it in the DRC decks. Its verdict line::

    SIGNOFF OPEN bpm_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

DRC passed on every deck with no counted marker (the 946 Pad.fR markers lie
inside the pad cells, where sign-off does not count them), LVS passed, and so
did routing, antenna, power, ir, slack in every mode and corner, clocks,
constraints, the bench, coverage, mutants, equivalence and gate-level
simulation. ``electrical`` stayed open on its pending rows:

::

    fail slew/func/slow_1p08V_125C: 61 pins over; worst _48354_/A2 3.438 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 35 pins over; worst _48260_/Y 381.2 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 11 pins over; worst u_core.u_gain_a.u_mem/A_ADDR[8] 0.7506 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_core.u_gain_a.u_mem/A_ADDR[8] 0.4631 ns (at most 0.38)

``u_pad_spi_miso/pad`` no longer appears among the capacitance misses, since
the board now loads it with 9.5 pF.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``eco-2``)
     - value
   * - setup WNS, every mode, slow
     - +0.327 ns
   * - hold WNS, fast
     - +0.049 ns
   * - power, workload at typical
     - 93.2 mW (clock 14.9, registers 24.3, logic 11.8, SRAMs 24.8, pads 17.4)
   * - static drop
     - 0.48% (5.77 mV)
   * - register clock skew (sign-off's figure)
     - 1.404 ns
   * - DRC markers counted
     - 0
   * - utilization as sign-off counts it
     - 56.4% (standard cells and macros over the core area)

Sign-off's utilization counts the macros with the standard cells. On the area
that the macros, halos and keep-out leave free, which the specification's 54%
ceiling refers to, the standard cells of ``eco-2`` take 889,629 um2 of
2,300,838 um2, that is 38.7%.

At this point ``eco-2`` is the best fully checked layout, with only the slew
and capacitance rows open on it.
