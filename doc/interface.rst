Mercedario-DDP interface specification
======================================

Mercedario-DDP takes three detector channels from one ADC, filters and classifies every sample, keeps weak
candidates in a table indexed by polar position and sums them over later passes, and sends defect records out on
a 16-bit report port. The host configures it and reads its counters over SPI. This document gives what is seen at
every port and register, fully enough to verify the chip from it. Figures that depend on the filter length are
given for the build parameter ``TAPS`` (odd, 5 to 11).

Clocks and ports
----------------

All ports are the outer pins of the pad ring.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - own
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, asserted asynchronously
   * - ``adc_clk``
     - in
     - 1
     - own
     - ADC bus clock, 100 MHz nominal, asynchronous to ``clk``
   * - ``adc_frame``
     - in
     - 1
     - ``adc_clk``
     - high on the first beat of a sample set
   * - ``adc_data``
     - in
     - 18
     - ``adc_clk``
     - ADC beat
   * - ``spindle_index``
     - in
     - 1
     - async
     - one pulse a revolution
   * - ``angle_tick``
     - in
     - 1
     - async
     - one pulse an angle step
   * - ``spi_sck``
     - in
     - 1
     - own
     - SPI clock, 20 MHz at most, runs only inside a frame
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck``
     - SPI data out, always driven
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high, level
   * - ``rpt_clk``
     - out
     - 1
     - own
     - forwarded report clock, ``clk``/2 (17.39 ns)
   * - ``rpt_valid``
     - out
     - 1
     - ``rpt_clk``
     - high for the four beats of a record
   * - ``rpt_data``
     - out
     - 16
     - ``rpt_clk``
     - report beat
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation; 1 selects ``clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - scan chain outputs

In operation ``test_mode`` and ``scan_en`` are tied low and ``scan_in`` is don't care. ``scan_out`` is then
not specified.

Chip reset
----------

``rst_n`` low clears every register of the chip to the reset values below, empties all FIFOs and the report queue,
and marks the position invalid. ``rst_n`` is released synchronously inside each clock domain, so the chip
accepts its first SPI frame once ``spi_cs_n`` has been high for 100 ns after ``rst_n`` rises, and its first ADC
set once the table sweep that follows has ended (see `Core reset and table sweep`_). The host keeps ``spi_cs_n``
high while ``rst_n`` rises. The clocks may run or stop during the reset.

ADC bus
-------

Each sample set carries one 12-bit unsigned sample of each channel in two beats. ``adc_frame`` and ``adc_data``
are sampled on the rising edge of ``adc_clk``, which runs without pause while sets arrive.

.. list-table::
   :header-rows: 1

   * - beat
     - ``adc_frame``
     - ``adc_data[17:12]``
     - ``adc_data[11:6]``
     - ``adc_data[5:0]``
   * - first
     - 1
     - channel 1 bits 5 to 0
     - channel 0 bits 11 to 6
     - channel 0 bits 5 to 0
   * - second
     - 0
     - channel 2 bits 11 to 6
     - channel 2 bits 5 to 0
     - channel 1 bits 11 to 6

- A set is complete on a beat with ``adc_frame`` low that directly follows a beat with ``adc_frame`` high.
- A beat with ``adc_frame`` high that follows another one starts the set again, and the earlier first beat is
  discarded without a count. A beat with ``adc_frame`` low that does not follow a first beat is ignored.
- At the nominal rate every ``adc_clk`` cycle carries a beat, which gives 50 M sets/s. Idle cycles between sets
  are allowed, with ``adc_frame`` low.
- Complete sets enter an 8-set FIFO, two ``adc_clk`` edges after the edge that samples their second beat. A set
  that completes while the FIFO is full is dropped and counted in ``ADC_OVERFLOW``.
- The core takes one set from the FIFO every two ``clk`` cycles at most (57.5 M sets/s), and never stalls, so
  below that rate no set is lost.

Position
--------

``spindle_index`` and ``angle_tick`` are asynchronous. Each pulse must stay high for at least 20 ns and low for
at least 20 ns, and the rising edges of one input are at least 40 ns apart. A rising edge takes effect three to
four ``clk`` cycles after it arrives.

