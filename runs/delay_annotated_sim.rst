Delay-annotated simulation
==========================

``make check-sdf`` simulated the final netlist of release 1.0
(``bpm_chip_eco``) in Icarus 13 with the kit's cell, pad and SRAM models,
specify paths and interconnect delays. ``tools/write_sdf.tcl`` wrote the SDF
of the slow and the fast corner from the sign-off parasitics beside the
database, and its sessions read the same worst slack as sign-off (setup
+0.652 ns at slow, hold +0.053 ns at fast). Slow runs take the late value of
each triple and fast runs the early one.

The bench (``tools/sdf_bench.sv``) resets the chip, writes and reads back
registers with ``sclk`` at six phases against ``clk_adc``, runs one MBIST pass,
and then accumulates 16 turns while the LMS loop updates the gains. It freezes
the post-mortem buffer with ``trigger`` in mid-accumulation and takes the
stream at ``clk_out``. The stream and the post-mortem words are compared with
the reference model's arithmetic. The two corners run side by side, and the
whole check took 40 min beside an 8-thread layout run.

======  ======  ====================  ======  ==============  ========  ======
corner  cells   nets (INTERCONNECTs)  errors  cycles, checks  run time  result
======  ======  ====================  ======  ==============  ========  ======
slow    57,771  32,405 (91,621)       0       42,723, 36      38 min    pass
fast    57,771  34,716 (95,630)       0       42,722, 36      37 min    pass
======  ======  ====================  ======  ==============  ========  ======

Icarus does not evaluate timing checks, so these runs judge the function under
real delays only. Setup, hold, recovery and removal stay with the sign-off
slack check. The kit's three-state pad model has no path from ``c2p_en``, so
the MISO enable switches without its pad delay. The SRAM models hold one path
for each data bus, so the bit paths were merged (84 ps apart at slow). Net
delays under 0.5 ps, COND entries and the board's port nets were left out.

With 12 ns more on the net into bit 2 of the bucket counter in the slow SDF,
``make check-sdf-bad`` failed after 3.5 min with this line::

    SDF BENCH FAIL [21242.215 ns] reset: STATUS once the marker is seen
    (0x00000002) reads 0x00000003, expected 0x00000001 under mask 0xffffffff

Only buckets 0 to 191 carry signal in the accumulation (160 pilot and 32
beam buckets), the ADC inputs are held at zero outside it to keep the run
short, and the SDF delays carry no 5% derate. The run on the release 1.1
layout is part of ``make signoff``.
