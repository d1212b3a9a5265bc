Chervil-BPM runs
================

Each row is one run of the flow from a committed tree. Slack is at the slow
corner (1.08 V, 125 C) with 5% derate and 0.34 ns setup uncertainty. Area is
the standard-cell area; utilization is on the area that macros, halos and the
keep-out leave free. A record of each run that decided something follows the
table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - ``g18-synth``
     - working tree before bd8181e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.70 mm2, 50,783 logic cells
   * - ``g16-place``
     - bd8181e
     - placement
     - -5.47 (ports, ideal clocks); +0.81 internal
     - -45.35
     - not run
     - 0 (global-route estimate)
     - not run
     - 0.83 mm2, 36.1%
   * - ``full-1``
     - e1b7232 (RTL), c81ccd9 (scripts)
     - GDS, complete sign-off
     - -4.19 (func, slow)
     - -100.2
     - -0.21 (slow), -0.05 (fast)
     - 0
     - density and slot rules, see record
     - 51,784 cells synthesized
   * - ``eco-1``
     - e1b7232 (RTL), 67050fb (scripts)
     - ECO and finishing, timing sign-off only
     - -2.10 (func, slow)
     - -11.9
     - -0.11 (shift, slow), -0.02 (fast)
     - 0
     - not run
     - 51,784 cells synthesized, 93 + 45 cells added

   * - ``full-2``
     - e1b7232 (RTL), e49c94f (scripts)
     - GDS, complete sign-off
     - -2.08 (func, slow)
     - -18.65
     - -0.084 (slow), -0.016 (fast)
     - 0
     - 0 counted (946 Pad.fR inside pad cells)
     - 36.2% at placement; 227 antenna diodes

   * - ``eco-2``
     - e1b7232 (RTL), 4700691 (scripts); sign-off at 159e625
     - sign-off ECO and finishing, complete sign-off
     - +0.327 (func, slow)
     - 0
     - +0.049 (fast), +0.127 (slow)
     - 0
     - 0 counted (946 Pad.fR inside pad cells)
     - 45 cells sized up, 24 hold and 8 repair buffers; 38.7% of the free area

   * - ``full-3``
     - e1b7232 (RTL), db28b01 (place, tree, route), 4bb9e22 (ECO)
     - GDS; sign-off timing and electrical checks
     - +0.381 (func, slow)
     - 0
     - -0.069 (func, slow, one scan-data pin)
     - 0
     - not run
     - 843,740 um2, 36.7% at placement; 286 antenna diodes

   * - ``eco-3``
     - 4bb9e22 (sign-off ECO) on ``full-3``; sign-off at 0f25a35
     - sign-off ECO and finishing, complete sign-off
     - +0.381 (func, slow)
     - 0
     - +0.052 (fast), +0.182 (slow)
     - 0
     - 0 counted (946 Pad.fR inside pad cells)
     - 26 instances changed, 3 hold buffers

   * - ``eco-4``
     - a85313a (sign-off ECO with driver sizing) on ``eco-3``
     - sign-off ECO and finishing, timing and electrical sign-off only
     - +0.370 (func, slow)
     - 0
     - +0.053 (fast)
     - 0
     - not run
     - 10 drivers sized up, 55 instances changed

   * - ``eco-5``
     - a85313a (sign-off ECO with driver sizing) on ``eco-4``
     - sign-off ECO; slack and electrical sign-off on its database, not finished
     - +0.369 (func, slow)
     - 0
     - +0.053 (fast)
     - 0
     - not run
     - 1 driver sized up, 9 instances changed

   * - ``eco-6``
     - 6c8ecf6 (sign-off ECO that checks its result in its own session) on ``full-3``, seven threads
     - sign-off ECO and finishing; sign-off without DRC (stopped)
     - +0.652 (func, slow)
     - 0
     - +0.053 (fast)
     - 0
     - routing failed: 8,670 Metal2, 738 Metal3 and 228 Metal4 minimum-area errors, 9 Metal2 spacing errors (patches dropped by extraction)
     - 10 drivers sized up, 3 hold buffers, 80 instances changed

   * - ``release-1``
     - ``make signoff`` from a clean checkout of d523f26 to the finished flow layout, then of c37b42a from the sign-off ECO; release run at c37b42a
     - complete sign-off, release run, views and the project's checks
     - +0.652 (func, slow)
     - 0
     - +0.053 (fast), +0.182 (slow)
     - 0
     - 0 counted (946 Pad.fR inside pad cells); LVS clean
     - 896,471 um2 in 64,777 cells, 38.96% of the free area; 10 drivers sized up, 3 hold buffers in the sign-off ECO

   * - ``dev-11``
     - f2304bc and 79b3ac9 (spares, decaps), 72e4b75 (ECO shift session); eight threads, from the synthesized netlist of ``release-1``
     - sign-off ECO (10d58e6); sign-off's placement, routing, power, slack, constraint and exception checks on its layout, DRC and LVS on the flow layout before it
     - +0.852 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (kit DRC with the extra rules, flow's finished layout); LVS clean
     - 903,840 um2 in the final layout, 39.28% of the free area, with 513 spare cells; 78,414 locked decaps (not counted)
   * - ``dev-12``
     - the flow layout of ``dev-11``; sign-off ECO with the 10% antenna margin (the procedures of ca87c65, inline), eight threads
     - sign-off ECO and finishing; complete sign-off (fails grid and ir: 918 spare supply pins on no net); ``make check-antenna`` passes
     - +0.821 (sign-off, fast); +0.827 slow
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (kit DRC with the extra rules); LVS clean
     - 904,384 um2; 420 antenna diodes

   * - ``release-1.1a``
     - ``make signoff NUM_CORES=14`` from an empty ``build/`` in a clean clone of 9a95f4d; release run beside it
     - complete sign-off, release run, views and the project's checks; not declared (``make check-antenna`` could not save its report)
     - +0.821 (sign-off, fast); +0.827 slow
     - 0
     - +0.056 (fast), +0.161 (slow)
     - 0
     - 0 counted (946 Pad.fR inside pad cells); LVS clean
     - 904,384 um2 in 65,410 cells, 39.31% of the free area; 513 spares; 78,414 locked decaps (not counted); 420 antenna diodes

   * - ``release-1.1b``
     - ``make signoff NUM_CORES=14`` from an empty ``build/`` in a clean clone of a7e4198 (corrected RTL), stopped at the sign-off ECO; resumed at f0097bc (ECO buffers drivers with no larger size) and 5f2c87b (slacks recorded); release run beside it
     - complete sign-off and the project's checks; not signed off (record fails on wire length and excepted endpoints; ``make check-ir`` fails on current density)
     - +0.608 (func, slow)
     - 0
     - +0.053 (fast); +0.013 removal (shift, slow)
     - 0
     - 0 counted without the extra rules; LVS clean
     - 907,537 um2 in 65,478 cells, 39.44% of the free area; 79,516 locked decaps (not counted)

   * - ``release-1.1b``, second sign-off
     - cab6247: ``runs/signoff.csv`` renewed from this layout, ``make check-ir`` with the rail re-solve; ``make signoff NUM_CORES=14`` on the kept ``build/``, release run beside it
     - complete sign-off, release run, views and the project's checks; SIGNOFF PASS in both runs, every project check passes; release 1.1 not declared (resumed run)
     - +0.608 (func, slow)
     - 0
     - +0.053 (fast); +0.013 removal (shift, slow)
     - 0
     - 0 counted, with the extra rules in ``make signoff``'s run; LVS clean
     - 907,537 um2 in 65,478 cells, 39.44% of the free area; 79,516 locked decaps (not counted)

Records
-------

* *First synthesis and gain width* (``synth_gain_width.rst``)
* *First placement* (``place_g16.rst``)
* *First full pass* (``first_full_pass.rst``)
* *Timing ECO on the first full pass* (``eco_first_pass.rst``)
* *Second full pass* (``second_full_pass.rst``)
* *Flow parasitics against sign-off* (``parasitics_agreement.rst``)
* *Register clock skew* (``clock_skew.rst``)
* *Simulations on the final netlist* (``final_netlist_sims.rst``)
* *Complete sign-off of eco-2* (``eco2_complete_signoff.rst``)
* *Release 1.0* (``release_1_0.rst``)
* *Power reconciliation* (``power_reconciliation.rst``)
* *Power integrity at 1.25 times peak* (``power_integrity.rst``)
* *Third full pass* (``third_full_pass.rst``)
* *Antenna check on the finished GDS* (``antenna_check.rst``)
* *Delay-annotated simulation* (``delay_annotated_sim.rst``)
* *Reproducible hand-off views* (``views_reproducible.rst``)
* *Decaps and spare cells* (``decaps_spares.rst``)
* *Release 1.1 development runs* (``dev_1_1.rst``)
* *Post-mortem corrections* (``postmortem_corrections.rst``)
* *Release 1.1* (``release_1_1.rst``)
* *Reset during MBIST* (``mbist_reset.rst``)