- The angle count is 16 bits. Every ``angle_tick`` edge adds one, modulo 65,536. Every ``spindle_index`` edge
  clears it to 0.
- The track count is 16 bits. Every ``spindle_index`` edge adds one, modulo 65,536. A write to ``TRACK_LOAD``
  sets it.
- Both counts are 0 after reset, and the position is invalid. The first ``spindle_index`` edge makes it valid.
  With an index and a tick in the same cycle the index wins, and the angle is 0. An index and a tick that arrive
  less than one ``clk`` period apart leave the angle at 0 or 1.
- Each set is tagged with the position as it stands after the ``clk`` edge at which the set leaves the FIFO.
  That edge comes 2 to 4 ``clk`` cycles after the set entered the FIFO, or 2 cycles after the set ahead of it if
  that is later. Its set index (coarse angle) is angle bits 15 to 7, and its fine angle is angle bits 6 to 0.
- While the position is invalid, every channel counts the set in ``SETS_SKIPPED`` and produces no record, and
  the candidate table is neither read nor written. The filters and the baselines still take the set.

Counted from the edge at which a set leaves the FIFO, ``SETS_PROCESSED`` and ``SETS_SKIPPED`` count it after 2
``clk`` cycles, and ``RECORDS`` and ``EVICTIONS_N`` count its record or eviction after 12. Its record enters the
report queue (``QUEUE_LEVEL``, ``IRQ_STATUS.record``) after 13 cycles at the earliest, or is counted in ``DROPS``
after 13.

Channel processing
------------------

The three channels are identical and have their own registers. Channel *N* uses the registers at
``0x10 + 0x10*N``.

Matched filter
~~~~~~~~~~~~~~

The filter is symmetric with ``TAPS`` taps. The coefficient registers ``COEFF_0`` to ``COEFF_M``, with
``M = (TAPS-1)/2``, give ``h[j] = h[TAPS-1-j] = COEFF_j`` as 10-bit two's-complement numbers. ``COEFF_M`` is the
centre tap. For set *n* with sample ``x[n]``:

.. code-block:: text

   acc[n] = sum over i = 0 .. TAPS-1 of h[i] * x[n-i]
   y[n]   = acc[n] >>> 8, saturated to -32768 .. 32767

Samples before the first set after a channel reset count as 0. The output ``y[n]`` is *primed* once the channel
has taken ``TAPS`` sets since it left reset, so the first primed output is that of the ``TAPS``-th set. With the
reset coefficients (centre 256, others 0) ``y[n] = x[n-M]``.

Haze baseline
~~~~~~~~~~~~~

The baseline ``b`` is a signed number with 8 fraction bits (24 bits in all). The corrected sample is
``c[n] = sat16(y[n] - (b >>> 8))``, using the baseline from before this set. Sets whose output is not primed
give ``c[n] = 0``, leave the baseline and the run count unchanged and are classified like any other set.

- The first primed output loads the baseline: ``b = y[n] * 256``, and that set gives ``c[n] = 0``.
- After that, a set with ``c[n] < LOW_THRESHOLD`` updates the baseline:
  ``b = b + ((y[n]*256 - b) >>> HAZE_SHIFT)``.
- A set with ``c[n] >= LOW_THRESHOLD`` adds one to a run count, which stops at 4,095, and a set below clears it.
  Relock is entered at the first set whose run count is at or above ``HAZE_RUN``, also when ``HAZE_RUN`` has
  been written below the current count. That set does not update the baseline. From the next set on, every set
  updates it by the rule above, whatever ``c[n]`` is, until the first set with ``c[n] < LOW_THRESHOLD``, which
  updates it and ends relock.
- ``HAZE_RUN = 0`` starts no relock. A relock in progress still ends at the first set below ``LOW_THRESHOLD``.

After a step up in the haze level the samples therefore stay candidates for ``HAZE_RUN`` sets, and then until
relock, which closes ``1/2^HAZE_SHIFT`` of the remaining gap a set, has brought the gap below ``LOW_THRESHOLD``.

Classifier
~~~~~~~~~~

