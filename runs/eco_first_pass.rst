Timing ECO on the first full pass
=================================

``eco-1`` ran ``flow/scripts/eco.tcl`` on the routed database of ``full-1``
with the parasitics that its sign-off run extracted, then finishing. Timing
was judged with ``signoff run --only timing`` on the resulting database
(``build/eco_timing.toml``, which points ``files.odb`` at the finishing
stage's database, since the GDS fill was still running). Nothing else of
sign-off was run on it.

The first attempt repaired on the sign-off parasitics alone. ``repair_design``
worked, but ``repair_timing`` could not buffer the long nets (RSZ-0075,
``makeBufferedNet failed for driver _48325_/Y``) and stopped at -0.91 ns,
and the reroute left 17 antenna nets. The stage now gives the resizer
global-route estimates after ``global_route -start_incremental`` and repeats
antenna repair as the routing stage does. That run reported:

::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0038] Inserted 93 buffers in 85 nets.
    [INFO RSZ-0094] Found 41 endpoints with setup violations.
    [INFO RSZ-0046] Found 50 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco: 532 instances changed, 885 nets to route again
    eco: antenna repair round 2, 4 nets
    eco: antenna violations (nets) 0

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``full-1``
     - ``eco-1``
   * - setup WNS, func slow
     - -4.19 ns
     - -2.10 ns
   * - setup endpoints missing, total
     - 57, -100.2 ns
     - 13, -11.9 ns
   * - worst hold
     - -0.21 ns
     - -0.11 ns (shift, slow, ``trigger`` into its synchronizer)
   * - slew pins over at slow
     - 248
     - 129
   * - fanout pins over
     - 0
     - 1 (shift mode)

The remaining setup misses are the same long nets in ``u_pilot_a``: the
estimate the resizer worked on read +0.125 ns, and the extracted wires read
2.2 ns worse, because the buffers went onto routes that the detailed router
then lengthened. The cause lies before routing. The placement spreads the
pilot unit's cone over 350 um, and no repair runs on global-route parasitics
ahead of detailed routing. The next pass adds repair after global routing in
the routing stage and a tighter placement density for the pilot units, and
runs the whole sign-off on the result. DRC and LVS were not run on ``eco-1``.
