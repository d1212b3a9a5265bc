Chervil-BPM specification
=========================

Chervil-BPM is a bunch-resolved beam-position processor on one IHP SG13G2 die.
Four chips serve one beam-position monitor (BPM) station of a 352.2 MHz storage
ring with 1,296 buckets. Each chip takes every fourth bucket, 324 a turn, from
the four electrode ADCs at RF/4 (88.05 MHz). Every clock cycle carries one
bucket: four 12-bit samples in, and one X, Y and sum out, with no stall. A turn
is 324 cycles (3.68 us).

The chip applies a per-bucket gain to each electrode, tracks the gains against a
pilot tone in empty buckets, computes the normalized position, accumulates it
per bucket over many turns, streams the accumulated tables on an 8-bit port and
keeps a post-mortem history of the last 2,048 turns. You control it over SPI.

The design is one flat level, ``bpm_chip``, holding the pad ring, the core
module ``bpm_core`` and eight SRAM macros. The ports and registers are
described in the interface guide (*Chervil-BPM interface*).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``GAIN_WIDTH`` (G)
     - 16 (range 16 to 20)
     - gain word width, unsigned, two integer bits (1.0 is 2^(G-2))
   * - buckets a turn
     - 324
     - bucket index 0 to 323
   * - table depth
     - 512
     - entries 324 to 511 are never read by the pipeline

Size
~~~~

The design was first estimated at about 31,000 cells with an 18-bit gain
word. The first synthesis at full size (run record *First synthesis and gain
width*) counted 53,062 cells at G = 18, of which 50,783 were logic cells. Most
of them are in the four pilot units (about 5,460 logic cells each) and the
position unit (about 12,500), and the gain word moves about 650 cells a bit.
No width in the accepted range comes near 31,000. ``GAIN_WIDTH`` is therefore
set to 16, the nearest, and the planned size is corrected to the count at that
width, which the run record gives. The design is neither padded nor cut to
reach a number.

Data flow
---------

A bucket moves through these units, each a module named ``bpm_<unit>``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``bpm_adc_capture``
     - input registers for the samples and the marker, bucket counter
   * - ``bpm_gain_lane`` (x4)
     - gain-table read at the bucket index, sample times gain, rounding
   * - ``bpm_pilot`` (x4)
     - pilot-mean and LMS gain update in pilot buckets, written over port B
   * - ``bpm_pilot_mask``
     - 512 mask flops written over SPI, one bit read a cycle
   * - ``bpm_position``
     - sum, differences, reciprocal by seed and one Newton step, scaling
   * - ``bpm_accum`` (x3)
     - read-modify-write of the X, Y and sum tables
   * - ``bpm_stream``
     - header and table read-out on the 8-bit port
   * - ``bpm_postmortem``
     - fill average, selected bucket, 2048-entry history buffer
   * - ``bpm_spi``
     - SPI slave in the ``sclk`` domain, handshake into the core clock
   * - ``bpm_regs``
     - control and status registers, table and buffer access
   * - ``bpm_mbist``
     - March C- sequencer and a collar beside each macro

Capture and bucket counter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The samples ``adc_a`` to ``adc_d`` are 12-bit unsigned (0 to 4095) and are
registered at the pads on the rising edge of ``clk_adc``, together with
``adc_marker``. The marker is high with the samples of bucket 0.

The bucket counter runs from 0 to 323 and wraps. It runs from reset whether or
not a marker has been seen. The first marker after reset aligns the counter to
0 and sets the status bit ``locked``. No gain update, accumulation or
post-mortem capture takes place before ``locked`` is set. A marker out of
place or a missing marker is handled as section Marker errors describes.

Gain apply
~~~~~~~~~~

Each electrode has a gain table of 512 words, read through port A at the bucket
index every cycle. A table word holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:20]
     - pilot mean m, 12-bit unsigned
   * - [19:G]
     - zero when written by the chip, ignored when read. An SPI write stores
       all 32 bits as written.
   * - [G-1:0]
     - gain g, unsigned, 1.0 is 2^(G-2)

The gained sample is ``y = min(16383, (s * g + 2^(G-3)) >> (G-2))``, a 14-bit
unsigned value in ADC units.

Pilot update
~~~~~~~~~~~~

The pilot mask marks empty buckets that carry a pilot pulse. In a bucket whose
mask bit is set, while ``locked`` and the control bit ``lms_enable`` are set and
no MBIST runs, the four electrodes update their table words. An update starts
in the cycle that its port A data is registered (cycle 1) and ends with its
write register loaded in cycle 7, fixed.

