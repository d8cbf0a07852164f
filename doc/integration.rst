Mercedario-DDP integration notes
================================

``ddp_chip`` is a padded die of 2,930 x 2,930 um in IHP SG13G2. Its ring holds 77 I/O cells: 57 signal pads and
20 supply pads, with the ADC bus on the west side, the report port on the east, SPI, position, clock, reset and
test pins on the north, and core supply pads on every side. Each I/O cell has a 70 x 70 um bond pad on
TopMetal2 (``bondpad_70x70``) outside it, whose centre lies 105 um from the die edge. These notes give what the
board, the package and the tester need. The behaviour at the pins and registers is specified in the interface
specification (``doc/interface.rst``), and the ring is derived in ``doc/floorplan.rst``.

Pad map
-------

Pads are counted south to north on the west and east sides and west to east on the north and south sides. The
bond-pad pitch is about 95.4 um on the west and east, 99.6 um on the north and 334 um on the south, where the
six core supply pads stand clear of the process-monitor corner. Inputs use ``sg13g2_IOPadIn``, and outputs the
4 mA or 16 mA output cells. No pad is bidirectional or three-state, so ``spi_miso`` is always driven and needs
an external buffer to share a bus.

=====  =====  ===================  =====  =================  =========  ======  ======
side   order  cell                 drive  signal             direction  x (um)  y (um)
=====  =====  ===================  =====  =================  =========  ======  ======
west   1      sg13g2_IOPadIn              ``adc_data[0]``    in         105.0   368.0
west   2      sg13g2_IOPadIn              ``adc_data[1]``    in         105.0   463.0
west   3      sg13g2_IOPadIn              ``adc_data[2]``    in         105.0   559.0
west   4      sg13g2_IOPadIn              ``adc_data[3]``    in         105.0   654.0
west   5      sg13g2_IOPadIn              ``adc_data[4]``    in         105.0   749.0
west   6      sg13g2_IOPadIn              ``adc_data[5]``    in         105.0   845.0
west   7      sg13g2_IOPadIn              ``adc_data[6]``    in         105.0   940.0
west   8      sg13g2_IOPadIn              ``adc_data[7]``    in         105.0   1036.0
west   9      sg13g2_IOPadIn              ``adc_data[8]``    in         105.0   1131.0
west   10     sg13g2_IOPadIOVdd           IOVDD              supply     105.0   1226.0
west   11     sg13g2_IOPadIn              ``adc_frame``      in         105.0   1322.0
west   12     sg13g2_IOPadIn              ``adc_clk``        in         105.0   1417.0
west   13     sg13g2_IOPadVdd             VDD                supply     105.0   1513.0
west   14     sg13g2_IOPadVss             VSS                supply     105.0   1608.0
west   15     sg13g2_IOPadIOVss           IOVSS              supply     105.0   1704.0
west   16     sg13g2_IOPadIn              ``adc_data[9]``    in         105.0   1799.0
west   17     sg13g2_IOPadIn              ``adc_data[10]``   in         105.0   1894.0
west   18     sg13g2_IOPadIn              ``adc_data[11]``   in         105.0   1990.0
west   19     sg13g2_IOPadIn              ``adc_data[12]``   in         105.0   2085.0
west   20     sg13g2_IOPadIn              ``adc_data[13]``   in         105.0   2181.0
west   21     sg13g2_IOPadIn              ``adc_data[14]``   in         105.0   2276.0
west   22     sg13g2_IOPadIn              ``adc_data[15]``   in         105.0   2371.0
west   23     sg13g2_IOPadIn              ``adc_data[16]``   in         105.0   2467.0
west   24     sg13g2_IOPadIn              ``adc_data[17]``   in         105.0   2562.0
north  1      sg13g2_IOPadIn              ``scan_in[0]``     in         370.0   2825.0
north  2      sg13g2_IOPadOut4mA   4 mA   ``scan_out[0]``    out        469.0   2825.0
north  3      sg13g2_IOPadIn              ``scan_in[1]``     in         569.0   2825.0
north  4      sg13g2_IOPadOut4mA   4 mA   ``scan_out[1]``    out        668.0   2825.0
north  5      sg13g2_IOPadIOVss           IOVSS              supply     768.0   2825.0
north  6      sg13g2_IOPadIn              ``test_mode``      in         868.0   2825.0
north  7      sg13g2_IOPadIn              ``scan_en``        in         967.0   2825.0
north  8      sg13g2_IOPadIn              ``scan_in[2]``     in         1067.0  2825.0
north  9      sg13g2_IOPadOut4mA   4 mA   ``scan_out[2]``    out        1166.0  2825.0
north  10     sg13g2_IOPadVss             VSS                supply     1266.0  2825.0
north  11     sg13g2_IOPadIn              ``rst_n``          in         1365.0  2825.0
north  12     sg13g2_IOPadIn              ``clk``            in         1465.0  2825.0
north  13     sg13g2_IOPadVdd             VDD                supply     1565.0  2825.0
north  14     sg13g2_IOPadIn              ``spindle_index``  in         1664.0  2825.0
north  15     sg13g2_IOPadIn              ``angle_tick``     in         1764.0  2825.0
north  16     sg13g2_IOPadIOVdd           IOVDD              supply     1863.0  2825.0
north  17     sg13g2_IOPadIn              ``spi_sck``        in         1963.0  2825.0
north  18     sg13g2_IOPadIn              ``spi_cs_n``       in         2062.0  2825.0
north  19     sg13g2_IOPadIn              ``spi_mosi``       in         2162.0  2825.0
north  20     sg13g2_IOPadOut4mA   4 mA   ``spi_miso``       out        2262.0  2825.0
north  21     sg13g2_IOPadOut4mA   4 mA   ``irq``            out        2361.0  2825.0
north  22     sg13g2_IOPadIn              ``scan_in[3]``     in         2461.0  2825.0
north  23     sg13g2_IOPadOut4mA   4 mA   ``scan_out[3]``    out        2560.0  2825.0
east   1      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[0]``    out        2825.0  368.0
east   2      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[1]``    out        2825.0  463.0
east   3      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[2]``    out        2825.0  559.0
east   4      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[3]``    out        2825.0  654.0
east   5      sg13g2_IOPadIOVss           IOVSS              supply     2825.0  749.0
east   6      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[4]``    out        2825.0  845.0
east   7      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[5]``    out        2825.0  940.0
east   8      sg13g2_IOPadOut16mA  16 mA  ``rpt_data[6]``    out        2825.0  1036.0
east   9      sg13g2_IOPadIOVdd           IOVDD              supply     2825.0  1131.0
east   10     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[7]``    out        2825.0  1226.0
east   11     sg13g2_IOPadVss             VSS                supply     2825.0  1322.0
east   12     sg13g2_IOPadOut16mA  16 mA  ``rpt_valid``      out        2825.0  1417.0
east   13     sg13g2_IOPadOut16mA  16 mA  ``rpt_clk``        out        2825.0  1513.0
east   14     sg13g2_IOPadVdd             VDD                supply     2825.0  1608.0
east   15     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[8]``    out        2825.0  1704.0
east   16     sg13g2_IOPadIOVdd           IOVDD              supply     2825.0  1799.0
east   17     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[9]``    out        2825.0  1894.0
east   18     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[10]``   out        2825.0  1990.0
east   19     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[11]``   out        2825.0  2085.0
east   20     sg13g2_IOPadIOVss           IOVSS              supply     2825.0  2181.0
east   21     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[12]``   out        2825.0  2276.0
east   22     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[13]``   out        2825.0  2371.0
east   23     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[14]``   out        2825.0  2467.0
east   24     sg13g2_IOPadOut16mA  16 mA  ``rpt_data[15]``   out        2825.0  2562.0
south  1      sg13g2_IOPadVdd             VDD                supply     487.0   105.0
south  2      sg13g2_IOPadVss             VSS                supply     821.0   105.0
south  3      sg13g2_IOPadVdd             VDD                supply     1156.0  105.0
south  4      sg13g2_IOPadVss             VSS                supply     1490.0  105.0
south  5      sg13g2_IOPadVdd             VDD                supply     1824.0  105.0
south  6      sg13g2_IOPadVss             VSS                supply     2158.0  105.0
=====  =====  ===================  =====  =================  =========  ======  ======