Thresholds are unsigned and compared with the signed ``c[n]``.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``c[n] >= HIGH_THRESHOLD``
     - direct record (type 1); the table is only scrubbed
   * - ``LOW_THRESHOLD <= c[n] < HIGH_THRESHOLD``
     - candidate with amplitude ``a = c[n]``, merged into the table
   * - ``c[n] < LOW_THRESHOLD``
     - no candidate; the table is only scrubbed

``LOW_THRESHOLD`` must be at least 1.

Candidate table
~~~~~~~~~~~~~~~

Each channel has three ways of 512 entries. The set index selects one entry in each way. An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - ``valid``
     - entry in use
   * - 62:56
     - ``fine``
     - fine angle of the sample that allocated the entry
   * - 55:40
     - ``track``
     - track of the latest pass that contributed
   * - 39:36
     - ``hits``
     - passes that contributed, 1 to 15
   * - 35:21
     - ``peak``
     - highest amplitude seen on ``track``
   * - 20:0
     - ``sum``
     - sum of the peaks of the earlier passes, saturated at 2,097,151

For a set on track ``t`` with fine angle ``f``, each way's entry is judged as follows:

- ``age = (t - track) mod 65536``.
- The entry is *live* when ``valid`` is 1 and ``age <= TRACK_WINDOW``. An entry that is not live is free. An
  entry that lies ahead of the current track has a large age and is therefore free.
- The entry is *hit* when it is live and ``|f - fine| <= ANGLE_WINDOW``. The fine angle does not wrap, so
  candidates on either side of a set boundary never merge.

A candidate with amplitude ``a``:

1. If some way is hit, the lowest-numbered hit way is updated. On the same track (``age = 0``) the candidate may
   only raise the peak: ``peak = max(peak, a)``. On a later track the old peak joins the sum and the candidate
   starts the new pass: ``sum = sat(sum + peak)``, ``peak = a``, ``hits = min(hits + 1, 15)``, ``track = t``.
2. If after that update ``hits >= 2`` and ``sum + peak >= REPORT_THRESHOLD``, the channel emits a confirmed
   record (type 0) with amplitude ``sum + peak``, and the entry is cleared (``valid = 0``).
3. If no way is hit, a new entry ``{valid 1, fine f, track t, hits 1, peak a, sum 0}`` is written into the
   lowest-numbered free way. With no free way the way with the largest age (lowest-numbered on a tie) is
   overwritten, and ``EVICTIONS`` counts it.

A single pass can therefore never report on its own, however many samples it has inside the window.

Every set with a valid position also scrubs: each way whose entry is valid but not live, and which the steps
above do not write, is written with ``valid = 0``. Expired entries are thus removed on the next visit of their
set and cannot become live again when the track count wraps.

Sets are processed strictly in order. A set sees every update of the sets before it, including the set
directly before it on the same set index (same-set samples back to back give the same result as samples far
apart).

Core reset and table sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, after every release of ``CONTROL.core_reset`` and after every BIST run, each channel writes an
invalid entry into all 512 sets of its three ways (512 ``clk`` cycles). ``STATUS.core_busy`` is 1 from the
reset until the sweep has ended. Power-up contents and BIST patterns therefore never reach the merge.

The core is released at the fifth rising edge of ``clk`` after ``rst_n`` rises, and one ``clk`` cycle after the
write that clears ``core_reset`` takes effect. After a BIST run it is released one cycle after
``STATUS.bist_done`` is set, if ``core_reset`` is 0 by then. The sweep starts one cycle after the release, and
``STATUS.core_busy`` falls 513 cycles after the release. The ADC FIFO leaves reset one cycle later, and the
capture two ``adc_clk`` edges after that.

Records
-------

A record is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - confirmed record (type 0)
     - direct record (type 1)
   * - 63:62
     - ``type``
     - 0
     - 1
   * - 61:60
     - ``channel``
     - 0 to 2
     - 0 to 2
   * - 59:56
     - ``hits``
     - hits of the entry after the update
     - 0
   * - 55:40
     - ``track``
     - track of the set
     - track of the set
   * - 39:31
     - ``set``
     - set index of the set
     - set index of the set
   * - 30:24
     - ``fine``
     - fine angle of the set
     - fine angle of the set
   * - 23:0
     - ``amplitude``
     - ``sum + peak``
     - ``c[n]``

