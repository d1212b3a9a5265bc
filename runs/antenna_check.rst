Antenna check on the finished GDS
=================================

``make check-antenna`` runs the kit's antenna deck (KLayout 0.30.8, three threads) on the finished GDS in
a copy that ``tools/check_antenna.py`` writes under the checks folder. The copy gives no credit to a diode
of 0.16 um2 or less and applies no diode-raised limit. A layer's charge counts against the plain limit
(ratio 200 for metal) unless a diode or driver drain over 0.16 um2 is joined to the net through that layer
or below. The kit's deck instead looks for the diode only on the fully joined net. The tool stops if any
of its edits does not apply exactly once. It fails on any marker, on a KLayout error and on a report with
a rule section missing. The probe in the run record *Release 1.0* ran the deck in the same form by hand.

=================================  ==========  ======  ========================================  ===========
Input                              Run time    Memory  Markers                                   Worst ratio
=================================  ==========  ======  ========================================  ===========
Release 1.0 GDS, ``bpm_chip``      25:46       2.9 GB  0 in all 31 rules                         none given
``dev-11``, sign-off ECO's GDS     32:05       3.7 GB  8, Ant.b_Metal4 to Ant.b_TopMetal2        200.7
``dev-12``, sign-off ECO's GDS     38:19       3.8 GB  0 in all 31 rules                         none given
Bad input, ``antenna_bad``         0:03        0.4 GB  24, in Ant.b_Metal2 to Ant.b_TopMetal2    1654.9
=================================  ==========  ======  ========================================  ===========

The bad input holds three ``sg13g2_inv_1`` from the kit's library. One input carries 2,000 um of
undriven Metal2 (ratio 1654.9). The other carries 1,000 um of Metal2 whose driver joins it only through
Metal3 (ratio 827.8). The kit's unchanged deck flags only the first wire, so the second shows that the
edits are in effect. Each flagged net gives two markers per rule, one on each gate of the inverter::

    check-antenna: Ant.b_Metal2 4 markers, worst ratio 1654.9
    check-antenna: marker Ant.b_Metal2 at (0.72, 20.96) um, ratio 827.8
    check-antenna: Ant.e_Metal2 0 markers
    check-antenna-bad: the check failed on the undriven wire and on the wire driven through Metal3

The release GDS holds 65,608,255 shapes. KLayout used about one core for most of the run, although the
deck was given three threads. A pass gives no worst ratio, because the report holds only markers. The
check has not yet run inside ``make signoff``.

The ``dev-11`` markers lie on one net that OpenROAD's ``check_antennas`` passes at 199.99. The sign-off
ECO of ``dev-12`` gives a diode to every net within 10% of an antenna limit, and the check passes on its
GDS (run record *Release 1.1 development runs*).
