Mercedario-DDP design plan
==========================

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. Three detector channels
arrive from one ADC at 50 MS/s each. We filter each channel along the track, subtract the haze baseline and
classify every sample. Samples too weak to call on one pass are kept as candidates in a table indexed by polar
position and summed over later passes, because the spiral pitch is below the spot size and a defect crosses two
or three tracks. Defect records leave on a 16-bit report port, and the host configures the chip over SPI.

The chip is one flat level, ``ddp_chip``, in IHP SG13G2: the pad ring, 45,937 cells at first synthesis and 11 SRAM
macros, with the core clock at 115 MHz. What is seen at the pins and registers is specified in the interface
specification (``interface.rst``). The floorplan and power grid are derived in ``floorplan.rst``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``adc_capture``
     - ``adc_clk``
     - joins two beats into one 36-bit set
   * - ``sample_fifo``
     - ``adc_clk`` / ``clk``
     - 8 sets in flops, Gray pointers through two-flop synchronizers, counts overflow
   * - ``position_tracker``
     - ``clk``
     - synchronizes the index and tick inputs, keeps angle and track
   * - ``matched_filter`` (x3)
     - ``clk``
     - symmetric FIR, ``TAPS`` taps, pre-add of mirrored taps, (``TAPS``\ +1)/2 multipliers
   * - ``haze_baseline`` (x3)
     - ``clk``
     - seeded from the first output, tracks below the low threshold, relocks after a run
   * - ``classifier`` (x3)
     - ``clk``
     - two thresholds: candidate and direct record
   * - ``coincidence_engine`` (x3)
     - ``clk``
     - three-way candidate table, one 512x64 bank a way
   * - ``report_arbiter``
     - ``clk``
     - a 4-record FIFO a channel, round robin into the queue, counts drops
   * - ``report_queue``
     - ``clk``
     - 512 records in two 512x32 banks
   * - ``report_serializer``
     - ``clk``, ``clk_half_q``
     - four 16-bit beats a record, output flops on ``clk_half_q``
   * - ``spi_slave``
     - ``spi_sck``
     - 48-bit frames, toggle hand-off to the register file
   * - ``register_file``
     - ``clk``
     - configuration, counters, interrupt, BIST control and results
   * - ``mbist_sequencer``, ``mbist_collar`` (x11)
     - ``clk``
     - March C- on all macros in parallel through their BIST ports

Macros, clock gates, clock muxes and synchronizers sit behind wrappers (``sram_512x64``, ``sram_512x32``,
``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``).

Throughput
~~~~~~~~~~

A channel takes one set every two core cycles, which gives 57.5 M sets/s against the ADC's 50 M sets/s. The
three channels work in lockstep on the same set, so one FIFO read side serves them. The core never stalls the
FIFO: a full report path drops records and counts them instead. Below 57.5 M sets/s no set is lost. Above it the
FIFO fills and every set that completes at a full FIFO is counted in ``ADC_OVERFLOW``.

Candidate table pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single port, so a sample gets one read and one write in its two cycles: reads on one phase and
writes on the other. For sample *k* read at edge 2k:

- edge 2k: the banks latch the set index.
- edge 2k+1: the read data of the three ways is registered at the bank pins. The macro's clock-to-output is
  6.48 ns at the slow corner, so this register takes nothing else.
- cycle 2k+1 to 2k+2: compare. When sample *k-1* used the same set, its written set replaces the read data. The
  corrected entries are tested against the window and registered with the hit, free and oldest flags.
- cycle 2k+2 to 2k+3: merge. The new entries (update, allocation, clear after a report, and scrub of expired
  ways) are built from the corrected entries only and written at edge 2k+3.

Sample *k-1* writes at edge 2k+1, after sample *k* has read, so its whole post-update set is kept in a forward
register. Sample *k-2* has already written. No other hazard exists at one set per two cycles.

Each pass adds at most one contribution to an entry: a hit on the same track only raises the pass's peak, and
the old peak joins the sum when a later track hits. A weak pulse with several samples on one track therefore
never reports by itself. Every set also invalidates the expired ways that it read, so an entry cannot come back
to life when the 16-bit track count wraps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - size (um)
     - use
   * - ``u_core.u_chN.u_wayM``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 9
     - 784.48 x 191.34
     - candidate table, channel N, way M
   * - ``u_core.u_rptq.u_lo``, ``u_hi``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 416.64 x 191.34
     - report queue

The macros' pins are on the bottom edge, Metal1 to Metal4 are blocked over them, and their power pins are
Metal4 stripes. ``A_DLY`` is tied to 1. BIST drives the ``A_BIST_*`` ports. The datasheet forbids any access in
the cycle before and after ``A_BIST_EN`` changes, so the sequencer keeps the BIST enable of the macros idle for
a cycle on each side, and the core stays in reset until two idle cycles have passed.

The table is swept after ``rst_n``, after every release of ``core_reset`` and after BIST: each engine writes an
invalid entry into all 512 sets of its three ways (512 cycles, 4.5 us). Power-up contents, the all-ones and
random starts of gate-level simulation and BIST patterns therefore never reach the merge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func, bist
     - shift, capture
   * - ``clk``
     - pad ``clk``
     - 8.695 ns
     - 40 ns
   * - ``adc_clk``
     - pad ``adc_clk``, asynchronous
     - 10 ns
     - ``clk`` through a test mux
   * - ``spi_sck``
     - pad ``spi_sck``, asynchronous
     - 50 ns
     - ``clk`` through a test mux
   * - ``clk_half``
     - divider flop on the rising edge of ``clk``, defined on its buffer ``u_half_buf``
     - 17.39 ns
     - not defined
   * - ``clk_half_q``
     - the divider's output sampled on the falling edge of ``clk``, defined on ``u_half_q_buf``
     - 17.39 ns
     - ``clk`` through a test mux
   * - ``rpt_clk``
     - ``clk_half`` forwarded on the output pad
     - 17.39 ns
     - ``clk`` through a test mux

