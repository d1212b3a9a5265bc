First synthesis and gain width
==============================

The first synthesis of the whole chip (ORFS, flat, read_slang, ABC with the
area script, slow Liberty) ran on the complete RTL with ``GAIN_WIDTH`` at the
planned 18 bits. Sign-off's count of that netlist gave 50,783 logic cells
(53,062 in all) and 5,673 registers, about 0.70 mm2 of standard cells,
against an estimate of about 31,000.

A synthesis that keeps the hierarchy counted the units (logic cells, at 18
bits):

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - estimate
   * - ``bpm_pilot`` x4
     - 21,826
     - 12,000
   * - ``bpm_position``
     - 12,487
     - 9,000
   * - ``bpm_gain_lane`` x4
     - 6,005
     - 5,200
   * - ``bpm_pilot_mask``
     - 2,660
     - 1,100
   * - ``bpm_mbist`` and eight collars
     - 2,310
     - 1,500
   * - ``bpm_postmortem``
     - 2,161
     - 1,500
   * - ``bpm_regs``
     - 1,915
     - 1,500
   * - ``bpm_accum`` x3
     - 1,461
     - 900
   * - ``bpm_stream``
     - 920
     - 400
   * - ``bpm_spi``
     - 579
     - 500
   * - ``bpm_adc_capture``
     - 285
     - 300

The same count at 16, 18 and 20 bits gave 52,000, 53,341 and 54,613 logic
cells, about 650 cells a bit, where the estimate assumed 950. The pilot units,
with their two multiplies, dithered mean update and 560 flops each, and the
position unit with four multiplies, account for most of the difference.

No setting reaches 31,000. ``GAIN_WIDTH`` was therefore set to 16, the nearest,
and the planned size in the specification was corrected to the count at 16
bits. The flat synthesis at 16 bits (commit bd8181e) has 51,810 cells, of which
94 are pads and macros and about 2,200 are buffers. Nothing was padded or cut.

One synthesis setting came from this run. With ORFS's defaults the slow
Liberty's wire-load selection picked the 500k model for the whole chip, and
ABC then inserted about 53,000 buffers. Synthesis now maps against a run-time
copy of the Liberty without that selection, which left about 2,200 buffers and
barely changed the logic count.
