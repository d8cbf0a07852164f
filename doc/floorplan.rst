Floorplan and power grid
========================

The chip is one flat level: a square core with the eleven banks in six rows, three logic
strips between them, and a ring of 77 IHP I/O cells. The floorplan script places the pads,
banks and blockages by query, and the power grid script builds the ring, the straps and
the bank grid after scan replacement. The sizes below are set as make variables
(``DIE_SIZE``, ``CORE_SIZE``, ``BANK_GAP`` and the ``PDN_*`` widths) so that the outline
can be set again at RTL freeze from the measured cell area.

Die and core
------------

We size the core for 52% utilization, counted as standard cells (without fill and decap)
plus banks over the core box, on the routed design.

* Banks: nine 512x64 at 784.48 x 191.34 um and two 512x32 at 416.64 x 191.34 um, which is
  1.510 mm2.
* Cells: the plan's estimate was about 0.64 mm2 from synthesis, plus 11 to 13% for scan, 15 to 20% for
  the clock tree and repair, and about 0.05 mm2 of hold cells, so about 0.87 mm2 routed, which gave a core of
  2,140 um. The first placements measured 0.915 mm2 with scan and repair at ``TAPS`` = 5
  (``runs/place_first.rst``), and the core went to 2,200 um for a planned 1.0 mm2.
* At RTL freeze the routed design of the second full pass held 1.045 mm2 of standard cells, fill and decap
  excluded, with 4,064 hold cells and 1,779 clock tree cells (``runs/second_pass.rst``). That run's 63,073
  cells gave 52.9% on the 2,200 um core.
* Core: (1.045 + 1.510) / 0.52 = 4.91 mm2, a square of 2,217 um, rounded to 2,220 um. It is cut to whole
  sites and rows, and the rows start on the row grid, so the built core is 2,220.00 x 2,215.08 um at
  (355.20, 359.10) um.
* Die: each side adds 35 um for the core ring, the 180 um pad row, the 70 um bond pads
  and the 70 um seal-ring offset, so 2,220 + 2 x 355 = 2,930 um.

The core's corner is placed on the 0.48 x 0.42 um track grid counted from the die origin,
at (355.20, 359.10) um, so the Metal1 to Metal5 tracks (0.48 um in x, 0.42 um in y) fall
on the cells' pins. IHP needs no tap or end cap, so rows are only cut around the banks
with a 5 um halo, and row pieces under 14 um are dropped.

Bank rows and strips
--------------------

The banks have all their pins on one edge, on Metal2, and block Metal1 to Metal4. Each
row turns its pin edge towards a logic strip: R0 puts the pins down and MX puts them up.
Six rows of 191.34 um and two back-to-back gaps of 2.0 um leave three strips of
(2,215.08 - 6 x 191.34 - 2 x 2.0) / 3 = 354.35 um.

================  ===========  ======  =====================================================
row or strip      y (um)       orient  content
================  ===========  ======  =====================================================
row F             2,382.84     R0      ch2 way2 (west); the north-east is open for logic
strip S3          2,028.56     \       channel 2 logic, register file, position tracker
row E             1,837.22     MX      ch2 way0, ch2 way1
gap               1,835.22     \       2.0 um, hard placement blockage
row D             1,643.88     R0      ch1 way2, report queue low and high (east)
strip S2          1,289.36     \       channel 1 logic, report arbiter and queue, BIST
row C             1,098.02     MX      ch1 way0, ch1 way1
gap               1,096.02     \       2.0 um, hard placement blockage
row B             904.68       R0      ch0 way2 (west); the east is blocked under row C's east bank
strip S1          550.44       \       channel 0 logic
row A             359.10       MX      ch0 way0, ch0 way1
================  ===========  ======  =====================================================

* The west bank of every row starts at x = 585.12 um, which leaves a west spine of 230 um
  for the ADC capture and the FIFO next to the ADC pads.
* The east bank starts at x = 1,409.76 um, so a channel of 40 um between the two banks
  is aligned through all rows. It carries the clock trunk from the ``clk`` pad, which stands
  just east of it, and the vertical traffic. Three ``sg13g2_buf_16`` repeaters of the pad's
  net (``flow/cts.tcl``) stand beside the pad and at the north and south ends of the channel
  stretch between the middle strip and the north strip, so that the router takes the trunk
  through it rather than round the rows. It has a soft placement blockage, so that
  global placement leaves it to the tree and to repair, and global routing derates its
  Metal2 like Metal4, since no cell pins crowd it.
* Row B has a bank in the west only. Its east part, under row C's east bank, has a hard
  placement blockage. In the second full pass global placement put 247 of channel 1's
  registers there, beyond row C from their own strip, and their nets ran round the row
  through the spines (``runs/second_pass.rst``).