The table is generated by ``flow/pad_map.tcl`` from ``build/ddp_chip/2_floorplan.odb``. Bond-pad centres are given
from the die origin.

To make the table again from another database::

    PAD_MAP_DB=build/ddp_chip/6_final.odb openroad -no_splash -no_init -exit -threads 2 flow/pad_map.tcl

The pads do not move after the floorplan, so every later database gives the same table.

Supplies
--------

The I/O cells join their supply rails by abutment all round the ring, so every pad of a net feeds the same
ring. Every supply pad must be bonded, because the static-drop and electromigration analyses take all six VDD
and all six VSS pads as the only sources.

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - nominal
     - corners
     - current at peak
   * - ``VDD``
     - 6: west 13, north 13, east 14, south 1, 3 and 5
     - 1.2 V
     - 1.08 V to 1.32 V
     - 52.8 mA in all, about 8.8 mA a pad (estimate below)
   * - ``VSS``
     - 6: west 14, north 10, east 11, south 2, 4 and 6
     - 0 V
     -
     - as ``VDD``
   * - ``IOVDD``
     - 4: west 10, north 16, east 9 and 16
     - 3.3 V
     - 3.0 V to 3.6 V
     - about 18 mA (estimate below)
   * - ``IOVSS``
     - 4: west 15, north 5, east 5 and 20
     - 0 V
     -
     - as ``IOVDD``

