Chervil-BPM interface
=====================

``bpm_chip`` takes four electrode samples and a bucket marker every
``clk_adc`` cycle, sends its accumulated tables on an 8-bit stream port, and is
controlled through registers on an SPI port. The arithmetic behind the results
is given in the specification (*Chervil-BPM specification*, sections Data flow
and Clocks, resets and modes).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_adc``
     - in
     -
     - core clock, 88.05 MHz, forwarded by the ADCs
   * - ``adc_a[11:0]`` .. ``adc_d[11:0]``
     - in
     - ``clk_adc`` rising
     - electrode samples, unsigned, with ``adc_a[0]`` .. ``adc_d[0]`` also
       used as scan inputs 0 to 3
   * - ``adc_marker``
     - in
     - ``clk_adc`` rising
     - high with the samples of bucket 0
   * - ``clk_out``
     - out
     -
     - ``clk_adc`` inverted and delayed, forwarded with the stream
   * - ``out_data[7:0]``
     - out
     - ``clk_out`` rising
     - stream byte, with ``out_data[3:0]`` used as scan outputs 0 to 3 in test
       mode
   * - ``out_valid``
     - out
     - ``clk_out`` rising
     - high with each stream byte
   * - ``sclk``
     - in
     -
     - SPI clock, 20 MHz at most, only inside a frame
   * - ``spi_cs_n``
     - in
     - asynchronous
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``sclk`` rising
     - SPI data in
   * - ``spi_miso``
     - out, three-state
     - ``sclk`` rising
     - SPI data out, driven only while ``spi_cs_n`` is low
   * - ``rst_n``
     - in
     - asynchronous
     - reset, active low
   * - ``trigger``
     - in
     - asynchronous
     - post-mortem trigger, rising edge
   * - ``test_mode``
     - in
     - static
     - 0 in use, 1 for scan test
   * - ``scan_en``
     - in
     - static
     - 0 in use, 1 shifts the scan chains in test mode

Input timing is 5.0 ns max and 1.0 ns min after the rising edge of ``clk_adc``
at the pin. The receiver of the stream needs 5.0 ns setup and 1.0 ns hold at
the rising edge of ``clk_out``, with 10 pF on each output. SPI inputs and
``spi_miso`` have 20 ns each way against ``sclk``. The board may load
``spi_miso`` with at most 9.5 pF.

SPI frames
----------

SPI runs in mode 0, in which ``sclk`` idles low and ``spi_mosi`` is sampled
on its rising edges. ``spi_miso`` changes on rising edges, and you sample it
on the next rising edge. A frame starts when ``spi_cs_n`` falls and ends when it
rises. Bits go most significant first. Leave ``spi_cs_n`` high for at least
100 ns between frames.

.. list-table::
   :header-rows: 1

   * - rising edges
     - write frame
     - read frame
   * - 1
     - 1
     - 0
   * - 2 to 16
     - address [14:0]
     - address [14:0]
   * - 17 to 24
     - data [31:24]
     - turnaround, ``spi_miso`` low
   * - 25 to 48
     - data [23:0]
     - data [31:8] sampled on ``spi_miso``
   * - 49 to 56
     -
     - data [7:0] sampled on ``spi_miso``