Each lane has a 32-bit linear-feedback shift register ``lfsr`` that advances
once at the start of every update of that lane, before its bits are used. It is
a Galois LFSR with the polynomial x^32 + x^22 + x^2 + x + 1 (the shift is to the
right, and the value 0x80200003 is XORed in when the bit shifted out is 1). Its
reset values are 0x1, 0x2, 0x3 and 0x4 for the lanes of electrodes A to D, and
it is reset only by ``rst_n``. From the advanced value two dither terms are
taken: ``r1 = lfsr[10:0] mod 2^k`` and ``r2 = lfsr[31:16] mod 2^shift``.

With ``k`` (0 to 11) and ``shift`` (0 to 16) from the register ``LMS``, the
reference ``ref`` (16 bits, ADC units with two fraction bits) from ``PILOT_REF``
and the step ``mu`` (16 bits) from ``LMS_STEP``, the update is:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - port A data registered (read issued the cycle before), sample aligned
   * - 2 to 3
     - ``m' = m + ((s - m + r1) >>> k)``, then ``p = g * m'`` (G x 12 bits)
   * - 4
     - ``q = (p + 2^(G-5)) >> (G-4)`` (16 bits), ``e = ref - q`` (17-bit signed)
   * - 5 to 6
     - ``d = mu * e`` (33-bit signed)
   * - 7
     - ``g' = clamp(g + ((d + r2) >>> shift), 0, 2^G - 1)``, written with ``m'``

``>>>`` is an arithmetic shift, which rounds toward minus infinity. The dither
terms make the average of every shifted step exact, so that a truncated mean or
gain step leaves no lasting bias between electrodes (a mean that starts 15
below a steady pilot with ``k`` of 4 still reaches it). ``m'`` always lies
between ``m`` and ``s``, so it needs no clamp.

Because the next read of the same bucket comes 324 cycles later, the update
has no read-after-write hazard.

Position
~~~~~~~~

From the four gained samples a, b, c, d (14-bit) the position unit forms:

* ``S = a + b + c + d`` (16-bit unsigned)
* ``dx = (a + d) - (b + c)`` and ``dy = (a + b) - (c + d)`` (17-bit signed)

If ``S`` is 0, X and Y are 0. Otherwise:

1. ``z`` is the count of leading zeros of S in 16 bits, ``n = S << z`` (bit 15
   set), ``dxn = dx << z`` and ``dyn = dy << z`` (17-bit signed, exact because
   ``|dx| <= S``).
2. The seed is ``r0 = SEED[n[14:9]]`` with
   ``SEED[i] = floor(131072 / (64.5 + i) + 0.5)``, an 11-bit value (2032 down to
   1028).
3. ``t = n * r0`` (27 bits), ``e = (2^27 - t) >> 9`` (18 bits),
   ``r1 = (r0 * e) >> 11`` (18 bits).
4. ``xq = clamp((dxn * r1 + 2^16) >>> 17, -32768, 32767)`` and ``yq`` likewise.
5. ``X = clamp((xq * KX + 2^14) >>> 15, -32768, 32767)`` and ``Y`` with ``KY``,
   where ``KX`` and ``KY`` are signed 16-bit registers.

``xq`` is the ratio dx/S in Q1.15, so X is the ratio times ``KX`` in the
output unit that you choose (micrometres are usual). The unit's latency is
internal. Outputs leave the unit with their bucket index and mask bit.

Accumulation
~~~~~~~~~~~~

Three two-port tables hold per-bucket sums of X, Y (signed 32-bit) and S
(unsigned 32-bit). An accumulation runs over N turns, where the register
``TURNS`` holds N - 1 and values below 15 count as 15, so N is 16 to 65,536.
An accumulation takes N from ``TURNS`` at its first bucket 0 and keeps it.
The sums cannot overflow at 65,536 turns.

With ``acc_enable`` set and ``locked``, an accumulation starts at the next
bucket 0 that leaves the position unit. In its first turn each bucket's word is
written with the bucket's value; in later turns the word is read through port
A, added to and written through port B three cycles after the read. After N
turns the accumulation pauses and the stream unit sends the tables. When the
stream has ended, the next accumulation starts at the next bucket 0.