The core current is the power of the heaviest window of the testbench workload on the hand-off database
(121,000 to 129,700 ns; ``signoff run`` at the typical corner in the hand-off run of commit dcc5cb3,
``runs/report_queue.rst``): 63.40 mW, which is 52.8 mA at 1.2 V. It includes the pad cells' own 8.76 mW,
which the drop analysis leaves out (``runs/ir_em.rst``). The share of each pad assumes an even split over
the six pads. It rests on the banks' typical-only model and on activity without cell delays, and is an
estimate.

The I/O current is an estimate from the board loads, not from a run. ``rpt_clk`` drives 10 pF at 57.5 MHz,
which is 1.9 mA at 3.3 V. Each of the 17 report data and valid pins changes at most once a beat, at most
0.95 mA each, so the report port draws at most about 18 mA on average. The SPI and interrupt outputs add well
under 1 mA. The report port's 17 outputs can switch on the same edge, and each group of three or four 16 mA
outputs has an I/O supply pad beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - notes
   * - ``clk``
     - board oscillator
     - 115 MHz (8.695 ns), 25 MHz in scan
     - 50% duty cycle, see below
   * - ``adc_clk``
     - the ADC, forwarded with its data
     - 100 MHz nominal, 200 MHz at most
     - asynchronous to ``clk`` and timed at 10 ns. It must run for the ADC port to leave reset, and without
       pause while sets arrive. Above twice the ``clk`` frequency ``ADC_OVERFLOW`` can miss drops.
   * - ``spi_sck``
     - the host
     - 20 MHz at most
     - mode 0, idle low, runs only inside a frame
   * - ``rpt_clk`` (out)
     - ``clk`` divided by 2
     - 57.5 MHz (17.39 ns)
     - forwarded on a 16 mA pad beside the report data, and ``clk`` itself in test mode

The constraints carry 0.25 ns of setup uncertainty and 50 ps of hold uncertainty on every clock, and the jitter
of the board's clocks must fit inside them. The falling edge of ``clk`` clocks the copy of the divider that
launches the report data, so a duty-cycle error of ``clk`` moves the report launch by the same amount. The
timing is closed for a 50% duty cycle.

Reset and start-up
------------------

In operation ``test_mode`` and ``scan_en`` are tied low, and ``scan_in[3:0]`` is tied low as well, because the
functional constraints assume it at 0. ``spi_cs_n`` is pulled high on the board and ``spi_sck`` rests low.

1. ``rst_n`` is held low while the supplies come up and until ``clk`` runs. The testbench holds it low for
   200 ns. Reset is asserted asynchronously and released through synchronizers on ``clk``, so the chip leaves
   reset only while ``clk`` runs.
2. ``spi_cs_n`` stays high while ``rst_n`` rises, because the SPI frame logic takes ``rst_n`` without a
   synchronizer. The first frame may start once ``spi_cs_n`` has been high for 100 ns after ``rst_n`` rises.
3. A few ``clk`` cycles after the release the core sweeps its candidate tables for 512 cycles (4.45 us).
   ``STATUS.core_busy`` reads 1 until the sweep has ended.
4. The ADC port starts to take sets after the sweep, once ``adc_clk`` has released its own reset synchronizer.
   Beats before that are ignored and not counted.
5. The host reads ``ID`` (0x44445001) and ``TAPS``, may run the memory BIST (`Memory BIST over SPI`_), and writes
   the coefficients, thresholds, windows and ``IRQ_ENABLE``. ``TRACK_LOAD`` may set the track count.