A write takes effect within 6 ``clk_adc`` cycles of the 48th rising edge. A
write frame that ends before its 48th rising edge is dropped. A read frame may
end at any time. Rising edges after the 48th of a write frame and after the
56th of a read frame are ignored. ``spi_miso`` is low from the start of the
frame until it carries data. Because the read value is taken from the register
in the core within the turnaround, ``clk_adc`` must be running and ``sclk``
must be no faster than 20 MHz.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Bits not listed read 0, and write-only registers read 0. Reset values apply
after every ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x42504D01
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``acc_enable``, [1] ``lms_enable``, [2] ``pm_enable``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``locked``, [1] ``marker_error``, [2] ``marker_missing``,
       [3] ``accumulating``, [4] ``streaming``, [5] ``tbl_busy``,
       [6] ``tbl_error``, [7] ``mbist_running``. Bits 1, 2 and 6 are sticky
       and are cleared by writing 1 to them.
   * - 0x03
     - ``TURNS``
     - RW
     - 15
     - [15:0] N - 1, turns an accumulation; values below 15 act as 15
   * - 0x04
     - ``KX``
     - RW
     - 0x4000
     - [15:0] signed X coefficient
   * - 0x05
     - ``KY``
     - RW
     - 0x4000
     - [15:0] signed Y coefficient
   * - 0x06
     - ``PILOT_REF``
     - RW
     - 0
     - [15:0] pilot reference, ADC units with two fraction bits
   * - 0x07
     - ``LMS_STEP``
     - RW
     - 0
     - [15:0] LMS step ``mu``
   * - 0x08
     - ``LMS``
     - RW
     - 0
     - [4:0] ``shift`` (above 16 acts as 16), [11:8] ``k`` (above 11 acts as 11)
   * - 0x09
     - ``PM_POST``
     - RW
     - 0
     - [10:0] turns written after a trigger before the buffer freezes
   * - 0x0A
     - ``PM_SELECT``
     - RW
     - 0
     - [8:0] bucket recorded in the post-mortem word
   * - 0x0B
     - ``PM_THRESHOLD``
     - RW
     - 0
     - [15:0] sum threshold for the fill average
   * - 0x0C
     - ``PM_STATUS``
     - R
     - 0x7FF
     - [10:0] ``last`` entry written, [16] ``frozen``, [17] ``triggered``
   * - 0x0D
     - ``PM_ARM``
     - W
     -
     - any write clears ``frozen`` and ``triggered``
   * - 0x10
     - ``TBL_ADDR``
     - RW
     - 0
     - [10:0] entry, [14:12] table: 0 to 3 gain A to D, 4 post-mortem
   * - 0x11
     - ``TBL_WDATA``
     - RW
     - 0
     - word for a gain-table write
   * - 0x12
     - ``TBL_CMD``
     - W
     -
     - [0] write (1) or read (0), [1] add 1 to the ``TBL_ADDR`` entry after
       the access. A write to this register starts the access.
   * - 0x13
     - ``TBL_RDATA``
     - R
     - 0
     - read word, or post-mortem bits [31:0]
   * - 0x14
     - ``TBL_RDATA_HI``
     - R
     - 0
     - post-mortem bits [63:32]
   * - 0x15
     - ``TBL_STATUS``
     - R
     - 0
     - [8:0] bucket whose update the last access dropped, [16] that bucket is valid
   * - 0x20 .. 0x2F
     - ``PILOT_MASK``
     - RW
     - 0
     - bit j of word w marks bucket 32w + j as a pilot bucket
   * - 0x30
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] write 1 to start, reads 0; [8] ``inject``; [18:16] macro for ``inject``
   * - 0x31
     - ``MBIST_STATUS``
     - R
     - 0
     - [0] ``running``, [1] ``done``, [15:8] fail, one bit a macro
   * - 0x38 .. 0x3F
     - ``MBIST_FAIL``
     - R
     - 0
     - one a macro, with [10:0] first failing entry, [16] pass (0 first,
       1 second), [31] a fail was seen
   * - 0x40
     - ``STREAM_SEQ``
     - R
     - 0
     - [15:0] sequence number of the next stream

Macros are numbered 0 to 7 in this order: ``u_gain_a``, ``u_gain_b``,
``u_gain_c``, ``u_gain_d``, ``u_acc_x``, ``u_acc_y``, ``u_acc_s``, ``u_pm``.

Table access
------------

Set ``TBL_ADDR`` (and ``TBL_WDATA`` for a write), then write ``TBL_CMD``.
``tbl_busy`` is set from the command until the access ends. The access uses
the address and data as they were at its command, so you may write the next
``TBL_WDATA`` while it is busy. With ``TBL_CMD`` bit 1 set, the entry field of
``TBL_ADDR`` counts up by one after the access (wrapping at 2048), which lets
you fill a table with two frames an entry. If you write ``TBL_ADDR`` while
``tbl_busy`` is set, the count-up of the access may apply to the value that
you wrote (the order is free). A gain access leaves ``TBL_RDATA_HI``
unchanged.

A command written while ``tbl_busy`` is set, a write to the post-mortem
buffer, a table number above 4, an entry beyond the table, or any command
while MBIST runs is refused. A refused command sets ``tbl_error`` and does
nothing else.