The turn that the first marker starts gives no accumulation and no post-mortem
word, and both begin at the next bucket 0. Pilot updates run from the marker's
bucket on.

``acc_enable`` is looked at when each turn ends, so clearing and setting it
within one turn changes nothing. Clearing it stops the accumulation at the end
of the current turn, unless that turn is its last, and lets a running stream
finish. The accumulation that clearing it stops is not streamed.

Stream
~~~~~~

The stream sends one byte a cycle with ``out_valid`` high, most significant
byte first. An 8-byte header is followed by 12 bytes a bucket, for buckets 0 to
323 in order: the X word, the Y word, then the S word. A stream is 3,896 bytes
and 3,896 cycles long, with ``out_valid`` high throughout and low between
streams. ``out_valid`` rises with the first byte at the 19th rising edge of
``clk_adc`` after the one that captures the last bucket of the last turn at
the pins. Every stream that starts counts in the sequence number, also one
that MBIST cuts off.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0, 1
     - 0xA5, 0x5A
   * - 2, 3
     - stream sequence number, 16 bits, 0 for the first stream after reset
   * - 4, 5
     - N - 1 of this accumulation, 16 bits
   * - 6
     - flags: bit 0 invalid (marker out of place), bit 1 marker missing
   * - 7
     - 0x00

Post-mortem
~~~~~~~~~~~

Once a turn, while ``locked`` and ``pm_enable`` are set, one 64-bit word is
written into a 2,048-entry ring buffer (the single-port 2048x64 macro):

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [63:48]
     - fill average of X
   * - [47:32]
     - fill average of Y
   * - [31:16]
     - X of the bucket selected by ``PM_SELECT``
   * - [15:0]
     - Y of that bucket

A bucket counts toward the fill average when its mask bit is clear and its sum
S is greater than ``PM_THRESHOLD``. The average is
``clamp(sign(sum) * floor(|sum| / count), -32767, 32767)`` over those buckets
of one turn. With no bucket counting, the average reads 0x8000 (-32768), which
the clamp keeps free for that purpose. With ``PM_SELECT`` above 323 the
selected X and Y read 0. In the turn in which ``PM_SELECT`` changes, they are
the old or the new bucket's, or 0.

The word is written at entry ``(last + 1) mod 2048``, where ``last`` starts at
2047 after reset. ``last`` counts up at the 32nd rising edge of ``clk_adc``
after the one that captures the last bucket of the turn at the pins, and the
macro takes the word at the next edge. A turn that a marker out of place cuts
short gives no word, whatever its length. The sums start again at the bucket 0
of the restart, and the next word covers only the turn that it starts.

A rising edge on ``trigger`` (after its two-flop synchronizer) arms a countdown
of ``PM_POST`` turns (0 to 2047). After that many more words have been
written, the buffer freezes, and nothing more is written until you rearm it
over SPI. The countdown takes ``PM_POST`` when the trigger arms it. A trigger
edge while ``triggered`` is set is ignored, and a ``PM_ARM`` write also stops a
countdown. ``PM_STATUS`` gives ``frozen``, ``triggered`` and ``last``.

Marker errors
~~~~~~~~~~~~~

A marker that arrives while the counter would not next be 0 is out of place.
The counter then restarts at 0, the sticky status bit ``marker_error`` is set,
and the accumulation in progress is marked invalid in its stream header. An
accumulation that starts with the bucket 0 of a restart is marked invalid as
well.

The restart re-reads buckets whose writes may still be pending. A gain-table
word is read at one clock edge and its update is written 9 edges later (the
address register, the read-data register at the macro, the 7-cycle update and
the write). After a restart at a count of 9 or less, the old write of a bucket
would land at or after its new read. The two-port macro does not resolve a
read and a write of one address in one cycle, and a later write would
overwrite a word that the new pass has already read. The updates of the 9
buckets read before the restart are therefore dropped, while the update of
bucket 0 read in the restart cycle goes ahead. An SPI write that was waiting
for the write slot of one of those 9 buckets waits for that bucket's slot in
the next turn. The accumulator writes whose reads fall in the same window are
held in the same way. The dropped updates still advance the LFSR of their
lanes.