Each channel puts its records into its own 4-record FIFO in order. A record that finds that FIFO full is dropped
and counted in ``DROPS``. An arbiter moves one record a cycle from the channel FIFOs into the report queue, in
round-robin order over the channels that have one. Records of one channel leave in the order they were made; the
order between channels is free. While the queue (512 records) is full the arbiter moves nothing, so a queue that
stays full ends in records dropped at the channel FIFOs, and every dropped record is counted.

Report port
-----------

``rpt_clk`` is ``clk`` divided by 2. It is low while ``rst_n`` is low, first rises at the third rising edge of
``clk`` after ``rst_n`` rises and then runs with ``clk``, also while ``core_reset`` or BIST holds the report path.

A record leaves as four beats on ``rpt_data``, one each ``rpt_clk`` period, with ``rpt_valid`` high for all
four. Beat 0 carries record bits 63:48, beat 1 bits 47:32, beat 2 bits 31:16 and beat 3 bits 15:0. With no
record to send ``rpt_valid`` and ``rpt_data`` are 0. A record is launched at the first rising edge of ``rpt_clk``
at which the record ahead of it has ended and that comes at least 5 ``clk`` cycles after the record entered the
report queue. Records that wait in the queue are therefore sent without a gap, except while the arbiter writes a
record into the queue in every ``clk`` cycle. The port then waits, at most until the queue is full.

``rpt_valid`` and ``rpt_data`` change a quarter of the ``rpt_clk`` period (4.35 ns) after the rising edge of
``rpt_clk``. The board samples them on the rising edge of ``rpt_clk``, with a setup of 7.0 ns and a hold of
1.0 ns at the pins, into 10 pF.

SPI port
--------

The port is SPI mode 0 (clock idle low), most significant bit first. Every frame has exactly 48 bits, counted by
the rising edges of ``spi_sck`` from 1.

.. list-table::
   :header-rows: 1

   * - bits
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 1 for a read, 0 for a write
     - 0
   * - 2 to 8
     - register address, bits 6 to 0
     - 0
   * - 9 to 16
     - turnaround, 0
     - 0
   * - 17 to 48
     - write data, bits 31 to 0 (read: 0)
     - read data, bits 31 to 0 (write: 0)

- ``spi_mosi`` is sampled on the rising edge. ``spi_miso`` changes shortly after a rising edge, and the host
  samples it on the next rising edge: read data bit 31 is launched at edge 16 and sampled at edge 17.
- ``spi_cs_n`` falls at least 25 ns before edge 1 and rises at least 25 ns after edge 48. It stays high for at
  least 100 ns between frames. ``spi_miso`` is 0 outside a frame.
- A read returns the register's value at one ``clk`` cycle between edges 8 and 16, all 32 bits from that cycle.
  Reads have no side effect.
- A write takes effect within 8 ``clk`` cycles after edge 48.
- If ``spi_cs_n`` rises before edge 48, the frame is aborted: nothing is written, and the next frame starts at
  bit 1. ``spi_cs_n`` high clears the frame logic, so a frame with extra or missing clocks cannot disturb the
  next one.

Registers
---------

Registers are 32 bits wide at 7-bit addresses. Bits not listed read 0 and ignore writes, and addresses not
listed read 0 and ignore writes. The reset values are those after ``rst_n``. ``core_reset``, ``adc_reset`` and
BIST leave every RW register and every counter as it is.

.. list-table::
   :header-rows: 1

   * - access
     - meaning
   * - RO
     - read only, writes are ignored
   * - RW
     - read and write
   * - WO
     - write only, reads return 0
   * - W1C
     - writing 1 clears the bit, writing 0 leaves it
   * - W1
     - writing 1 starts an action, writing 0 does nothing, reads return 0

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x44445001
     - [31:0]
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW, W1
     - 0
     - [3:0]
     - resets, counter clear and BIST start (`CONTROL`_)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00000001
     - [5:0]
     - core and BIST state (`STATUS`_)
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0]
     - interrupt events (`Interrupt`_)
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0]
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x05
     - ``ANGLE_WINDOW``
     - RW
     - 4
     - [6:0]
     - largest fine-angle distance of a hit
   * - 0x06
     - ``TRACK_WINDOW``
     - RW
     - 2
     - [3:0]
     - largest age of a live entry
   * - 0x07
     - ``POSITION``
     - RO
     - 0
     - [31:16], [15:0]
     - track count, angle count
   * - 0x08
     - ``TRACK_LOAD``
     - WO
     - 0
     - [15:0]
     - loaded into the track count
   * - 0x09
     - ``ADC_OVERFLOW``
     - RO
     - 0
     - [31:0]
     - sets dropped at a full ADC FIFO
   * - 0x0A
     - ``QUEUE_LEVEL``
     - RO
     - 0
     - [9:0]
     - records in the report queue, 0 to 512
   * - 0x0B
     - ``TAPS``
     - RO
     - ``TAPS``
     - [3:0]
     - filter length of this build
   * - 0x0C to 0x0F
     - reserved
     - RO
     - 0
     -
     -

