IR drop and electromigration at peak workload
=============================================

The core grid of ``ddp_chip`` runs on TopMetal1 and TopMetal2, with Metal5 straps over the banks and
Metal1 follow-pins in the cell rows, and is fed from six VDD and six VSS core pads. It must hold the static
drop under 2% per rail and the current density under 60% of the technology LEF's DC limit on every wire and
via, both at 1.25 times the power of the peak workload. The sign-off's ``ir`` check judges the drop at the
workload's own power against 1.6%, which is the same bound because a static drop is linear in the current.

Peak workload is the ``[power]`` window of ``signoff/ddp_chip.toml``, 121,000 to 129,700 ns of
``test=workload`` since release 1.2. ``tests/power_window.py`` found it as the heaviest 1,000 ``clk`` cycles
of the release 1.2 run's final netlist (3,282.8 toggles per cycle, 1.480 times the whole run). Release 1.1's
window was 77,900 to 86,600 ns (5,991.6 toggles per cycle, 1.294 times the whole run on its netlist); the
sections from the closing run down judged that window.

Release 1.2 run
---------------

The release 1.2 run (``make signoff`` on a clean clone of commit cb05348, ``runs/power.rst``) judged the new
window on its final database, with the grid of release 1.1 (TopMetal1 straps every 50.4 um a net). The EM
check is ``tests/em_check.py`` on that run's current files.

=======================================  ==============================================  ==========================================
figure                                   release 1.2 run                                 release 1.1 (closing run)
=======================================  ==============================================  ==========================================
power in the window (typical corner)     63.37 mW (internal 42.93, switching 20.42)      110.4 mW (internal 82.7, switching 27.7)
worst static drop, VDD                   3.10 mV, 0.259%, at ``load_slew3717``           7.63 mV, 0.636%
                                         (1782.7, 2034.1) um
worst static drop, VSS                   3.18 mV, 0.265%, at                             6.12 mV, 0.510%
                                         ``clkbuf_5_19_0_core_clk_regs``
                                         (1169.7, 2052.2) um
drop at 1.25 times, VDD / VSS            0.324% / 0.331% (scaled by hand, limit 2%)      0.795% / 0.638%
worst current density at 1.25 times      0.314 mA/um on a Metal1 cell pin, 52% of        0.569 mA/um on a Metal1 cell pin (95%)
                                         the derated limit (0.600), VDD at
                                         (1667.7, 1610.2) um
worst Metal1 wire at 1.25 times          0.255 mA/um, 42%                                0.400 mA/um (67%)
worst via at 1.25 times                  Via1 to Via4 0.011 mA/cut (5%), TopVia1         Via1 to Via4 0.038 mA/cut (16%),
                                         0.088 mA/cut (10%), TopVia2 0.332 mA/cut        TopVia1 0.158 (19%), TopVia2 0.654 (11%)
                                         (6%)
=======================================  ==============================================  ==========================================