.. list-table::
   :header-rows: 1

   * - access
     - how it is served
     - worst case, from the command taking effect
   * - gain read, entry below 324
     - port A data when the pipeline reads that bucket
     - 330 cycles, or 661 when a marker out of place arrives while it waits.
       With further markers out of place, within 661 cycles of the last one.
   * - gain write, entry below 324
     - port B in the update write slot of the bucket, 7 cycles after its
       read. Only the addressed table's update of that bucket is dropped for
       the turn, and that lane's LFSR still advances.
     - 337 cycles, or 661 when a marker out of place arrives while it waits.
       With further markers out of place, within 661 cycles of the last one.
   * - gain read or write, entry 324 to 511
     - the next port B cycle, and an update due in that cycle is dropped for
       the turn
     - 4 cycles
   * - post-mortem read
     - the next cycle without a post-mortem write
     - 4 cycles

A gain read below 324 is served at the first read of its bucket captured at
the pins no more than 1 cycle before the 48th rising edge of its command. A
gain write below 324 takes the write slot of the first read of its bucket
captured no more than 7 cycles before that edge. Because the command passes a
synchronizer, a read of the bucket captured up to 2 cycles before the edge (8
for a write) may serve the access as well.

An access that took a write slot from an update that had started reports that
bucket in ``TBL_STATUS``, also when a marker out of place would have dropped the
update anyway.

An access that is waiting when MBIST starts still ends within its worst case.
Its read word and ``TBL_STATUS`` are then undefined, a write is lost, and the
count-up applies.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI write and LMS update of one bucket
     - the SPI word is written, the update of that turn is dropped and reported
   * - SPI access to entries 324 to 511 and an update in the same cycle
     - the access wins, the update is dropped and reported
   * - SPI read of a gain entry and its update
     - the read returns the word as read by the pipeline in that turn
   * - post-mortem write and SPI read
     - the write goes first. A read of the entry written in that turn returns
       the old or the new word (the order is free).
   * - stream read and accumulation
     - cannot meet, because the stream runs only while accumulation pauses
   * - write of ``CTRL``, ``KX``, ``KY``, ``PILOT_REF``, ``LMS_STEP``,
       ``LMS``, ``PM_SELECT``, ``PM_THRESHOLD`` or ``PILOT_MASK`` and the
       pipeline
     - takes effect at some bucket of the turn in progress, and which bucket
       is free. An update under way may take each of ``PILOT_REF`` and
       ``LMS_STEP`` old or new, and its ``k``, its ``r2`` mask and its
       ``shift`` each from the old or the new ``LMS``.
   * - trigger and post-mortem write
     - the word may count in the countdown or not (the order is free)
   * - MBIST start and traffic
     - MBIST stops updates, accumulation, post-mortem words and the stream,
       refuses table access and loses the tables. Registers stay accessible.
   * - MBIST start while MBIST runs
     - ignored

Stream
------

A stream is 8 header bytes and 3,888 data bytes, one byte a cycle with
``out_valid`` high. The format is in the specification (section Stream).

Resets
------

While ``rst_n`` is low, no port accepts a transfer. ADC samples and SPI frames
are ignored, ``out_valid`` is low, and ``spi_miso`` is high impedance unless
``spi_cs_n`` is low. ``rst_n`` must be low for at least 8
``clk_adc`` cycles with ``clk_adc`` running, and ``spi_cs_n`` must be high when
it rises. The first SPI frame may start 100 ns after ``rst_n`` rises. The
first sample taken is that of the third or fourth rising edge of ``clk_adc``
after ``rst_n`` rises.

A reset sets every register to its reset value, clears the pilot mask, ends
the stream and returns the bucket counter to the unlocked state. The gain,
accumulator and post-mortem tables keep their contents. A table write in
flight when the reset acts is done whole or not at all, and no other word
changes.

Raising ``spi_cs_n`` resets the SPI frame logic alone. A write frame that has
not reached its 48th rising edge is dropped, and nothing else changes.

MBIST
-----

Write 1 to ``MBIST_CTRL`` bit 0. ``running`` is set until the test ends, then
``done`` is set. A macro's fail bit and ``MBIST_FAIL`` register are set when it
fails and are final at ``done``.
A full test takes 20,491 cycles (233 us) from the start to ``done``, a time
set by the single-port macro. A reset during MBIST ends it at once, and the
tables are then lost as well. Rewrite the gain tables afterwards.

MBIST stops the post-mortem words, a word still being formed included.
Accumulation, with ``acc_enable`` still set, and post-mortem words begin again
by themselves with the turn that starts at the first or second bucket 0 after
MBIST ends.

Set ``inject`` to check the comparators and the report path. The chosen macro
then fails at entry 5 in the first pass.