Channel registers
~~~~~~~~~~~~~~~~~

Channel *N* (0 to 2) has the same 16 registers at ``0x10 + 0x10*N`` plus the offset below, so channel 0 starts at
0x10, channel 1 at 0x20 and channel 2 at 0x30. ``M = (TAPS-1)/2``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
     - content
   * - 0x0
     - ``LOW_THRESHOLD``
     - RW
     - 100
     - [14:0]
     - candidate threshold, unsigned, at least 1
   * - 0x1
     - ``HIGH_THRESHOLD``
     - RW
     - 4000
     - [14:0]
     - direct-record threshold, unsigned
   * - 0x2
     - ``REPORT_THRESHOLD``
     - RW
     - 250
     - [20:0]
     - confirmation threshold of ``sum + peak``
   * - 0x3
     - ``HAZE_SHIFT``
     - RW
     - 6
     - [3:0]
     - baseline update shift
   * - 0x4
     - ``HAZE_RUN``
     - RW
     - 256
     - [11:0]
     - run length that starts relock, 0 starts none
   * - 0x5
     - ``BASELINE``
     - RO
     - 0
     - [31:0]
     - ``b >>> 8`` as 16 bits, sign-extended to 32
   * - 0x6 + j
     - ``COEFF_j``
     - RW
     - 256 for j = M, else 0
     - [9:0]
     - filter coefficient j, two's complement, for j = 0 to M
   * - 0x6 + j, j > M, up to 0xB
     - reserved
     - RO
     - 0
     -
     -
   * - 0xC
     - ``SETS_PROCESSED``
     - RO
     - 0
     - [31:0]
     - sets taken by the channel, skipped ones included
   * - 0xD
     - ``SETS_SKIPPED``
     - RO
     - 0
     - [31:0]
     - sets taken while the position was invalid
   * - 0xE
     - ``RECORDS``
     - RO
     - 0
     - [31:0]
     - records made, dropped ones included
   * - 0xF
     - ``DROPS``
     - RO
     - 0
     - [31:0]
     - records dropped at the channel FIFO

Eviction and BIST registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
     - content
   * - 0x40 + N
     - ``EVICTIONS_N``
     - RO
     - 0
     - [31:0]
     - live entries of channel *N* overwritten by a new candidate
   * - 0x43 to 0x47
     - reserved
     - RO
     - 0
     -
     -
   * - 0x48 + m
     - ``BIST_RESULT_m``
     - RO
     - 0
     - [31], [8:0]
     - result of macro m = 0 to 10 (0x48 to 0x52): fail, first failing address
   * - 0x53 to 0x7F
     - reserved
     - RO
     - 0
     -
     -

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - access
     - reset
     - function
   * - 0
     - ``core_reset``
     - RW
     - 0
     - 1 holds the datapath in reset (`Soft resets`_)
   * - 1
     - ``adc_reset``
     - RW
     - 0
     - 1 holds the ADC capture and FIFO in reset
   * - 2
     - ``counter_clear``
     - W1
     - 0
     - clears every counter
   * - 3
     - ``bist_start``
     - W1
     - 0
     - starts a BIST run (`Memory BIST`_)