A wrap of the counter with no marker, once locked, sets the sticky status bit
``marker_missing`` and changes nothing else.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk_adc``
     - pad ``clk_adc``
     - 11.357 ns (88.05 MHz)
     - ``func``, ``mbist``
   * - ``clk_adc``
     - pad ``clk_adc``
     - 50 ns (scan shift)
     - ``shift``
   * - ``sclk``
     - pad ``sclk``
     - 50 ns (20 MHz at most)
     - ``func``, ``mbist``
   * - ``clk_out``
     - generated on port ``clk_out`` from ``clk_adc``, inverted
     - as ``clk_adc``
     - ``func``, ``mbist``

``sclk`` is asynchronous to ``clk_adc`` and runs only inside a frame.

Resets
~~~~~~

``rst_n`` is asynchronous, active low. In the ``clk_adc`` domain it passes a
two-flop synchronizer whose flops have no asynchronous clear, so both edges
of the reset are synchronized. Every ``clk_adc`` register takes that
synchronized reset synchronously. The reset therefore never lands inside the
setup and hold window of a register that drives an SRAM port, and the tables
keep their contents through reset. A table write in flight when the reset acts
is done whole or not at all, and no other word changes. The reset acts two to
three ``clk_adc`` cycles after ``rst_n`` falls, and the core leaves reset two
to three cycles after it rises. The first sample taken is that of the third
or fourth rising edge of ``clk_adc`` after ``rst_n`` rises.

The ``sclk`` domain has no release synchronizer. Its frame logic is cleared
asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and leaves reset
at the falling edge of ``spi_cs_n``. ``spi_cs_n`` must be high when ``rst_n``
rises. If it is low, the rising edges of ``sclk`` after the rise are taken as a
new frame. The toggles of the SPI handshake are cleared by ``rst_n`` alone.

The minimum length of ``rst_n`` low is 8 ``clk_adc`` cycles (91 ns), with
``clk_adc`` running, which clears the reset synchronizer, the capture registers
and the handshake. A reset of the ``sclk`` domain alone (``spi_cs_n`` high)
ends the frame in progress. A write whose last data bit has not been clocked
is dropped, a read ends, and nothing else changes.

``trigger`` passes a two-flop synchronizer. A trigger that rose at least one
``clk_adc`` period (11.4 ns) before ``rst_n`` rises is not an edge, and one
that rises later may be taken as one. Only a rising edge after the rise arms
the countdown. The synchronizer and the edge detector follow the pin through
reset, so a pulse that rises and falls while ``rst_n`` is low is ignored as
well.

In test mode (``test_mode`` high) the ``sclk`` flops take ``clk_adc`` through
``bpm_clock_mux`` and the reset synchronizer is bypassed.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - what is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - 88.05 MHz core, SPI, stream and ADC ports
   * - ``mbist``
     - as ``func``, BIST enable set
     - the BIST paths into the macros at 88.05 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - scan shift and capture at 20 MHz on the ``clk_adc`` pad

Four scan chains enter on ``adc_a[0]``, ``adc_b[0]``, ``adc_c[0]`` and
``adc_d[0]`` and leave on ``out_data[0]`` to ``out_data[3]``. With
``test_mode`` high the test multiplexers in ``bpm_core`` put the chain outputs
on those pins. The chains are stitched by the flow in placement order.

Clock tree
~~~~~~~~~~

The core clock enters at the ``clk_adc`` pad on the west side and runs through
five ``sg13g2_buf_16`` trunk buffers to the middle of the core, where the
register tree starts. The tree builder makes it an H-tree of seven levels,
with 15 to 16 buffers from its root to a register. Three kinds of branch hang
on it: the 16 clock gates of the pilot mask (``u_mask``), the SPI clock mux
(``u_spi_clock_mux``), and one clock buffer for each SRAM. The SRAM clock pins
lead the register mean by about 0.5 ns, which the macro read path needs
(section Timing budgets). ``clk_out`` is the inverted core clock behind three
delay cells.

The table gives the clock latency of each branch on the final layout (run
``release-1``, ``make check-skew``), as the lowest to the highest over its
sinks, with sign-off's parasitics and the 5% derates of the constraints. The
``mbist`` mode clocks every branch as ``func`` does.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - register tree from the ``clk_adc`` pad
     - 4,970
     - 3.216 to 3.996
     - 2.021 to 2.497
     - 1.365 to 1.679
   * - through the 16 ``u_mask`` clock gates
     - 512
     - 3.376 to 3.492
     - 2.132 to 2.204
     - 1.440 to 1.489
   * - SRAM clock pins
     - 30
     - 2.887 to 3.119
     - 1.808 to 1.957
     - 1.215 to 1.319
   * - ``sclk`` through ``u_spi_clock_mux`` (``func``, ``mbist``)
     - 136
     - 2.082 to 2.101
     - 1.311 to 1.326
     - 0.878 to 0.892
   * - ``clk_adc`` through ``u_spi_clock_mux`` (``shift``)
     - 136
     - 3.373 to 3.392
     - 2.117 to 2.132
     - 1.429 to 1.443
   * - ``clk_out`` pad input
     - 1
     - 5.987
     - 3.748
     - 2.529