* The report queue banks stand 10 um apart at the east end of row D, under a blocked gap,
  and end at x = 2,253.12 um. The east spine is 381 um wide (322 um in row D) and holds
  the report serializer next to the report pads.
* Row A ends at x = 2,194.24 um, 131 um short of the keep-out.
* Back-to-back rows (B under C, D under E) stand 2.0 um apart. At zero gap the mirrored
  top edges would put Metal2 shapes 0.05 um apart. The kit's DRC deck run on two 512x64
  banks at 2.0 um adds no marker over two lone banks, while the touching pair adds
  Metal2 spacing (M2.b) markers.
* Banks are fixed on the 0.48 um site grid in x and on the 0.005 um manufacturing grid.

The south-east corner of the core, 250 x 250 um from (2,325.20, 359.10) um, is kept for
the process monitor. It has a hard placement blockage and routing blockages on Metal1 to
Metal5, and the rows are cut back to its edge, so no rail or filler is drawn there. The
power grid above Metal5 crosses it.

Pad ring
--------

The I/O cells are 80 x 180 um and stand 140 um inside the die edge, behind their bond
pads. They are spread evenly along each side, with fillers in every gap, so no two supply
pads abut. Signal pads are found through the top port on their ``pad`` pin, supply pads by
instance name. The table gives each pad's span along its side, from the die origin.

==========  ============================================================================
side        pads in order (span in um)
==========  ============================================================================
west        ``adc_data[0]`` to ``[8]`` (328 to 1,171), IOVDD (1,186), ``adc_frame``
            (1,282), ``adc_clk`` (1,377 to 1,457), VDD (1,473), VSS (1,568), IOVSS
            (1,664), ``adc_data[9]`` to ``[17]`` (1,759 to 2,602)
east        ``rpt_data[0]`` to ``[3]`` (328 to 694), IOVSS (709), ``rpt_data[4]`` to
            ``[6]``, IOVDD (1,091), ``rpt_data[7]``, VSS (1,282), ``rpt_valid`` (1,377),
            ``rpt_clk`` (1,473 to 1,553), VDD (1,568), ``rpt_data[8]``, IOVDD (1,759),
            ``rpt_data[9]`` to ``[11]``, IOVSS (2,141), ``rpt_data[12]`` to ``[15]``
            (2,236 to 2,602)
north       ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, IOVSS (728),
            ``test_mode``, ``scan_en``, ``scan_in[2]``, ``scan_out[2]``, VSS (1,226),
            ``rst_n``, ``clk`` (1,425 to 1,505), VDD (1,525), ``spindle_index``,
            ``angle_tick``, IOVDD (1,823), ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
            ``spi_miso``, ``irq``, ``scan_in[3]``, ``scan_out[3]`` (2,421 to 2,600)
south       VDD (447), VSS (781), VDD (1,116), VSS (1,450), VDD (1,784), VSS (2,118 to 2,198)
==========  ============================================================================

* ``adc_clk`` is at mid-height next to the FIFO, with the data bits split evenly above and
  below it. ``rpt_clk`` is in the middle of the report pads, and each group of three or
  four 16 mA outputs has an I/O supply pad beside it.
* ``clk`` sits 15 um east of the channel between the banks, between a VSS and a VDD pad.
* No supply pad lies within 250 um of the keep-out's corner along either side: the first
  supply pad on the east side starts 350 um above it, and the last one on the south ends
  377 um west of it.

Power grid
----------

The peak workload draws 8.6 mW in each 512x64 bank, 77 mW for the nine, and 40 to 60 mW
in logic and clock, so about 120 to 140 mW and 100 to 115 mA on each rail. Electromigration
is sized at 1.25 times that, about 145 mA, against 60% of the technology LEF's DC limits.

* Core ring: VDD outside and VSS inside, 15 um each on TopMetal1 (west and east) and
  TopMetal2 (north and south), 10 um from the pads and 5 um apart. A pad's current of at
  most 24 mA at 1.25 times peak splits both ways, which is under 1 mA/um against
  9 mA/um allowed.
* Pad straps: each of the 12 core supply pads is joined to its ring by a strap that
  overlaps the pad's own pin on the same layer, TopMetal2 in a VDD pad and TopMetal1 in a
  VSS pad, because cuts inside a pad are not read at sign-off. Vias sit outside the pads.
  On the west and east, a VSS strap climbs to TopMetal2 just outside the pad to cross the
  VDD ring. The strap's part inside the pad is a pin of the supply net, so static drop is
  fed from the pads.
* A strap as wide as the pad's pin band would need slits (Slt.c), so each strap is split
  into fingers of at most 25 um with 5 um gaps, which also meets the wide-metal space of
  TopMetal2. A strap's cuts keep a cut space away from the arrays that the grid generator
  puts where the core straps end on the ring, since two arrays over one spot give merged
  cuts (TV2.a, TV2.b). The script stops if a strap has fewer than 5 TopVia2 cuts to its
  ring or to its climb, which carry 24 mA at 60% of the cut's limit.
