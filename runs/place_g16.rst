First placement
===============

``make place BUILD=build/runs/g16`` from commit bd8181e: synthesis, floorplan,
scan replacement, power grid and timing-driven placement at a density of 0.55,
with scan stitched by location. It took about five minutes on four threads.

.. image:: place_g16.png

Placement fills the middle of the core between the macro columns, where the
four lanes meet the position unit, and leaves the keep-out empty. Utilization
is 36.1% of the free area (831,298 um2 of cells on 2,300,838 um2), against the
specification's ceiling of 54%. Global routing of the placed design, as a
probe, showed no overflow (Metal2 at 29%).

Timing at the slow corner, ideal clocks, from the stage's report::

    wns max -5.47
    tns max -45.35
    -5.468  u_core.u_stream.out_data[6]$_SDFF_PP0_/Q   out_data[6]
    ...
    -4.654  u_core.u_stream.out_data[4]$_SDFF_PP0_/Q   out_data[4]
     0.814  u_core.u_regs.mean_shift[1]$_SDFFE_PP0P_/Q u_core.u_pilot_a.mean_stage[0][35]$_DFF_P_/D
     1.198  u_core.u_pm.u_mem/A_DOUT[28]               u_core.u_pm.rdata[28]$_DFF_P_/D

The nine failing endpoints are the stream outputs. Before the clock tree
``clk_out`` has no insertion, while the data path carries the 4.5 ns of the
output pad into 10 pF, so these paths can only be judged with propagated
clocks after the tree. Every internal path meets with at least 0.81 ns, which
is inside the target of 5% of the period (no worse than -0.57 ns). The worst
internal path is the mean update of the pilot unit, a variable right shift by
``k`` with a 1.2 ns slew on the register fan-out; the next is the post-mortem
macro's read (9.48 ns access at the slow corner).

Scan replacement gave 5,609 flops in four chains of 1,402 to 1,403, with 18
lockup latches where a chain passes between clock branches (``clk_adc``, the
SPI branch behind the clock multiplexer, and the sixteen gated mask words).

Hold, clock trees, routing and DRC were not run here.
