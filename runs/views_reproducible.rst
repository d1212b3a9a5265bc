Reproducible hand-off views
===========================

A clean rebuild of the release 1.0 commit gave the recorded sums for the netlists, the LEF and
the SDC files, but not for the GDS, the SPEF or the Liberty files. The finish stage was then run
twice on the release ECO database, and ``make views`` twice on the release layout and once on
each finish run, with three threads.

=======  ===============================================  ==========================================
View     What varied                                      Fix
=======  ===============================================  ==========================================
GDS      The dates in BGNLIB and in the 390 BGNSTR        ``stream_gds.py`` and ``gds_fill.py`` write
         records                                          no dates (``gds2_write_timestamps``)
SPEF     The ``*DATE`` line of ``write_spef``             ``views_spef.tcl`` writes
                                                          ``*DATE "not recorded"``
Liberty  The order of the timing groups on ``clk_out``    ``timing_model.tcl`` sorts the timing
         (two ``clk_adc`` edges) and ``rst_n`` (two       groups of each pin by their text
         clocks)
=======  ===============================================  ==========================================

``write_timing_model`` orders clock edges by their memory addresses. Runs with 1, 2 and 3 threads
agreed, but a changed allocator setting swapped the ``rst_n`` groups. The values never changed,
and each release 1.0 model, sorted the same way, equals the new one byte for byte.

After the change, the two finish runs wrote the same GDS, models, DEF, LEF, netlist and database,
and SPEF files that differ only in their date. The two manifests of their views are equal byte
for byte. ``MANIFEST.txt`` also gives a stable sum for the GDS (dates read as zero) and the SPEF
(without the ``*DATE`` line), so that you can compare views of a layout finished before this
change. The stable sum of the release 1.0 GDS equals the new GDS sum. The records name the
folders as ``$(VIEWS_SOURCE)`` and ``$(VIEWS_DIR)``, and the manifest fails on an absolute path.