Every write to ``CONTROL`` sets ``core_reset`` and ``adc_reset`` from bits 0 and 1. A write that clears the
counters or starts BIST must therefore carry the reset bits that are to stay as they are.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - reset
     - meaning
   * - 0
     - ``core_busy``
     - 1
     - the datapath is held in reset or the table sweep runs
   * - 1
     - ``position_valid``
     - 0
     - a ``spindle_index`` edge has arrived since the position tracker left reset
   * - 2
     - ``bist_busy``
     - 0
     - from an accepted BIST start to the end of the run
   * - 3
     - ``bist_done``
     - 0
     - a run has ended, until the next accepted start
   * - 4
     - ``bist_pass``
     - 0
     - all 11 macros passed the last run, until the next accepted start
   * - 5
     - ``bist_refused``
     - 0
     - a BIST start was refused, until the next accepted start

``bist_busy`` falls in the same cycle as ``bist_done`` and ``bist_pass`` are set.

POSITION and BIST_RESULT
~~~~~~~~~~~~~~~~~~~~~~~~

``POSITION`` returns the track count in [31:16] and the angle count in [15:0], both from the same ``clk`` cycle.
While the position is invalid it reads the counts as they stand, 0 after a reset (see `Position`_).

``BIST_RESULT_m`` has ``fail`` in bit 31 and the address of the first read that did not match in [8:0], in
March order. A passing macro reads 0. Macro *m* is assigned as in `Memory BIST`_. The result registers are
loaded at the end of each run, so during a run they still hold the previous run's results.

Counters
~~~~~~~~

Counters are 32 bits and wrap. ``CONTROL.counter_clear`` clears every counter (``SETS_*``, ``RECORDS``,
``DROPS``, ``EVICTIONS_*``, ``ADC_OVERFLOW``). Counters keep their values through ``core_reset``, ``adc_reset``
and BIST.

Configuration registers may be written while traffic runs. A set already inside a channel's pipeline may use
the old or the new value.

Register access
~~~~~~~~~~~~~~~

- A read takes all 32 bits from one ``clk`` cycle (`SPI port`_), so a counter read while it counts is never
  torn, and the two halves of ``POSITION`` belong together.
- A write has taken effect before the next frame reaches its read point, so a read in the next frame returns
  the written value, and frames take effect in the order they were sent.
- The host may access every register while ``core_reset``, ``adc_reset`` or BIST hold the datapath. A write
  to a configuration register is kept and used after the release. ``TRACK_LOAD`` is ignored while
  ``core_reset`` or a BIST run holds the core, because the position tracker is then in reset.
- No frame is accepted while ``rst_n`` is low. ``clk`` must run during every frame. With ``clk`` stopped a read
  returns no defined value, and a write is not guaranteed to take effect.

Interrupt
---------

Each ``IRQ_STATUS`` bit is set by its event, and ``IRQ_ENABLE`` has the enable of that event in the same bit.

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - event
   * - 0
     - ``record``
     - a record enters the report queue
   * - 1
     - ``drop``
     - a record is dropped at a channel FIFO, or a set at the ADC FIFO
   * - 2
     - ``bist_done``
     - a BIST run ends
   * - 3
     - ``bist_refused``
     - a BIST start is refused

Writing 1 clears a bit. An event in the same cycle as the clear wins, and the bit stays set. ``irq`` is high
while any bit is set whose ``IRQ_ENABLE`` bit is 1, one ``clk`` cycle after the status.

Soft resets
-----------

.. list-table::
   :header-rows: 1

   * - reset
     - held and emptied
     - kept
     - on release
   * - ``CONTROL.core_reset`` = 1
     - channels (filter history, baseline, pipeline, report FIFOs), arbiter, report queue, report port,
       position tracker, ADC capture and FIFO
     - registers, counters, ``IRQ_STATUS``, SPI
     - table sweep (512 cycles), then the channels and the ADC port run; position invalid until the next index.
       The position tracker runs from the release on, during the sweep too.
   * - ``CONTROL.adc_reset`` = 1
     - ADC capture and FIFO
     - everything else
     - the ADC port runs
   * - ``spi_cs_n`` = 1
     - SPI frame logic
     - a frame already handed over
     - the next frame starts at bit 1

- While a reset holds the ADC port, beats are ignored and nothing is counted. After the release, a set whose
  first beat arrives within 8 ``adc_clk`` cycles may be taken or ignored, but always whole. Later sets are taken.
- A record that is on the report port when ``core_reset`` is set is cut off. ``rpt_valid`` falls within two
  ``rpt_clk`` periods, and the board discards a record with fewer than four beats.