* Straps: TopMetal1 vertical, 2.2 um wide, each net every 50.4 um, VDD and VSS 25.2 um
  apart; TopMetal2 horizontal, 6.0 um wide, each net every 75.6 um (20 rows), VDD and VSS
  37.8 um apart. Current does not set their width: a strap carries a few mA. The TopMetal1
  width is kept small because each crossing with a Metal1 rail takes a via stack that
  blocks Metal2 to Metal5 over the strap's width, 8.7% of the vertical tracks at this
  pitch (5.8% at the 75.6 um of release 1.0). TopMetal2 carries no stack and is wider to
  spread current sideways.
* Rails: Metal1 follow-pins, 0.44 um, joined to every TopMetal1 strap they cross. A rail
  segment carries the current of the cells between two stacks of its net. At the 75.6 um
  TopMetal1 pitch of release 1.0, the EM check of the release run found 0.19 mA in a rail
  next to a stack at 1.25 times the windowed peak power (70% of the limit), and 107 to
  109% in three cell pin shapes beside such stacks. With the pitch of 50.4 um, the closing
  run's check reads at most 95% on a cell pin shape and 67% on a rail (runs/ir_em.rst):
  less than the third that the shorter rail segments suggest, because the worst pin lies
  close to a stack in both grids.
* Banks: three VDD and two VSS straps on Metal5 over every bank, 2.0 um wide, at 19.0,
  57.3, 95.7, 134.0 and 172.3 um from its lower edge. The pattern is symmetric about the
  middle, so in R0 and in MX one VDD strap crosses the 38.8 um periphery band, where
  ``VDD!`` comes up, and two cross ``VDDARRAY!`` over the array. Each strap crossing a
  Metal4 stripe takes 4 x 6 Via4 cuts: 4,896 on VDD and 3,264 on VSS for a 512x64 bank,
  and 1,632 from the periphery strap alone, against the 38 that 9 mA needs at 0.24 mA a
  cut. Fifteen TopMetal1 straps cross a 512x64 bank on each net, so a crossing carries at
  most 0.6 mA (0.9 mA with the ten straps of release 1.0), in two TopVia1 cuts at 0.3 mA
  each against 0.84 mA allowed. A Metal5
  segment carries at most 0.43 mA, 0.22 mA/um against 1.2 mA/um.

The grid script stops when a bank's rail has fewer than 38 Via4 cuts or any Metal4 power
stripe of a bank takes none. ``check_power_grid`` passes on VDD and VSS.

Static drop, estimated with OpenROAD's analyzer at the typical corner with the pads as the
only sources, before the clock tree:

===============================================  ========  ========  ========
case                                             power     VDD       VSS
===============================================  ========  ========  ========
stand-in netlist, banks at 77 mW                 124 mW    0.50%     0.49%
first synthesis, activity 0.15, average          178 mW    0.45%     0.40%
first synthesis, activity 0.15, worst            178 mW    2.12%     3.09%
===============================================  ========  ========  ========

The worst figures lie at the three channels' clock-gate cells, which drive about 1,570
flops each before the tree exists, so their whole clock power enters one rail. More than
100 um from them the drop stays under 0.8%. The limit is 1.6% at the peak workload's own power and
is judged at sign-off on the routed design.

Spare cells
-----------

A metal-only ECO after tapeout takes its gates from spare cells that are already in the base
layers. Placement adds them in groups after global placement and the scan stitch, ahead of the
repairs, and legalizes them with the rest.

* The core is divided into a grid of 12 x 12 cells of 185.0 x 184.6 um. Every grid cell with
  room for a group gets one, at the free place nearest its centre, with the group's centre
  inside the cell. A free place is on a row and clear of every hard blockage, so no group stands
  over a bank, in a halo, in a back-to-back gap or in the keep-out. The channels between the
  banks carry only a soft blockage and may hold a group.
* The rule gives 106 groups, and every point of the logic rows lies within 131 um of a group's
  centre after legalization, and within 133.8 um on the release 1.2 run's final database
  (``make floorplan_check_final``). The floorplan check holds this to 150 um.
* A group has 13 cells on three rows, 20.6 um wide: one each of ``sg13g2_nand2_1``,
  ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1``, ``mux2_1`` and ``buf_1``, two
  ``sg13g2_sdfrbp_1`` flops, and four tie cells.