.. list-table::
   :header-rows: 1

   * - core clock registers
     - slow
     - typical
     - fast
   * - skew, ``func`` and ``mbist`` (5,482 registers)
     - 0.780 ns
     - 0.477 ns
     - 0.315 ns
   * - skew, ``shift`` (5,618 registers, with the ``sclk`` flops)
     - 0.780 ns
     - 0.477 ns
     - 0.315 ns
   * - SRAM pins ahead of the register mean
     - 0.467 ns
     - 0.294 ns
     - 0.197 ns

The skew is the spread of the clock latency over the edge-triggered registers
of ``clk_adc``, with the SRAM pins and the scan lockup latches left out. The
``sclk`` registers are timed against ``sclk`` in ``func`` and ``mbist`` and do
not count there.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port A
     - port B
   * - ``u_gain_a`` .. ``u_gain_d``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - read every cycle
     - update write, SPI access
   * - ``u_acc_x``, ``u_acc_y``, ``u_acc_s``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - read every cycle, stream read in the pause
     - write every cycle while accumulating
   * - ``u_pm``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - one write a turn, SPI read in any other cycle
     -

Each instance is a ``bpm_sram_2p`` or ``bpm_sram_1p`` wrapper in ``bpm_core``.
``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks to all ones. Read data
is registered in flops at the macro's pin edge, with nothing else in that path.

MBIST
~~~~~

MBIST runs through the BIST ports of the macros. One sequencer runs March C- on
all eight macros at once at 88.05 MHz:
{up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up or down (r0)}, with the data background 0 and its inverse all ones.
On the two-port macros it runs twice. Pass 1 writes through port B and reads
through port A, the directions that the function uses, and pass 2 writes
through port A and reads through port B. The single-port macro runs March C-
once, which takes longer than both passes of the others. A fail in either
pass is reported.

The macro datasheets allow no read or write in the cycle before and the cycle
after ``*_BIST_EN`` changes, with ``*_MEN`` and ``*_BIST_MEN`` low. The
sequencer therefore holds both enables low on both ports of all eight macros,
the gain lanes' reads included, for two cycles on each side of each
``*_BIST_EN`` edge that MBIST itself makes at its start and end, and only then
starts the March sequence. A reset during MBIST clears ``*_BIST_EN`` in the
cycle after a March access, outside that rule, so every macro's contents are
undefined after such a reset (interface guide, section MBIST). While MBIST runs,
accumulation, streaming and table updates stop, SPI table access is refused,
and table contents are lost. A running stream is cut off with ``out_valid``
low. MBIST stops the post-mortem words, a word still being formed included.
Accumulation, with ``acc_enable`` still set, and post-mortem words begin again
by themselves with the turn that starts at the first or second bucket 0 after
MBIST ends.

For testing the comparators, ``MBIST_CTRL`` can invert bit 0 of the word written
to entry 5 of one chosen macro in the first element of pass 1, so that the
following read fails at entry 5.

Ports and pads
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pads
     - budget
   * - ADC
     - ``clk_adc``, ``adc_marker``, ``adc_a[11:0]`` .. ``adc_d[11:0]``
     - sg13g2_IOPadIn
     - input 5.0 ns max, 1.0 ns min to ``clk_adc`` at the pin
   * - stream
     - ``clk_out``, ``out_data[7:0]``, ``out_valid``
     - sg13g2_IOPadOut16mA
     - 5.0 ns setup, 1.0 ns hold at the receiver against ``clk_out``, 10 pF
   * - SPI
     - ``sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - sg13g2_IOPadIn, sg13g2_IOPadTriOut16mA for ``spi_miso``
     - 20 ns each way against ``sclk``, 9.5 pF on ``spi_miso``
   * - control
     - ``rst_n``, ``trigger``
     - sg13g2_IOPadIn
     - asynchronous
   * - test
     - ``test_mode``, ``scan_en``
     - sg13g2_IOPadIn
     - static in ``func`` and ``mbist``

