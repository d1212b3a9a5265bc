Flow parasitics against sign-off
================================

Sign-off read the long nets of ``full-2`` up to 2 ns slower than the flow did
(setup -2.08 ns against +0.137 ns after the flow's ECO), so every repair
before the sign-off ECO aimed at the wrong figures.

Cause
-----

Sign-off's SPEF of the ``eco-2`` layout and the flow's extraction of the same
database were compared byte for byte. Below the header they are identical, with
the same rules, the same wire resistances and the 20 ohm vias of the technology
LEF. The difference lies in one header line. Sign-off writes the nominal
extraction with a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at
the fast one, which is its maximum and minimum RC, and 1 pF at typical::

    build/signoff_rec/parasitics/slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    build/signoff_rec/parasitics/fast_1p32V_m40C.spef   *C_UNIT 0.88 PF
    build/bpm_chip_eco2/final/bpm_chip_slow.spef         *C_UNIT 1 PF

The flow annotated every corner with the nominal extraction, and its placement
and global-route estimates used the platform's via resistance of 2 ohm, a
tenth of the LEF's. On weak drivers with long wires, whose slews lie at the
edge of the cells' tables, 12% more capacitance costs far more than 12% of
delay.

Fix
---

``flow/scripts/common.tcl`` now holds two procedures that every stage uses.
``set_corner_rc`` gives each loaded corner the platform's wire resistance and
capacitance, with the capacitance scaled by 1.12, 1.0 or 0.88, and the
technology LEF's via resistances. ``extract_corner_parasitics`` extracts once,
writes the nominal SPEF and one SPEF for each corner with sign-off's
capacitance unit, and reads each loaded corner's file. The route, ECO and
sign-off ECO stages load the typical corner as well, so that the resizer sees
the SRAM pins' slew limits at every corner (typical and fast are tighter than
slow). The finish stage writes the hand-off SPEFs with the same units.

Agreement on one routed database
--------------------------------

``tools/parasitics_agreement.tcl`` loads a finished database at one corner
with the functional constraints, annotates it from one source, and lists the
20 worst endpoints with their slack. ``tools/parasitics_table.py`` joins the
lists into ``runs/parasitics_agreement.csv`` (generated) and fails when the
flow and sign-off differ by more than 5 ps at any endpoint. It failed as it
should when it was given the nominal extraction in place of the flow's
(``FAIL: fast u_core.u_pm.u_mem/A_DIN[48] flow 0.0867 ns, sign-off 0.0655
ns``).

The database was the finished layout of ``eco-2``, with sign-off's parasitics
from its timing run (``build/signoff_rec``). The commands ran one corner per
session::

    CORNER=slow PARASITICS=signoff SPEF=.../slow_1p08V_125C.spef WORK=... CHECK_DB=... \
      openroad -exit -no_init tools/parasitics_agreement.tcl
    CORNER=slow PARASITICS=flow ENDPOINTS=.../endpoints_slow.txt ...
    CORNER=slow PARASITICS=nominal SPEF=.../flow_nominal.spef ...
    python3 tools/parasitics_table.py --work ... --out runs/parasitics_agreement.csv

.. list-table::
   :header-rows: 1

   * - endpoints
     - flow against sign-off
     - nominal extraction against sign-off
   * - 20 worst setup, slow
     - 0.0000 ns at every endpoint
     - +0.491 to +0.745 ns (optimistic)
   * - 20 worst hold, fast
     - 0.0000 ns at every endpoint
     - -0.012 to +0.031 ns

The flow's worst setup slack at slow is sign-off's +0.327 ns
(``u_core.u_lane_a.gained[3]``), and its worst hold slack at fast is
sign-off's +0.049 ns. The estimates at placement and global route were not
compared endpoint by endpoint on this database, because its global routes were
not kept; the next full pass reports them at global route beside the
extracted figures.