``clk_half_q`` is made by sampling the ``clk_half`` divider on the falling edge of ``clk``, not by a second
toggle flop. Two independent toggle flops would start in either phase after reset, and one of the two phases
puts the report data ahead of ``rpt_clk``. Sampled this way, ``clk_half_q`` rises exactly half a ``clk`` period
(4.35 ns) after ``clk_half`` from the first edge on.

The report data and ``rpt_valid`` flops run on ``clk_half_q``, so the data change a quarter of the report
period after ``rpt_clk`` rises. A launch on the falling edge of ``clk_half`` would leave about 0 ns of setup at
the board: each output pad takes about 4.3 ns into 10 pF at the slow corner and the 5% derate on both pads costs
0.43 ns. The quarter-period launch leaves about 5.8 ns of setup and 3.3 ns of hold window before clock-to-output
and pad mismatch (estimate from the pad Liberty; the figures of the timing runs are in ``runs/``). ``rpt_clk``
and the 17 data pads use the 16 mA output pad.

``spi_miso`` is launched on the rising edge of ``spi_sck`` on which the host also samples, a full-period path of
50 ns less the 25 ns output delay. The read data word is therefore loaded at edge 16, one edge before the host
samples its first bit.

Resets
------

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in each clocked domain (``clk``,
``adc_clk``, ``clk_half_q``). The falling-edge flop of the ``clk_half_q`` divider has a ``reset_sync`` of its
own on the falling edge of ``clk`` (``u_rst_clk_fall``). Released from the rising-edge synchronizer, its reset
had half a period less its fanout tree, and the first full pass missed recovery there by 0.55 ns. The flop samples
the divider rather than toggling, so the order in which the two synchronizers release cannot shift the phase. The SPI frame logic has no synchronizer, because ``spi_sck`` runs only inside a
frame: it is cleared while ``rst_n`` is low or ``spi_cs_n`` is high and released by the fall of ``spi_cs_n``.
The hand-off toggle and its data register are reset by ``rst_n`` alone, so a chip-select abort cannot make a
phantom transfer.

``CONTROL.core_reset`` holds the channels, the report path, the queue, the position tracker and the ADC
capture and FIFO. ``CONTROL.adc_reset`` holds the capture and the FIFO alone. The ADC port is also held while
the table sweep runs, so no port accepts a transfer while the logic behind it is in reset. The read side of the
FIFO is released first and the write side after it, through the ``adc_clk`` reset synchronizer. A BIST run
holds the core in reset whatever ``CONTROL.core_reset`` says, until the macros' BIST ports have been idle for
two cycles.

In test mode every internal reset comes straight from ``rst_n``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - other
   * - ``func``
     - 0
     - 0
     -
   * - ``bist``
     - 0
     - 0
     - BIST enable of the macros held at 1
   * - ``shift``
     - 1
     - 1
     - 25 MHz
   * - ``capture``
     - 1
     - 0
     - 25 MHz, stuck-at capture

In test mode every scan flop is clocked by the rising edge of ``clk`` through the test muxes in the ``adc_clk``,
``spi_sck``, ``clk_half`` and ``clk_half_q`` trees. Each mux sits after any clock inversion, so no scan flop sees
a falling edge and the chains need no lockup latch. The falling-edge flop that makes ``clk_half_q`` stays out of
the chains. The four test inputs take ``clk`` through one clock gate enabled by ``test_mode``, so that the delay
buffers that balance them stop in operation.

Each channel takes a sample set at most every second cycle, so its data registers are clocked only when their
stage holds a set. Every stage group of the filter, baseline, classifier and engine, each record slot of the
report arbiter, the report queue's data registers and each BIST collar's data register sits behind a clock gate
whose enable is the valid bit of the stage ahead (the compare strobe for a collar). Each event counter is clocked
on its event or a clear, and each channel's configuration registers on a write to them. Valid bits and the sweep
stay on the free clock. Of the 8,005 flops, 6,687 are behind such a gate.

Test
----

- Four scan chains balanced within one flop, scan flops with asynchronous reset, inserted after synthesis by the
  flow's own scan stage. Ports ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en`` and ``test_mode`` are declared in
  the RTL. No chain ends on a synchronizer's first stage.
- Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) on each channel, the channel stages, the report path,
  the BIST logic and collars and the register file, with the test enable driven by ``scan_en``.
- Memory BIST runs March C- on all 11 macros at 115 MHz, is started and read over SPI, and reports pass, fail and
  the first failing address per macro.

Sign-off
--------

The design is judged by the installed ``signoff`` command with the configuration ``signoff/ddp_chip.toml``,
which includes the locked limits ``signoff/ddp_chip.limits.toml``. Modes are ``func``, ``bist``, ``shift`` and
``capture``, and corners are the kit's slow, typical and fast ones. What is still open stands in
``signoff/pending`` and ``tb/pending``.

The cell count is taken at the first synthesis, without buffers and tie cells. The planned size is 45,937 cells,
measured at ``TAPS`` = 5 (``runs/cell_count.rst``). The first estimate was about 32,000 cells, taken as 0.64 mm2 of
logic at 20 um2 a cell. The delay-oriented mapping gives many small gates that average 15.5 um2, so the count lies
44% above the estimate while the area, 0.71 mm2, lies 11% above it. ``TAPS`` = 5 is the shortest accepted filter
and comes nearest the estimate, and every further pair of taps adds about 4,700 cells. The limits set ``cells`` to
64,000, a ceiling of twice the estimate.