6. The first rising edge of ``spindle_index`` makes the position valid. Until then every set is counted in
   ``SETS_SKIPPED`` and no record is made.

``CONTROL.core_reset`` and ``CONTROL.adc_reset`` reset parts of the chip without ``rst_n``, as the interface
specification describes under soft resets.

Board timing at the pins
------------------------

The budgets below are those of the constraints (``constraints/ddp_chip.sdc``) and are timed at the pins of the
chip, so board trace skew between a clock and its data comes out of them. Every input is timed as driven by
the equivalent of an ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget at the pins
   * - ``adc_frame``, ``adc_data[17:0]``
     - rising ``adc_clk``
     - change 1.0 ns to 4.0 ns after a rising edge, and are sampled on the next rising edge
   * - ``rpt_valid``, ``rpt_data[15:0]``
     - rising ``rpt_clk``
     - the board samples on the rising edge with 7.0 ns setup and 1.0 ns hold, into 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sck``
     - change 0 ns to 22 ns after a rising edge, and are sampled on the next rising edge
   * - ``spi_miso``
     - rising ``spi_sck``
     - launched on a rising edge and valid at the pin from 25 ns after it until the next rising edge, on which
       the host samples, into 5 pF
   * - ``irq``
     - none
     - level, changes on ``clk`` and reaches the pin within one ``clk`` period, into 5 pF
   * - ``spindle_index``, ``angle_tick``
     - none
     - pulses at least 20 ns high and 20 ns low, rising edges at least 40 ns apart
   * - ``rst_n``
     - none
     - asynchronous assertion, released on ``clk``

Notes for the board:

- The report pins' 10 pF is above the 2.1 pF that the 16 mA cell's Liberty allows at the slow corner, and the
  5 pF on ``spi_miso``, ``irq`` and ``scan_out`` is above the 0.66 pF of the 4 mA cell. The timing uses the
  cells' delay tables, which reach 15 pF and 10 pF.
- A mode 0 host that changes ``spi_mosi`` on the falling edge of a 20 MHz ``spi_sck`` presents it 25 ns plus
  its own clock-to-output after the rising edge, which is later than the 22 ns budget. Such a host must be
  checked against the setup slack of the final timing report, or run ``spi_sck`` slower. For ``spi_cs_n`` the
  budget is stricter than the 25 ns frame rule of the interface specification, and the board meets both by
  meeting the budget.
- The ADC bus is timed at 100 MHz. A faster ``adc_clk`` is not timed, even though the FIFO takes up to
  57.5 M sets/s.

Memory BIST over SPI
--------------------

BIST runs March C- on all 11 macros at once at the ``clk`` rate, in the functional mode (``test_mode`` low).
The register fields are specified in the interface specification. A run from the host:

1. Write ``IRQ_ENABLE`` (0x04) with bit 2 set if the end of the run is to raise ``irq``.
2. Write ``CONTROL`` (0x01) = 0x9, which sets ``core_reset`` and ``bist_start`` in the same write. A start
   without ``core_reset`` in that write, or during a run, is refused and sets ``STATUS.bist_refused``.
3. Wait about 45 us (5,134 ``clk`` cycles in the testbench), or poll ``STATUS`` (0x02) until ``bist_done``
   (bit 3) is 1. ``bist_busy`` (bit 2) is 1 during the run.
4. Read ``STATUS``. A good die reads 0x19 (``core_busy``, ``bist_done`` and ``bist_pass``) while
   ``core_reset`` is still 1.
5. Read ``BIST_RESULT_0`` to ``BIST_RESULT_10`` (0x48 to 0x52). Each reads 0 on a pass, and on a fail bit 31
   is set and bits 8:0 give the first failing address in March order.
6. Write ``IRQ_STATUS`` (0x03) = 0x4 to clear the event, and ``CONTROL`` = 0 to release the core. The tables
   are swept again (512 cycles) before the channels run, and the report queue is empty.

Registers and counters keep their values through the run. A second run can start once ``STATUS.bist_done``
reads 1.

.. list-table::
   :header-rows: 1

   * - m
     - address
     - instance
     - bank row
   * - 0, 1, 2
     - 0x48, 0x49, 0x4A
     - ``u_core.u_ch0.u_way0``, ``u_way1``, ``u_way2``
     - A, A, B
   * - 3, 4, 5
     - 0x4B, 0x4C, 0x4D
     - ``u_core.u_ch1.u_way0``, ``u_way1``, ``u_way2``
     - C, C, D
   * - 6, 7, 8
     - 0x4E, 0x4F, 0x50
     - ``u_core.u_ch2.u_way0``, ``u_way1``, ``u_way2``
     - E, E, F
   * - 9, 10
     - 0x51, 0x52
     - ``u_core.u_rptq.u_lo``, ``u_hi``
     - D, D