The mean drop over the cells', banks' and pads' supply pins is 1.62 mV on VDD and 2.01 mV on VSS
(``tests/ir_map.py``); the solver's own average over every grid node is 1.74 mV and 2.13 mV. The drop
falls with the power, to 41% of release 1.1's on VDD and 52% on VSS; the worst VDD node lies in the same
cell row as release 1.1's (y = 2,034.1 um), and the worst VSS node is no longer beside the report queue's
banks. The maps ``runs/ir_drop_vdd.png`` and
``runs/ir_drop_vss.png`` are of this run (``tests/ir_map.py`` on its ``ir/*.voltage.csv``, scale 0 to
3.18 mV). ``EM CHECK PASS`` in the run's ``em_check`` step, nothing over its limit; the same script run by hand on the same files while the sign-off run went on gave the same figures. Every figure here is an estimate, for the reasons below.

Closing run
-----------

The closing run (``make signoff`` on a clean clone, flow scripts of commit bbd4b2e, ``runs/closure.rst``)
judged release 1.1's window on a grid with TopMetal1 straps every 50.4 um a net (75.6 um before). The EM check
is ``tests/em_check.py`` on that run's current files (the ``em_check`` step of ``make signoff``, and the
same script run by hand on them while the views were built, with the same result).

=======================================  ===================================================
figure                                   closing run
=======================================  ===================================================
power in the window (typical corner)     110.4 mW (internal 82.7, switching 27.7)
worst static drop, VDD                   7.63 mV, 0.636%, at ``clkload549`` (977.7, 2034.1) um
worst static drop, VSS                   6.12 mV, 0.510%, at ``wire6105`` (1963.6, 1613.8) um
drop at 1.25 times, VDD / VSS            0.795% / 0.638% (scaled by hand, limit 2%)
worst current density at 1.25 times      0.569 mA/um on a Metal1 cell pin, 95% of the derated limit (0.600),
                                         VDD at (2060.7, 1609.6) um, the pin that read 107% in the release run
worst Metal1 wire at 1.25 times          0.400 mA/um, 67% of the derated limit
worst via at 1.25 times                  Via1 to Via4 0.038 mA/cut (16%), TopVia1 0.158 mA/cut (19%),
                                         TopVia2 0.654 mA/cut (11%)
=======================================  ===================================================

``EM CHECK PASS``. The maps ``runs/ir_drop_vdd.png`` and ``runs/ir_drop_vss.png`` were of this run
until the release 1.2 run replaced them. The shorter rail segments took the worst pin from 107
to 95% and the worst rail from 70 to 67%, less than the third that the pitch suggests, because the worst
pin lies close to a stack in both grids. The release run's three pins carried rail current, not their own
cells' (both cells have no internal or switching power in the sign-off power run). These figures are
estimates, for the reasons below.

Release run (closure pass p7)
-----------------------------

The release run (``make signoff`` at commit d3a50b6, ``runs/closure.rst``) judged the same window on the
release database. Its power is 1.7 mW above p5's, with the BIST input buffers and the ECO's diodes and
hold cells.

=======================================  ===================================================
figure                                   release run
=======================================  ===================================================
power in the window (typical corner)     110.3 mW (internal 82.7, switching 27.6)
worst static drop, VDD                   8.35 mV, 0.696%, at ``clkload549`` (977.7, 2034.1) um
worst static drop, VSS                   7.05 mV, 0.587%, at ``clkbuf_leaf_413_core_clk_regs`` (1987.2, 1614.4) um
drop at 1.25 times, VDD / VSS            0.870% / 0.734% (scaled by hand, limit 2%)
worst current density at 1.25 times      0.655 mA/um on a Metal1 cell pin, 109% of the derated limit (0.600)
worst Metal1 wire at 1.25 times          0.422 mA/um, 70% of the derated limit
worst via at 1.25 times                  TopVia2 0.705 mA/cut, 12% of its derated limit
=======================================  ===================================================

The maps ``runs/ir_drop_vdd.png`` and ``runs/ir_drop_vss.png`` were of this run (``make ir_map`` on its
``ir/*.voltage.csv``) until the closing run replaced them. ``tests/em_check.py`` failed in this run: three Metal1 cell pin segments are over
the derated limit, at 107 to 109%, two of them on VSS at (2030.1, 1614.1) um and one on VDD at (2060.7,
1610.1) um, next to the report queue's banks at the east end of row D, where the VSS drop is also worst.
Every wire, via and strap is under its limit. The cells on those pins were not identified in this run.
These figures are estimates, for the reasons below.

Closure pass p5
---------------

The sign-off run of closure pass p5 (``make signoff_checks SIGNOFF_FINAL=build/p5/6_final``,
``runs/closure.rst``) judged the same window on p5's final database. Its power is higher than the base
build's, mostly in the clock tree (36.3 mW against 29.5 mW), which carries the test mux delay stages, the
slow-net buffers and more hold cells.

=======================================  ===================================================
figure                                   p5 sign-off run
=======================================  ===================================================
power in the window (typical corner)     108.6 mW (clock 36.3, banks 22.9, pads 8.7)
worst static drop, VDD                   7.84 mV, 0.653%, at ``u_core.u_ch2.u_engine.read_data[38]`` (1071.9, 2034.1) um
worst static drop, VSS                   7.14 mV, 0.595%, at ``clkbuf_7_64_0_core_clk_regs`` (1378.0, 1901.6) um
drop at 1.25 times, VDD / VSS            0.816% / 0.743% (scaled by hand, limit 2%)
worst current density at 1.25 times      0.574 mA/um on a Metal1 cell pin, 96% of the derated limit (0.600)
worst via at 1.25 times                  TopVia2 0.692 mA/cut, 12% of its derated limit
=======================================  ===================================================

The maps of this run (``tests/ir_map.py`` on its ``ir/*.voltage.csv``) were replaced by those of the
release run. The EM figures come from ``tests/em_check.py`` in the same ``make
signoff_checks``, which passed with every layer and via layer under its limit. The Metal1 pins are the
closest, at 96%. Like the base build's, these figures are estimates (see below).

Base build
----------

The figures below come from the final database of the ``base`` build (the third pass rebuilt,
``runs/closure.rst``).

Estimates
---------

Power is analysed at the typical corner alone, so the banks' share (22.9 mW in the window) rests on the
kit's typical bank Liberty only. Every power, drop and current figure in this record depends on that
share, so all of them are estimates. The activity also comes from a simulation without cell delays, so
glitch power is left out.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - power and IR in the window
     - ``signoff run signoff/ddp_chip.toml --only power,ir --out build/h_power/so_power_ir``
     - PARTIAL, power 5 of 5 and ir 2 of 2 passed
   * - power over the whole run
     - the same configuration without ``from_ns`` and ``to_ns``, ``--only power``
     - PARTIAL, power 5 of 5 passed
   * - EM at 1.25 times
     - ``tests/em_check.py`` on the window run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
       with ``--database`` set to that build's ``6_final.odb``
     - EM CHECK PASS
   * - drop maps
     - ``tests/ir_map.py`` on the window run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
       with ``--die 2930 --out runs``
     - maps of this run, since replaced by those of the p5 run

Power
-----

The window draws 1.29 times the whole-run power. Of the 22.2 mW that it adds, 17.7 mW is in the banks,
while the clock tree draws the same in both.

========================  ===============  ================
power (mW, estimates)     window           whole run
========================  ===============  ================
total (``power_mw``)      100.107          77.906
internal                  76.319           56.447
switching                 23.770           21.440
leakage                   0.018            0.018
clock                     29.462           29.476
sequential                35.442           33.677
combinational             4.405            1.989
banks (macro)             22.878           5.220
pads                      7.920            7.545
========================  ===============  ================

The IR analysis leaves the pads' own current out, so it loads the core grid with 92.2 mW, 76.8 mA on each
rail.

Static drop
-----------

The sign-off run reports:

.. code-block:: text

   drop/VDD  0.5335 % (at most 1.6), 6.4 mV at clkfar_199059 (1087.64, 899.187)
   drop/VSS  0.52942 % (at most 1.6), 6.35 mV at clkbuf_7_102_0_core_clk_regs (1991.96, 1636.44)

The mean below is taken by ``tests/ir_map.py`` over the cells', banks' and pads' supply pins. The solver's
own average over every grid node is 3.39 mV on VDD and 3.99 mV on VSS.

.. list-table::
   :header-rows: 1

   * - rail
     - worst, window
     - worst, 1.25 times
     - mean drop
     - worst node
   * - VDD
     - 6.40 mV, 0.534%
     - 8.00 mV, 0.667%
     - 3.22 mV
     - ``clkfar_199059`` (``sg13g2_buf_8``) at (1087.64, 899.19), below row B's west bank
   * - VSS
     - 6.35 mV, 0.529%
     - 7.94 mV, 0.662%
     - 3.84 mV
     - ``clkbuf_7_102_0_core_clk_regs`` at (1991.96, 1636.44), below row D's east banks

At 1.25 times both rails reach a third of the 2% limit. The drop is highest in the cell rows that run along
a bank's edge and lowest next to the pads. The maps below are of the release 1.2 run, not of this one: they show the worst node in each 10 um bin on a
common scale from 0 to that run's worst drop, and mark the worst node with a cross. Grey bins hold no node, such as the
banks and the blocked east part of row B.

.. image:: ir_drop_vdd.png
   :alt: VDD drop over the die

.. image:: ir_drop_vss.png
   :alt: VSS drop over the die

Both PNG files are generated by ``tests/ir_map.py`` with the command in the table above.

Electromigration
----------------

``tests/em_check.py`` scales every resistor current of the sign-off run's grid solution by 1.25 and
divides it by the width of the database shape that carries it, or by the cut count of its via. The limits
are 60% of ``DCCURRENTDENSITY AVERAGE`` in the platform's technology LEF: 0.60 mA/um on Metal1, 1.20 mA/um on
Metal2 to Metal5, 9.0 mA/um on TopMetal1, 9.6 mA/um on TopMetal2, 0.24 mA per cut on Via1 to Via4, 0.84 mA on
TopVia1 and 6.0 mA on TopVia2. Every resistor matched a shape in the database, and nothing is over its
limit.

==========  ==========  ========  ========  ======================================================
layer       kind        worst     share     worst segment at 1.25 x
==========  ==========  ========  ========  ======================================================
Metal1      pin         0.391     65%       VDD (2016.55, 1632.50), 0.102 mA over 0.26 um
Metal1      wire        0.315     52%       VDD (1994.67, 1632.96), 0.138 mA over 0.44 um
Via1        via         0.0204    9%        VDD (1999.63, 1632.74), 0.102 mA over 5 cuts
Metal2      enclosure   0.062     5%        VSS (2565.32, 1281.42), 0.018 mA over 0.29 um
Via2        via         0.0204    9%        VDD (1999.63, 1632.82), 0.102 mA over 5 cuts
Metal3      pin         0.072     6%        VSS (2641.00, 1281.50), 1.289 mA over 18 um
Via3        via         0.0204    9%        VDD (1999.63, 1632.82), 0.102 mA over 5 cuts
Metal4      pin         0.092     8%        VSS (1279.63, 2478.51), 0.258 mA over 2.81 um
Via4        via         0.0204    9%        VDD (1999.63, 1632.82), 0.102 mA over 5 cuts
Metal5      wire        0.180     15%       VSS (1279.63, 2514.83), 0.722 mA over 4.0 um
TopVia1     via         0.162     19%       VSS (1281.30, 2512.83), 1.294 mA over 8 cuts
TopMetal1   wire        1.526     17%       VSS (1282.40, 2514.83), 3.358 mA over 2.2 um
TopVia2     via         0.664     11%       VSS (2605.00, 1302.55), 9.301 mA over 14 cuts
TopMetal2   wire        1.004     10%       VDD (2575.00, 1626.50), 6.021 mA over 6.0 um
==========  ==========  ========  ========  ======================================================

Worst is in mA/um for wires and pins and in mA per cut for vias, and share is against the derated limit.
Each row is the worst kind of shape on its layer, and the report lists the others (pad pins on Metal2,
Metal3, Metal5 and the top metals, via enclosures on Metal2 to Metal4). The worst Via1 to Via4 items are one
stack on a Metal1 rail, so they carry the same current.

Metal1 is the only layer that comes near its limit. Its worst items are the VDD pin of the buffer
``wire6648`` (``sg13g2_buf_4``) and the rail beside it, in the cell row below row D's east banks, where the VSS drop is also
worst:

.. code-block:: text

   Metal1     pin         62957     0    0.3911   0.600  mA/um
       0.3911 mA/um (65% of limit), 0.1017 mA over 0.260 um, VDD (2016.55, 1632.50) to (2016.67, 1632.96)
       0.3378 mA/um (56% of limit), 0.0878 mA over 0.260 um, VSS (984.24, 1304.10) to (984.28, 1303.61)
   Metal1     wire       637676     0    0.3145   0.600  mA/um
       0.3145 mA/um (52% of limit), 0.1384 mA over 0.440 um, VDD (1994.67, 1632.96) to (1995.02, 1632.96)
   EM CHECK PASS

What was not run
----------------

* No power, IR or EM analysis of p4 or p6.
* The drop is static, with ideal supplies at the pads' TopMetal2 pins. Bond wires, package and dynamic
  drop are not analysed.
* ``IOVDD`` and ``IOVSS`` are not analysed, since they feed no core cell or bank.
* Power at the slow and fast corners.
* EM on signal and clock nets. The check covers the ``VDD`` and ``VSS`` grids only.