- Sets inside the FIFO when a reset holds it are lost without a count.
- A set or record that ``core_reset`` or a BIST start catches inside the core is lost. Whether it was counted
  (``SETS_*``, ``RECORDS``, ``DROPS``, ``EVICTIONS_*``, ``IRQ_STATUS.record`` and ``drop``) is free.

Memory BIST
-----------

BIST runs March C- on all 11 macros at once through their BIST ports, with solid backgrounds (all 0 and all 1)
and every bit written.

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

- Writing 1 to ``CONTROL.bist_start`` starts BIST when the same write sets ``CONTROL.core_reset`` to 1 and BIST
  is not already running. Otherwise the start is refused: ``STATUS.bist_refused`` and
  ``IRQ_STATUS.bist_refused`` are set, and a run in progress goes on unchanged. The other bits of a refused
  write take effect as in any ``CONTROL`` write. ``STATUS.bist_refused`` stays until the next accepted start.
- A run takes 5,120 accesses and about 44.6 us. ``STATUS.bist_busy`` is 1 for the whole run.
- The core stays in reset until the run has ended and the BIST ports have been idle for two cycles, whatever
  ``CONTROL.core_reset`` says. If ``core_reset`` is 0 by then, the table sweep follows and the channels run.
- At the end, ``STATUS.bist_done`` and ``IRQ_STATUS.bist_done`` are set, and each ``BIST_RESULT_m`` gives
  pass or fail and the first failing address. ``STATUS.bist_pass`` is 1 when all 11 passed.
  ``STATUS.bist_done`` is cleared by the next accepted start.
- After BIST the report queue is empty and the tables are swept before use.

.. list-table::
   :header-rows: 1

   * - m
     - macro
   * - 0 to 8
     - channel ``m/3``, way ``m mod 3``
   * - 9
     - report queue, low half
   * - 10
     - report queue, high half

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two sets on one set index back to back
     - the second sees the first's update, as if they were far apart
   * - report queue full and a new record
     - the record waits in its channel FIFO; it is dropped and counted only when that FIFO is full
   * - several channels with a record in one cycle
     - round robin; order between channels free
   * - a set completing at a full FIFO
     - dropped and counted in ``ADC_OVERFLOW``
   * - index and tick in one cycle
     - the index wins
   * - ``TRACK_LOAD`` and an index edge in one cycle
     - the track count takes the loaded value, and the index still clears the angle and makes the position valid
   * - ``TRACK_LOAD`` while ``core_reset`` or BIST holds the core
     - ignored
   * - a set taken around a ``TRACK_LOAD``
     - may carry the old or the new track
   * - configuration write while traffic runs
     - sets in flight may use either value
   * - SPI write of ``CONTROL.counter_clear`` and a counter event in one cycle
     - the counter is 0 afterwards; the event is lost
   * - read of a counter while it counts
     - all 32 bits from one ``clk`` cycle, with or without an event of that moment
   * - ``IRQ_STATUS`` clear and its event in one cycle
     - the bit stays set
   * - ``IRQ_ENABLE`` set for a bit that is already set
     - ``irq`` rises one ``clk`` cycle later
   * - two frames back to back
     - taken in the order sent, so a read returns the value written by every earlier frame
   * - frame while ``rst_n`` is low, or aborted by ``spi_cs_n``
     - no effect
   * - register write while ``core_reset``, ``adc_reset`` or BIST holds the datapath
     - taken, and used after the release
   * - BIST start while the core runs (``core_reset`` 0 in the same write)
     - refused, with ``bist_refused``, and the reset bits of the write are taken
   * - BIST start while a run is in progress
     - refused, with ``bist_refused``, and the run goes on to its normal end
   * - BIST start in the cycle in which a run ends
     - refused, and ``bist_done`` is still set. A start written after ``STATUS.bist_done`` reads 1 is accepted.
   * - ``core_reset`` cleared while BIST runs
     - the core stays in reset until BIST has ended
   * - ``counter_clear`` while BIST runs
     - the counters are cleared and the run goes on
   * - read of ``BIST_RESULT_m`` during a run
     - the previous run's result (0 after ``rst_n``)