* Each flop has a tielo of its own on all five inputs (``D``, ``SCD``, ``SCE``, ``CLK``,
  ``RESET_B``), so it is held in reset with its clock low. The NAND2, NOR2, AND2 and OR2
  inputs share a tiehi, and the INV, MUX2 and buffer inputs a tielo, so no tie cell drives more
  than 8 pins (the Liberty fanout limit) and every group has both constants. Outputs are left
  open.
* The gates and the tie cells are ``dont_touch``. The flops are not, because the tree builder
  stops on a ``dont_touch`` flop (ODB-0370). A spare flop is on no timed path, since its clock
  and data pins are constant and its outputs are open, so ``repair_design``, ``repair_timing``
  and the hold repair of the later stages never reach it, and the clock tree builder never sees
  its clock pin. No stage of the flow runs ``remove_buffers``. The ECO stage legalizes with the
  unchanged cells locked, so a spare is never on its list of changed cells.
* The spares are created after the chains are stitched, so no spare flop is on a chain, and the
  four chains keep 2001, 2001, 2000 and 2000 flops.

The cost below is from ``reports/spare_cells.txt`` of ``make place`` on the release 1.1 RTL
(commit f25cd04) with these placement scripts; the release 1.2 run's report gives the same
figures. Leakage is the sum of each cell's
``cell_leakage_power`` in the typical Liberty (1.20 V, 25 C).

====================  ======  ==========  ============
cell                  count   area (um2)  leakage (nW)
====================  ======  ==========  ============
``sg13g2_nand2_1``    106     769         8.6
``sg13g2_nor2_1``     106     769         8.8
``sg13g2_and2_1``     106     962         14.6
``sg13g2_or2_1``      106     962         12.2
``sg13g2_inv_1``      106     577         6.7
``sg13g2_mux2_1``     106     1,923       26.1
``sg13g2_buf_1``      106     769         11.7
``sg13g2_sdfrbp_1``   212     14,617      174.9
``sg13g2_tielo``      318     2,308       18.4
``sg13g2_tiehi``      106     769         6.2
total                 1,378   24,426      288.1
====================  ======  ==========  ============

The spares take 2.5% of the placed standard-cell area (0.983 mm2) and add 0.5 points of
utilization, which the placed figure of 50.7% already contains.

A metal-only ECO
~~~~~~~~~~~~~~~~

Spares are named ``spare_<column>_<row>_<kind>``, with the grid cell counted from the core's
south-west corner and the kinds ``nand2``, ``nor2``, ``and2``, ``or2``, ``inv``, ``mux2``,
``buf``, ``flop0``, ``flop1``, ``tie_flop0``, ``tie_flop1``, ``tie_high`` and ``tie_low``. An
ECO finds them by query (for example ``get_cells spare_*_mux2``) and takes the group nearest the
logic it changes. On the final database it then runs:

#. ``global_route -start_incremental``.
#. For each spare that it uses, ``dont_touch`` is cleared (odb refuses to change the pins of
   a ``dont_touch`` cell), the inputs move from the tie net to the patch's nets, and the
   output joins the net that it drives.
#. ``odb::dbWire_destroy`` on the wire of every net whose pins changed.
#. ``global_route -end_incremental`` and ``detailed_route``, then fill and the GDS as in the
   main flow.

No cell is added or moved, so the base layers stay as taped out. A spare flop's clock pin goes
onto a leaf net of the clock tree, whose load and skew then change and are timed again at
sign-off. The ECO script itself is not written yet.

Checks
------

* The placed database is held to the floorplan by ``tests/floorplan_check.py``
  (``make floorplan_check``): utilization, the keep-out and its blockages, signal wires in
  the keep-out and above Metal5 once routed, pad sides and the corner distance, bank
  orientation, grid, halo and back-to-back gaps, the four scan chains traced from pad to
  pad, the spare groups, and the top routing layer. At placement the utilization must lie
  within 3 points of 50%, because the clock tree and the hold cells add about 2 points and
  3 points are 0.14 mm2, a sixth of the predicted cell area. The spare groups are checked
  for their count, their place in the grid, reach on sample points 10 um apart over the
  free rows, the keep-out and the halos, tied inputs and open outputs, ``dont_touch``, and
  no spare flop on a chain. ``make floorplan_check_bad`` moves a bank into the keep-out
  and mirrors another, and expects the check to reject the copy for both reasons. It also
  removes the spare group nearest the core's centre and moves another into the keep-out,
  and expects the check to reject that copy for the missing group, the points left out of
  reach and the spares in the keep-out.
* ``make bank_pair_drc`` runs the kit's DRC deck on two 512x64 banks back to back at
  ``BANK_GAP`` and fails on any marker that the pair adds over two lone banks, and
  ``make bank_pair_drc_touching`` expects the touching pair to fail. Each takes about ten
  minutes on four threads and is not part of CI. Every lone bank carries 1,024
  ``metal1_pin_Offgrid`` markers of its own.