The ring has 86 pads: 68 signal pads, five core VDD, five core VSS and four
IOVDD and IOVSS pairs.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) a stage has 11.357 ns less 0.34 ns of setup
uncertainty, about 0.37 ns of scan-flop setup and the 5% derate, which leaves
about 10.3 ns of logic. Each multiply of up to 18 x 18 bits takes two stages.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - two-port macro read to its data register
     - 6.56 ns access (6.9 ns derated) in 11.357 ns leaves about 3.7 ns after
       uncertainty and setup, or 4.2 ns with the macro clocked 0.5 ns early
   * - single-port macro read to its data register
     - 9.0 ns access (9.45 ns derated) leaves about 1.2 ns, or 1.7 ns with the
       early macro clock
   * - macro address and enable hold
     - 0.85 ns at slow, repaired with delay cells outside the pin-edge halos
   * - macro data and mask hold
     - 1.03 ns at slow and 0.40 ns at fast
   * - ADC input to capture register
     - 5.0 ns max input delay leaves about 6 ns. Hold is repaired on these
       inputs at both corners, because the 1.0 ns min input delay is shorter
       than the pad and tree insertion (1.5 to 2 ns)
   * - stream output to the receiver
     - data launched on the rising ``clk_adc`` edge through the 16 mA pad (about
       4.2 to 4.5 ns into 10 pF). ``clk_out`` is the inverted clock through the
       same pad type with about 1.5 ns of added delay, which centers the window
       at about 1.2 ns of setup and 2.5 ns of hold margin at the slow corner
   * - ``spi_mosi`` and ``spi_cs_n``
     - 20 ns input delay leaves about 28 ns to the next rising ``sclk`` edge
   * - ``spi_miso``
     - launched on the rising edge with 20 ns output delay, which leaves about
       25 ns for the clock insertion, the flop and the pad

In the ``shift`` mode the tester is assumed to apply inputs 2 to 10 ns after
the rising ``clk_adc`` edge and to sample outputs 10 ns before the next one.
These scan budgets are the project's, because the specification's limits give
none.

Floorplan
---------

The die is set by the pad ring. The IHP pad is 80 um wide and 180 um deep, and
the bond pad, seal-ring offset and 180 um corner add 320 um at each end of a
side. The west side has 28 pads and four 5 um fillers beside its supply pads,
2,260 um in all, so the die is 2,900 um high. The north side has 26 pads and
three fillers, 2,095 um, so the die is 2,735 um wide. East and south carry
fewer pads at pitches of 130 and 135 um.

.. list-table::
   :header-rows: 1

   * - side
     - pads, in placement order
   * - west (south to north, 28)
     - ``adc_a[0..11]``, VDD, ``clk_adc``, ``adc_marker``, VSS, ``adc_b[0..11]``
   * - north (west to east, 26)
     - ``adc_c[0..11]``, VDD, VSS, ``adc_d[0..11]``
   * - east (south to north, 17)
     - IOVSS, IOVDD, ``trigger``, ``out_valid``, ``out_data[0..7]``, ``clk_out``,
       VSS, VDD, IOVDD, IOVSS
   * - south (west to east, 15)
     - VSS, VDD, ``rst_n``, ``sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       IOVDD, IOVSS, ``test_mode``, ``scan_en``, VDD, VSS, IOVDD, IOVSS

The core box is 1,999.68 x 2,158.38 um at (367.68, 370.44) on the die, which
leaves a 47.5 um band for the core rings inside the pads. The macros take
1.55 mm2, their halos (40 um on pin edges, 20 um elsewhere) and the keep-out
leave 2.30 mm2 free for standard cells. At the ceiling of 54% that area would
hold 1.24 mm2 of cells, far more than the design needs, so the die is
pad-limited and the utilization comes out near 36%.

Core coordinates have their origin at the core's southwest corner. R0 puts the
macro pins (Metal2, along the long bottom edge) facing south, MX facing north.
No macro is rotated by 90 degrees.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - pin edge faces
   * - ``u_gain_c``
     - R0
     - (0, 1938)
     - the C lane, below it
   * - ``u_gain_b``
     - MX
     - (0, 1280)
     - the B lane band, shared with C
   * - ``u_gain_a``
     - R0
     - (0, 760)
     - the A lane, above the SPI block
   * - ``u_gain_d``
     - R0
     - (1314, 1938)
     - the D lane, below it
   * - ``u_acc_x``
     - MX
     - (1314, 1407)
     - the band shared with the D lane
   * - ``u_acc_y``
     - R0
     - (1314, 1147)
     - the accumulate and stream band
   * - ``u_acc_s``
     - MX
     - (1314, 667)
     - the same band
   * - ``u_pm``
     - MX
     - (460, 0)
     - the post-mortem logic above it