Scan test
---------

``test_mode`` high clocks every scan flop from the rising edge of ``clk``: the ADC, SPI and report clock trees
take ``clk`` through their test muxes, and ``rpt_clk`` forwards ``clk``. Every internal reset then comes straight
from ``rst_n``, and the pins ``adc_clk`` and ``spi_sck`` drive nothing. ``scan_en`` high shifts and low
captures.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
   * - ``rst_n``
     - 1
     - 1, or 0 to reset every flop
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - chain data
     - not used

``test_mode`` is static. It is changed only while ``rst_n`` is low. The four chains run from ``scan_in[n]`` to
``scan_out[n]``. In the layout of commit dcc5cb3 they hold 2,001, 2,001, 2,000 and 2,000 flops (8,002 in all), so a
load takes 2,001 shift cycles, 80.0 us at 25 MHz. The order of each chain is set at placement and is written to
``build/ddp_chip/reports/scan_chains.txt``, so patterns must be made from the reports of the build that is
taped out. Three falling-edge flops stay out of the chains: the ``clk_half_q`` divider copy and the two stages
of its reset synchronizer. The macros are not in the chains and are tested by BIST.

The tester timing is that of the shift and capture constraints:

.. list-table::
   :header-rows: 1

   * - pins
     - tester timing
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``adc_frame``, ``adc_data[17:0]``,
       ``spi_cs_n``, ``spi_mosi``, ``spindle_index``, ``angle_tick``
     - driven 4 ns to 10 ns after the rising edge of ``clk`` at the pin
   * - ``scan_out[3:0]``, ``rpt_valid``, ``rpt_data[15:0]``, ``spi_miso``, ``irq``
     - strobed 10 ns before the next rising edge of ``clk``, and they do not change before that edge

The project makes no test patterns. The chains are checked by a shift simulation through all four on the
final netlist (``tests/scan_shift.py``), and the netlist BIST run (``tests/bist_netlist.py``) checks BIST with
and without a stuck bit.

Process-monitor keep-out
------------------------

The south-east corner of the core, 250 x 250 um from (2,325.20, 359.10) um to (2,575.20, 609.10) um in die
coordinates, is reserved for the process monitor of the fabrication line. It holds no standard cell, macro or
signal wire. A hard placement blockage and routing obstructions on Metal1 to Metal5 keep them out, and the
rows end at its edge, so no Metal1 rail or filler lies inside. The TopMetal1 and TopMetal2 straps of the power
grid cross it. The GDS carries the kit's no-fill markers over it on Activ, GatPoly and every
metal from Metal1 to TopMetal2, so no fill is drawn there. The design has no pad and no net for the monitor, and
no supply pad lies within 250 um of the corner along either side.

Known limits
------------

The design is not signed off while the ``routing:top_layer`` row of ``signoff/pending`` stands. The hand-off
run (``make signoff`` on a clean clone of commit dcc5cb3, its sign-off step run again on that run's final
database by ``make signoff_checks``; ``runs/report_queue.rst``) ended in SIGNOFF OPEN with that row alone
open:

- The signal-layer check counts the bond pads' TopMetal2 pins as signal wires above Metal5. No signal
  wire or via lies above Metal5 (``make floorplan_check_final`` in the same run).
- Power, IR and EM figures rest on a typical-corner analysis, with the banks' typical-only models and
  activity from a simulation without cell delays (glitch power left out), and are estimates. The
  pads' own current is left out of the drop analysis.
- The test modes need 1,417 hold cells (shift 827, capture 590) against release 1.2's 1,113 and release
  1.1's 686: capture hold comes from far register tree leaves against the test clock muxes, and some shift
  cells sit on driver nets that also feed functional paths. Every hold check is met.
- Registers on far-sink repeater chains across bank rows have the least port skew margin
  (1.022 ns at most against 1.2 in the hand-off run).
- The spare cell groups are in the base layers, but no metal-only ECO has been carried out with them.
- The equivalence of RTL and netlist rests on random cycles for 180 of 27,042 compare points in the
  hand-off run (158 of 27,045 in release 1.2).