The keep-out is a 333.28 um square (a sixth of the core width) at the core's
southeast corner. It holds a hard placement blockage, routing and fill
blockages on every layer, and no straps. No macro comes within 40 um of it.
Signals route on Metal1 to Metal5; TopMetal1 and TopMetal2 carry only the grid
and the rings.

Two gaps face no macro pins: the one between ``u_gain_a`` and ``u_gain_b``
(core y 980 to 1280) and the pocket south of ``u_acc_s``. Logic placed there
can reach a macro only across another one. The global placer therefore sees
soft blockages over both, and they are lifted for legalization.

Synthesis merges the equal port registers of the four gain lanes and of the
MBIST collars, and one register then drives pins on several macros. Every SRAM
input whose driver stands more than 100 um away is therefore driven by a
``sg13g2_buf_4`` just outside the pin-edge halo of the macro (464 in run
``full-3``).

Power grid
----------

There is one core supply, VDD and VSS at 1.2 V, fed from five VDD and five VSS
pads, and the 3.3 V pad ring. The ``VDD!`` and ``VDDARRAY!`` pins of every
macro go to VDD.

.. list-table::
   :header-rows: 1

   * - element
     - layers and size
   * - core rings
     - 10 um lines, 5 um apart, TopMetal2 on north and south, TopMetal1 on east
       and west, in the band between the pads and the core box
   * - pad connections
     - 65 um straps from each core supply pad to its ring
   * - core mesh
     - 5 um TopMetal1 straps north to south and 5 um TopMetal2 straps east to
       west, one VDD and one VSS strap every 100 um, via stacks to the Metal1
       followpins
   * - over each SRAM
     - 2 um Metal5 strap pairs every 50 um across the Metal4 supply pins of the
       macro, with one pair inside the pin-edge band of short ``VDD!`` stubs.
       They take about 11% of the Metal5 tracks over a macro.
   * - keep-out
     - no strap enters it, and the rings carry the current of the southeast
       quadrant around it

TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run
side by side for more than 50 um (the kit's rule TM2.bR).

The grid is sized for the larger of two workloads: the peak functional
workload (all seven two-port tables read every cycle, three accumulator writes
and four gain writes in every pilot bucket, capture running) and MBIST on all
eight macros with both ports of every two-port macro active. From the typical
Liberty energies the SRAMs draw about 36 mW in the first and 60 mW in the
second, and with the clock network (13 to 15 mW) and logic the estimate is
65 mW and 95 mW. At 1.25 times 95 mW each rail carries about 99 mA, about
20 mA a pad.

Static drop is linear in the load, so the target of 2% at 1.25 times the peak
power equals 1.6% at the peak, which is the limit that sign-off applies. The
grid's estimate with the pads as the only sources, 1.25 times 95 mW spread over
the placed cells and the macros, is 0.66% on VDD and 0.68% on VSS. The pad
straps carry about 0.4 mA/um against 11.2 mA/um allowed, and the worst current
density of the estimate is on Metal1 next to the ring feeds, at 62% of the
allowance of 70% of the technology LEF's limit. These figures rest on an
estimate of the load, not on gate-level power.

On the layout of the corrected RTL (run ``release-1.1b``) the workload draws
92.38 mW at the typical corner in the project's IR check, against 92.69 mW in
sign-off's power check. The pads take 17.44 mW, mostly from IOVDD, and the
core grid 74.94 mW. MBIST on all eight macros puts 73.47 mW on the core grid,
so the workload is the peak. The IR check judges the Metal1 rails on a
solution in which each cell's supply pin spreads its current over the rail
under it, since the grid solver joins the pin to every rail node under it and
so shorts the rail. At 1.25 times the core-grid load the static drop is
0.684% on VDD and 0.723% on VSS, and the worst current density is 55.5% of the
allowance, on a VSS Metal1 rail near the west VSS pad. Every via and upper
strap stays below 21% (run record *Release 1.1*). These figures rest on the
kit's typical SRAM views and are estimates.

Decoupling
----------

The peak workload takes about 0.71 nC from the core grid in each cycle (74.62 mW
at 1.2 V and 88.05 MHz), most of it within the first nanoseconds after the
clock edge, and the package and bond wires supply little of that charge within
one cycle. The free sites of the rows therefore hold decoupling cells.

The route stage fills the free sites with ``sg13g2_decap_8`` after the repair on
the global routes and before detailed routing. Plain fillers take the sites
where an ECO or an antenna repair must be able to place or widen a cell:

* 15 um to either side of the smaller clock buffers (``sg13g2_buf_1`` to
  ``sg13g2_buf_4``, inverters and delay cells on clock nets), which the ECO
  widens to ``sg13g2_buf_8``,
* the SRAM pin-edge bands, 80 um deep and 20 um wider than the macro on each
  side, where the hold cells and diodes of the macro inputs go,
* the right-hand end of every gap between two cells, at least one decap wide,
  for the cell that a resize or a diode pushes along the row,
* any gap too narrow for a decap.

The decaps are placed with the status LOCKED, because the kit's LEF makes them
spacer cells and ``remove_fillers`` deletes every unlocked spacer cell in each
antenna round and ECO pass. No decap is added after detailed routing. The route
stage records their count in the database, and the ECO, sign-off ECO and finish
stages stop if the count has changed.

Decaps are physical cells. They count neither in the core utilization nor in
the cell count, and the netlists leave them out.

The gate capacitance of one ``sg13g2_decap_8`` is 48.0 fF from the gate area of
its transistors in the kit's cell netlist and the oxide thickness of the
low-voltage device models, and 35.5 fF from a small-signal simulation of the
cell at 1.2 V. ``make decap-report`` gives the count, area and capacitance by
region, the leakage they add, and a first-droop estimate, dV = Q / C for the
charge of one cycle against the decaps alone. That estimate leaves out the
package, the bond wires and the grid's resistance and inductance, and no dynamic
drop analysis is run.

Spare cells
-----------

Spare cells let a later metal-only change add or fix logic without new base
layers. The placement stage adds one cluster on each 250 x 250 um tile of the
core whose middle lies outside the macros, halos and keep-out and which holds
at least eight registers. The cluster goes beside the register nearest the
tile's middle, so that its flops share that register's leaf of the clock tree.

.. list-table::
   :header-rows: 1

   * - cells of one cluster
     - count
   * - ``sg13g2_nand2_1``
     - 4
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_a21oi_1`` (``sg13g2_o21ai_1`` in alternate tiles)
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_dfrbp_1``, non-scan, with reset
     - 2
   * - ``sg13g2_tielo``, at most eight inputs each
     - 4
   * - ``sg13g2_tiehi``, for the two resets
     - 1

Every data input is tied low and every reset high, and every output is left
open. The spares are created after the scan chains are stitched, so no chain
takes a spare flop. The clock pins of the spare flops join ``clk_adc_core``
before the tree is built, and the tree builder balances them with the other
registers. A later connection then needs no new clock branch against the hold
margin. dont_touch is set on the spare gates and their tie nets, and not on the
flops, because the tree builder does not take a dont_touch flop. The spare
cells are named ``spare_COLUMN_ROW_KIND_INDEX``, and ``make views`` writes a
table of them by cell, name and place (integration notes, section Spare
cells).

RTL freeze
----------

The RTL is frozen at commit 0aa8e2b. It differs from the first freeze
(e1b7232) only in the post-mortem unit and its trigger synchronizer (run record
*Post-mortem corrections*). Comments in the MBIST sequencer, its collars and
the macro wrappers changed after it, and synthesis gives the same netlist
byte for byte (run record *Reset during MBIST*). A later change of the RTL
needs a reason from a report, a review or a failing test, given in its commit
message and in the run records.

The first full pass showed that the 16 mA three-state pad on ``spi_miso``
has delay tables that end at 10 pF at the pad, below a 10 pF board load plus
the 0.25 pF of the pad itself. Every three-state and bidirectional pad of the
kit (4, 16 and 30 mA) is characterized up to 10 pF on its output and enable
arcs, and a two-state pad would drop the high impedance that a shared SPI bus
needs. The board budget for the MISO line is therefore 9.5 pF in every mode,
for the trace, the receiver and the three-stated pads of the other chips
together (finding R12 of the *Chervil-BPM design review*).
The RTL does not change for it.
