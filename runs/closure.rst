Closure passes
==============

We took the misses of the third full pass (``runs/third_pass.rst``) class by class to their causes, and
made several passes on this machine with ``make BUILD=build/NAME backend`` or ``make signoff``, each from synthesis unless said
otherwise. Setup and hold below are read with the sign-off's extraction (one SPEF per corner, see
``runs/timing_correlation.rst``), at the slow corner in func for setup and in shift for the test-mode hold.

Passes
------

``base``
  The third pass rebuilt from the committed scripts of that pass. Its figures equal the third pass's
  sign-off figures: setup -2.118 ns on 147 endpoints, recovery -0.021 ns on 7, hold in shift -1.006 ns at
  the slow corner and -0.503 ns at the fast one. It served the views, the power window, the fill and
  the timing comparison.

``p4``
  The registered read stage (review C1), a ``core_run`` copy per channel, the read-data registers at the
  bank edge (C3), the SPI registers held below their pads, the test clock muxes balanced (C4), slow clock
  nets buffered (C5), hold cells at their sinks (C6), hold repair in shift and capture at the clock tree,
  and the ECO stage. Its ECO stopped on a script fault (a variable of the slow clock query was overwritten
  by a pin location), so p4 went no further than the detailed route.

``p5``
  p4 with the reset trees (C2), built on the same synthesis.

``p6``
  p5 with ``core_run`` and the BIST collars' control registers kept apart in synthesis.

Causes and fixes
----------------

The SPI read path (-2.12 ns) gathered counters and BIST results from all three strips into
``read_hold`` in one cycle. The read stage registers each strip's value next to its registers and the hold
register takes the registered values one cycle later, so every piece of the read is one flop-to-flop
step. None of the read paths is within 0.5 ns of the limit in p4 or later.

The bank read paths (-0.10 ns on channel 0) ran from ``A_DOUT`` through three repeaters to registers that
the placer had put up to 300 um away. The placement script puts every register whose D pin is on an
``A_DOUT`` net in front of its pin before legalization (128 per 64-bit bank, 64 per 32-bit bank, since the
engine and the BIST collar each register the word). At the clock tree of p4 the worst bank read has
+0.53 ns, against +0.10 ns in ``base``.

The reset nets were buffered by the fanout repair into chains of small buffers up to eight deep, with
1.5 ns edges. In p4 that gave -0.14 ns of recovery on the report arbiter's FIFO and -0.54 ns on channel 1's
clock gate, whose enable is gated by the reset:

.. code-block:: text

   4    0.498    1.572    1.029    6.163 ^ fanout4260/X (sg13g2_buf_2)
   6    0.494    1.557    1.368    7.531 ^ fanout4239/X (sg13g2_buf_2)
                                    -0.139   slack (VIOLATED)

Every net with more than 32 reset pins now gets a tree of ``sg13g2_buf_8`` with at most 8 loads a buffer,
built by halving the loads along the longer side (three levels for 1,423 pins). Recovery in p5 has
+1.53 ns to spare.

p5 then showed that synthesis had merged registers that are equal in every copy: ``core_run`` with the first
channel copy, and the control registers of the eleven BIST collars (``expect_q``, ``compare_q``,
``addr_q``) into those of ``u_ch0.u_collar0``. The one ``addr_q`` then fed every collar's ``fail_addr``
across the die:

.. code-block:: text

   Startpoint: u_core.u_ch0.u_collar0.expect_q$_DFF_PN0_
   Endpoint: u_core.u_ch1.u_collar2.fail_addr[5]$_DFFE_PN0P_
                                    -0.664   slack (VIOLATED)

The RTL keeps these registers apart (``keep`` on their blocks), which p6 carries.

In shift and capture, each test clock mux took ``clk`` near the root and its registers were clocked 1.2 to
1.6 ns ahead of the register tree. Delay buffers in front of each mux's test input bring them to the tree's
mean arrival (8 to 11 stages of ``sg13g2_buf_4``). Hold in shift at the clock tree went from -0.70 ns to
-0.16 ns before repair. After the detailed route some 0.25 to 0.39 ns remain on 100 to 170 endpoints,
which the ECO's shift session repairs with about 400 cells.

Moving the hold cells to their sinks shortened some of their delays, and p5's shift session ended 12 ps
short on two endpoints. The session now repairs a second time where the cells stand.

The ECO loads the typical corner as well, for the banks' input slew limit. With three corners in one
session the generated clocks' latencies mix and the func session reads a false -2.5 ns that the slow
corner alone does not have. Repair then works on paths that are not short. This is a known cost of the
setting, left as it is in this pass.

The ECO of p5 left 24 signal nets open, which the sign-off's routing trace, LVS and parasitics checks
found (the router itself reported no violation):

.. code-block:: text

   fail opens: 24 of 62642 signal nets open: net12513 (hold12513/X on Metal1 at 454.055 1683.068 um
     does not reach _63749_/B), ...
   fail rules/Min_Area/Metal3: 8 ...: clknet_1_0_2_core_clk at 491.040 1622.460 um, ...

Fifteen of them are the nets of the func session's hold cells, which ``move_hold_cells_to_sinks`` had put
on their loads' routing cells: the incremental global route gave them no guides (``getGuides`` is empty),
and marking them again did not help. Guides drawn by hand stopped the router (DRT-0206). The other nets
are clock trunk nets that the antenna repair had given diodes while the incremental routes were in
memory; their new wires broke minimum area. The ECO now leaves the func session's hold cells where the
repair puts them, marks no tree cell for change, repairs antennas in a session of its own and stops on any
signal net without wires.

Results
-------

All figures from the sign-off's extraction. p5's come from its sign-off run
(``make signoff_checks SIGNOFF_FINAL=build/p5/6_final``), the others from the ECO's own timing on the
routed database before its repair (``reports/5_3_eco.txt``) or from one-corner sessions on it.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - p4
     - p5
   * - setup WNS, func, slow (ns), after the detailed route
     - -2.118
     - -0.542
     - -0.664
   * - setup endpoints missing
     - 147
     - 49
     - 118 (three corners loaded)
   * - recovery WNS, slow (ns)
     - -0.021
     - -0.139
     - +1.53
   * - hold in shift, slow (ns), after the detailed route
     - -1.006
     - -0.253
     - -0.390
   * - hold cells of the ECO's shift session
     - \-
     - 275
     - 408
   * - sign-off setup, func, slow (ns)
     - -2.118
     - \-
     - -0.491 (56 endpoints)
   * - sign-off hold, fast (ns)
     - +0.005
     - \-
     - -0.110 (80 endpoints, every mode)
   * - sign-off clock slew, typical
     - 763 ps
     - \-
     - met

The remaining p5 setup misses all start at the merged collar registers (fixed in p6). The hold misses at
the fast corner are paths whose hold cells were placed on estimates and then routed; the ECO's hold
margin is now 0.08 ns. The bank BIST inputs miss their slew limit because the slew repair placed its
buffer up to 820 um from the pin; ``repair_design`` runs without a wire length limit.

What was not run on p5: the hand-off views, and the kit's DRC deck had not ended when this record was
written.

Sign-off of p5
--------------

The whole sign-off run of p5 ended in SIGNOFF FAIL with 22 groups passed. Beyond the slack and electrical
misses above, every failure traces to the ECO's open nets: routing (24 opens, 21 rule markers on the
rerouted trunk), LVS (the same opens), parasitics (the same nets unannotated) and the views' SPEF
read-back. The kit's DRC deck on the whole filled chip leaves only those 21 trunk markers (M2.d to M5.d,
M4.b): the fill windows, TopVia2 and slits pass. The clock slew is met (123 ps at the typical corner), so
its pending row was stale, which the run reports as a failure of ``clocks``. The project's own checks all
pass on p5: scan shift, four-state, netlist BIST with and without a fault (``runs/bist_scan.rst``), EM
(``runs/ir_em.rst``), the routed floorplan check and the clock trunk check, each with its bad input.

p6
--

p6 carries the RTL of commit 1f8566c. At the clock tree its worst setup was +0.05 ns, with the collar paths
gone. After the detailed route it read -1.822 ns on channel 1's ``read_sample`` and on the report queue's
``write_data``: a small gate drives a net that the router took round a bank row, with a 2 ns edge.

.. code-block:: text

   1    0.331    2.090    1.667   11.501 ^ _50396_/X (sg13g2_and4_1)
   1    0.046    1.186    1.762   13.263 v _50401_/Y (sg13g2_nand4_1)
                                    -1.822   slack (VIOLATED)

Its ECO stopped twice. The first stop was ODB-0370: the tree cells were marked dont_touch before the
earlier sessions' pins were connected again, and one of those cells was a slow-net clock buffer. The
second stop came after the func session had routed 584 cells of the test-mode sessions and 83 of its own
with no router violation: the antenna session found 46 nets over the ratio, added diodes and stopped in
its detailed route with DRT-0206 (checkConnectivity error). The cause is not found yet. The figures above
are from p6's routed database before the ECO; its func session's database, without the antenna repair,
was taken on to a GDS for a look at its timing, which is not a sign-off of p6.

What is left for the ECO: an antenna repair that the router completes after the ECO's route, and a wire
length limit in the slew
repair for the long nets into the banks' BIST inputs and the detoured nets of p6.

p6's func session database, finished and timed by ``make timing_final`` (the flow's timing, which equals
the sign-off's, ``runs/timing_correlation.rst``), without the antenna repair:

=====================================  =========================================================
figure                                 p6 after the ECO's func session
=====================================  =========================================================
setup, func, slow                      -0.638 ns on 14 endpoints (TNS -1.97 ns)
worst setup path                       ``u_rptq.read_valid`` to ``u_rptq.write_data[36]``, a detoured net
setup on the read stage                ``read_addr`` to ``read_sample``, a few ps short on 6 endpoints
hold, every mode, fast                 -0.037 ns (TNS -0.34 ns)
hold, every mode, slow                 +0.105 ns
recovery / removal, slow               +1.265 / +0.574 ns
=====================================  =========================================================

These figures are not a sign-off of p6: its antennas are not repaired (46 nets over the ratio).


p7
--

p7 is p6 with three changes, built from an empty ``build/`` on a clean clone of the repository.

- Every ECO session connects the supply pins of its new cells before it writes the database. p6's ECO
  clock session added slow-net buffers without them, which the sign-off's grid and IR checks found.
- The ECO repairs antennas itself. It asks the checker for every net over the ratio, puts an
  ``sg13g2_antennanp`` beside each of the four loads farthest from the driver, and routes those nets again
  in an incremental route, the same way that the repair session routes its own nets. Clock nets get no
  diode and are listed in ``reports/5_3_eco.txt``.
- The BIST sequencer's broadcast nets get one ``sg13g2_buf_4`` per bank and 16 pins just outside the
  bank's pin edge, at placement (252 buffers on the eleven banks). The repair then drives the long nets
  to those buffers, and no bank pin hangs on the end of a long wire.

A first try of p7 used a wire length limit of 500 um in every ``repair_design`` instead of the BIST
buffers. At the clock tree it inserted 1,300 buffers on 1,114 nets, and OpenROAD warned that the limit
was below the length at which buffering pays for itself:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
   [INFO RSZ-0037] Found 1114 long wires.
   [INFO RSZ-0038] Inserted 1300 buffers in 1114 nets.

The first global route then ended with 4 gcells over capacity on Metal5 at the report queue's banks
(GRT-0116). Run again with the overflow allowed, the slew repair on the global routes called the
incremental router, with its congestion iterations, for every buffer that it inserted, and had not
finished after 40 minutes. Both changes were taken back, and the BIST buffers went in at placement.

The second try of p7 went through placement, the clock tree and the routes with no overflow and no router
violation. At global route every core path had -0.02 ns or better (the report port's forwarded-clock
paths read -1.5 ns there, with both corners in one session, and are judged by the one-corner reports).
The placement put 183 BIST input buffers at the bank edges. The ECO's clock session buffered three slow
clock nets, the shift session added 682 hold cells (hold -0.200 to +0.033 ns) and the func session read
-1.296 ns on 59 endpoints with three corners loaded, added 77 cells and routed 1,575 nets again with no
router violation. The antenna session then found 49 signal nets and one clock trunk net over the ratio,
added 101 diodes, and its detailed route stopped again:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     591010
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [ERROR DRT-0206] checkConnectivity error.

So the stop does not come from ``repair_antennas``. A session that reads the ECO's database takes the
guides stored there, which for the nets that the repair session routed again are still those of the main
route, and its router cannot connect those nets within them. The antenna rounds now run in the repair
session itself, after its detailed route, while the incremental router holds the new guides, and the
last session only checks and extracts.

With the antenna rounds in the repair session, both rounds routed clean (49 nets and 101 diodes, then 2
nets and 6 diodes; the trunk net ``clknet_1_0_2_core_clk`` stays over the ratio without a diode), but
the last session's open-net check stopped the stage:

.. code-block:: text

   Error: eco.tcl, 318 686 signal nets have no wires after the ECO route: clkslew_net_6414412825
     clkslew_net_6414512826 clkslew_net_6414612827 net12828 net12829 ...

These are the nets that the clock and hold sessions created, the outputs of their buffers and hold
cells. They have neither wires nor guides in the database, and the incremental router started on that
database does not take them up when their pins are connected again, so the detailed route never saw them
and reported no violation. p5's fifteen open hold-cell nets and p6's open parasitics had the same cause.
The repair session now makes each such net again, with the same pins, after the incremental route has
started, so that the router knows it.

With the nets made again, the ECO ended with every signal net routed, 53 nets and 103 diodes in the
first antenna round and none over the ratio after it. p7 went on to the GDS and to the sign-off run.
Its timing, one corner a session on the final extraction (``make timing_final``):

=====================================  ==========================================================
figure                                 p7 final
=====================================  ==========================================================
setup, func and bist, slow             -0.488 ns on 43 endpoints (TNS -2.68 ns)
worst setup paths                      ``u_rptq.read_valid`` to ``u_rptq.write_data[36]`` (-0.49),
                                       ``read_addr`` to channel 1's ``read_sample`` (-0.18), channel 0
                                       way 1 ``A_DOUT`` to the engine's ``read_data`` (-0.07)
hold, every mode, fast                 -0.066 ns on 81 endpoints (TNS -1.01 ns), scan inputs of the
                                       collars' ``dout_q`` and the read stage
hold, every mode, slow                 +0.142 ns
recovery / removal, func slow          +1.395 / +0.577 ns
bank BIST input slew, typical          met on every pin (p5: 0.64 ns against 0.476)
=====================================  ==========================================================

The checks that ran on p7's final database before the whole run ended (``signoff run --only
routing,antenna,parasitics,electrical,grid``):

- antenna and grid pass (p6: grid failed on the clock session's buffers without supply pins).
- electrical: the only misses are the 40 BIST input buffers that drive 16 bank pins each, against
  Liberty's fanout limit of 8. The placement script grouped 16 pins a buffer; it should have been 8.
- routing: 9 clock trunk nets open and 21 rule markers on them (minimum area on Metal2 to Metal5, two
  Metal2 spacing markers on ``core_clk``). The same check on p7's routed database before the ECO
  (``5_2_route.odb``) finds no open and no marker, so the ECO's detailed routes re-route trunk nets,
  which carry the ``clock_trunk`` non-default rule, and leave them open without a router violation.
  Their wires differ between the two databases while their guides are those of the main route.
  This is the cause of p5's trunk markers too, which we had put down to diodes.
- parasitics: the same 9 trunk nets.

What is left for the next pass: keep the ECO's detailed route off the trunk nets (their wiring fixed
or obstructed during the ECO), and 8 pins a BIST input buffer.

Probe: a fixed trunk in the ECO
-------------------------------

The detailed router takes a net as fixed, and leaves its wiring alone, when the net's wire starts with a
FIXED path. As a probe, outside the committed scripts, we gave each of the 30 trunk wires of p7's routed
database a one-point FIXED path in front of its own paths (decoded and re-encoded with odb's wire encoder)
at the start of the ECO's repair session, and ran the ECO again on the same database. The routing check
of the repair session's database then read:

.. code-block:: text

   fail opens: 2 of 64140 signal nets open: clknet_1_1_3_core_clk_regs ..., clknet_2_3_0_core_clk_regs ...
   fail rules/Metal_Spacing/Metal2: 3 ... _03618_ and clknet_2_3_2_core_clk_regs at 1891.490 2096.407 um, ...

against 9 open trunk nets and 21 markers without it. The minimum-area markers are gone, and 28 of the 30
trunk nets are whole. The two that remain lost their wires altogether, both at
``clkbuf_2_3_0_core_clk_regs``, so the last session's open-net check stopped the stage; three signal
wires were routed at the LEF's spacing next to the trunk's wider rule. The probe is not in the scripts,
because as it stands it stops the flow. It points at the fix for the next pass: keep the trunk fixed in
the ECO, and find why the router drops those two wires.

After the release run, the placement script groups 8 bank pins a BIST input buffer, the cells' fanout
limit. Run through placement only (``make place`` on the release commit's synthesis): 223 buffers, none
with more than 8 loads, and the placement reports read +0.016 ns in bist. It has not been routed or signed
off.

The EM check of the release run, read
-------------------------------------

``make em_check`` in the release run failed on three Metal1 items, all classed as cell pin segments:

.. code-block:: text

   Metal1     pin         74951     3    0.6553   0.600  mA/um
       0.6553 mA/um (109% of limit), 0.1704 mA over 0.260 um, VSS (2030.11, 1614.56) to (2030.19, 1614.06)
       0.6553 mA/um (109% of limit), 0.1704 mA over 0.260 um, VSS (2029.93, 1613.77) to (2030.11, 1614.56)
       0.6423 mA/um (107% of limit), 0.1670 mA over 0.260 um, VDD (2060.66, 1609.61) to (2060.78, 1610.67)
   Metal1     wire       674533     0    0.4222   0.600  mA/um
       0.4222 mA/um (70% of limit), 0.1858 mA over 0.440 um, VDD (1990.49, 1610.28) to (1990.75, 1610.28)

The pins are the VSS pin of ``reset_tree_119119`` (``sg13g2_buf_8``) and the VDD pin of ``_50170_``
(``sg13g2_and2_2``). The sign-off power run gives both cells no internal or switching power
(``power/instances.tsv``), so the current is not theirs: it is the current of the Metal1 rail, which the
grid solver also sends through the pin shapes that touch the rail. Both lie 8 to 15 um from a via stack of
their net (TopMetal1 straps at x = 2,000 and 2,076 um for VDD), where a rail carries the current of every
cell on its segment, and the rail itself reads 70% a few um away. The rail current between two stacks of
one net scales with the TopMetal1 pitch, so the power grid now puts a TopMetal1 strap every 50.4 um a net
(``PDN_TM1_PITCH``, commit ae4713f) in place of 75.6 um; TopMetal2 stays at 75.6 um. The stacks then take
8.7% of the vertical tracks in place of 5.8%. The first global route with it (``make route`` on a clean
clone at commit ae4713f) had no overflow, Metal2 at 34.2% of its 411,639 resources against 34.0% of
428,639 before, and the detailed route ended with no violation.

Held trunk in the ECO (probes 1 to 4)
-------------------------------------

Each probe ran the ECO's sessions by hand, outside ``make``, on the release's routed database
(``5_2_route.odb`` of the scripts of commit e3534c6) with a copy of ``flow/eco.tcl``, 7 threads.

Probe 1: the trunk nets become special nets around each detailed route: each trunk wire is copied into a
wire of no net, its shapes are written as special wires, the net is marked special, and after the route
the copy is written back and compared shape by shape. The first try stopped at once:

.. code-block:: text

   [WARNING DRT-0215] Pin u_pad_clk/p2c not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net core_clk

The router reads a special net's guides, so they are taken off for the route. The second try routed with
the 30 trunk nets held, and the router left three markers that it could not mend, still three at its 28th
iteration:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_03618_ net:clknet_2_3_2_core_clk_regs
     bbox = (1891.4000, 2096.0750) - (1891.5800, 2096.3650) on Layer Metal2
   violation type: Short
     srcs: net:u_core.u_rptq.u_collar_hi.dout_q\[4\] net:clknet_1_1_1_core_clk_regs
     bbox = (1888.7000, 1574.0600) - (1888.9000, 1574.7250) on Layer Metal2

Cells that the ECO adds or resizes have pins under a held trunk wire, and the router can move neither. The
figures session then stopped on two open trunk nets, ``clknet_1_1_3_core_clk_regs`` and
``clknet_2_3_0_core_clk_regs``, the same two as in the fixed-trunk probe.

Probe 2 traced the trunk nets at each step. After the antenna round's ``global_route
-end_incremental``, ``clknet_1_1_3_core_clk_regs`` had lost its wire and had no guide, so the detailed
router left it open; nothing in the script had touched it. The probe also stopped on ``[ERROR ODB-0370]
Attempt to disconnect term A of dont_touch instance clkbuf_1_1_2_core_clk``, where the script connects a
freed trunk net's pin again. Fixes: trunk wires are copied before each incremental global route and a
trunk net that lost its wire there, with unchanged pins and not freed on purpose, gets its copy back; a
trunk net whose Metal2 wire or cut lies within 1 um of a new or changed cell loses its wire and is routed
again; the clock buffer's ``dont_touch`` is lifted for that reconnection.

Probe 3, with those fixes (commit 9e293c1's ``flow/eco.tcl`` less its guide and refine parts): 12 trunk
nets next to 983 new or changed cells were routed again and 18 held; the detailed route ended with no
violation; the antenna round freed 3 trunk nets next to diodes and wrote back one that the global route
had removed. ``signoff run --only routing`` on the result:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 169 s
           fail top_layer: 57 nets above Metal5: adc_clk on TopMetal2 at 105.000 1417.000 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Opens and rule markers pass; only the tool row of the bond pads is left (against 9 open trunk nets and
21 markers in the release run). Timing on the ECO's own extraction, read in a fresh session with every
corner loaded: setup -0.47 ns on 7 endpoints (``u_rptq.write_data[36]`` -0.47, channel 1's
``read_sample[8]`` -0.31, the rest -0.05 or better), hold +0.03 ns at the fast corner. The release's hold
misses came from the open trunk: ``clknet_2_3_0_core_clk_regs`` then loaded its driver with 164 fF.

Probe 4 added the session that repairs on the ECO's own extraction. With every repair move it stopped
on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1770/X' and net 'net1770'``,
first in the setup repair and then in the slew repair; with sizing, pin swaps and buffer removal only, and
no slew repair, it took setup from -0.467 to +0.034 ns before its route (7 cells resized, 11 pin swaps,
1 hold cell) and routed 13 nets again with the trunk held. After the route, ``u_rptq.write_data[36]``
read -0.40 ns and four more endpoints -0.07 to 0.00 ns (total -0.51 ns). That path's ``_73710_``
(``sg13g2_nand2_2`` at 1,946, 2,068 um) drives 361 fF with a 1.77 ns slew to its load ``_73711_`` at
1,948, 1,595 um, across a bank row: a placement cause that sizing does not reach. ``signoff run --only
routing`` on probe 4's database again passed 5 of 6 items, with only the tool row left.

The clean clone's first ECO runs on the new grid (``make eco``) found two more faults: a trunk net freed
in the antenna round after being held in the repair round had lost its guides with the hold and was left
open (``core_clk``, ``clknet_1_0_3_core_clk_regs``, ``clknet_1_1_3_core_clk_regs``); with the hold giving
the guides back after the route (commit 9e293c1), ``core_clk`` freed there stopped the router with
DRT-0218 as in probe 1. Fixes in commit 4c676ff: a freed net's guides are cleared so that the global
router alone gives new ones; changed cells are legalized with placement blockages over the trunk's Metal2 wires
and Via1 and Via2 cuts (0.6 um margin), so that fewer trunk nets need freeing. A check on the release
database showed that the legalizer does not move cells that already stand legally inside such a blockage,
so the blockages act on new cells only.

The figures session's ``func after`` line in ``reports/5_3_eco.txt`` includes the forwarded clock paths
that the other sessions exclude, and reads -1.24 ns setup and -2.80 ns hold where a session with them
excluded reads -0.40 and +0.03 ns; it is not a closure figure.

Probe 5 ran every ECO session of commit 7fc0cb2 (trunk freeing in the repair session only; the refine
with buffer removal, sizing and pin swaps) on the same routed database, as ``make eco`` runs them: 5 trunk
nets routed again in the repair session, the whole trunk held in every later round, two trunk wires that
the antenna round's global route removed written back (``clknet_1_1_3_core_clk_regs``,
``clknet_2_3_0_core_clk_regs``), and a refine with one hold cell and no setup move. Timing on its
extraction in a fresh session: setup -0.29 ns on 3 endpoints (``u_rptq.write_data[36]``, the rest -0.01
ns), TNS -0.31 ns. ``signoff run --only routing`` on it: 5 of 6 items passed, only the tool row left.

Closing run
-----------

``make signoff`` on a clean clone of this repository (``build/`` empty), started at commit 6298764. While it
ran, commits ae4713f (power grid) to bbd4b2e (ECO) were pulled, and the content stamps redid the power grid
and every later stage; three ECO attempts stopped on the faults of 9e293c1 to 7fc0cb2 described above (the
make target deletes a stopped stage's database), and the fourth, at bbd4b2e, went through to the GDS and
the checks. Nothing was run by hand or with ``make -o``. Flow scripts: commit bbd4b2e; signoff 1.6d.

ECO: 685 hold cells in shift and 1 in capture; in func, 60 electrical and setup cells and 10 hold cells,
5 trunk nets next to changed cells routed again and 25 held, no router violation; antenna rounds of 99 and
6 diodes, with two trunk wires that the global route removed written back; the refine session read
-0.773 ns on 30 endpoints on the ECO's extraction, resized 22 cells (to +0.039 ns before its route) and
added 5 hold cells. Final database: 64,797 cells, 53.1% utilization, 0 router violations.

.. code-block:: text

   SIGNOFF FAIL ddp_chip (not signed off): 22 passed; failed: drc, lvs, parasitics; open: routing, slack, electrical
   FAIL  drc          3 of 4 items passed      fail pending/*: nothing fails under the pending row ddp_chip:drc: remove the row
   FAIL  lvs          26 of 27 items passed    fail pending/*: nothing fails under the pending row ddp_chip:lvs: remove the row
   FAIL  parasitics   3 of 4 items passed      fail pending/*: nothing fails under the pending row ddp_chip:parasitics: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.034057 ns, merge_amplitude[8]/Q to forward_entry[63]/D; 1 of 17550 endpoints miss
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_ch0.u_way2.u_macro/A_DIN[27] 0.6288 ns (at most 0.5952), _71300_/B1 2.51 ns (at most 2.507)
   OPEN  routing      5 of 6 items passed      fail top_layer (the tool row)

The three failed groups fail only on rows of ``signoff/pending`` that the release had needed: the kit's
DRC deck reads 0 violations (920 Pad.fR markers inside the kit's pad cells not counted), LVS and
parasitics pass. Commit 618b0b0 takes those rows out; ``make signoff_checks`` at that commit on the same
final database (a second clean clone, ``SIGNOFF_FINAL`` pointed at the closing run's ``6_final``) ended:

.. code-block:: text

   SIGNOFF OPEN ddp_chip (not signed off): 25 passed; open: routing, slack, electrical

with the same slack, electrical and tool-row items. Own checks: in the closing run's ``make signoff``
every one passed (own_checks with scan shift, four-state and netlist BIST with and without a fault,
em_check, own_bad_inputs, floorplan_check_final, clock_trunk_check and its bad input, views and
views_bad); the ``make signoff_checks`` rerun passed own_checks and em_check and was stopped by the end of
the session in own_bad_inputs, so its later steps were not run again.

The setup miss is channel 0's ``merge_amplitude[8]`` to ``forward_entry[63]``: its launching register
drives 99 fF with a 0.63 ns edge, and the path carries two ``sg13g2_dlygate4sd3_1`` hold cells of the
test-mode hold repair (0.85 and 0.74 ns) on the functional branch. Hold is met in every mode and corner:
+0.042 ns at the fast corner (the release: -0.066), +0.162 ns at the slow one.

Probe 6: the refine of commit e162d7a on the closing database
------------------------------------------------------------

Read of the two misses on the closing run's final database (OpenROAD, slow corner, its own SPEF):

- ``u_ch0.u_way2`` ``A_DIN[27]`` is driven by a ``sg13g2_nor2_1`` 110 um away (35 fF) at 0.629 ns; the
  bank pin allows 0.595 ns.
- ``_71300_/B1`` is driven by a ``sg13g2_nand2_2`` 520 um away, whose routed net carries 0.43 pF (the same
  in the routed stage's extraction before the ECO), at 2.51 ns against the cell's 2.507 ns. The repair
  session's ``repair_design`` saw both nets over its target and judged them by its own wire estimates,
  which left them over the libraries' limits at the extraction; the refine session could not run it
  (RSZ-0074, above).
- The refine had repaired setup to +0.039 ns with a 0.03 ns margin; ``forward_entry[63]`` was not among
  its endpoints and lost 0.07 ns to the route of the nets that the refine changed.

Fix (commit e162d7a): the refine repairs setup by sizing to a 0.10 ns margin; pins over the libraries'
own slew limits at the ECO's extraction are mended by hand (the driver's next drive strength, or a
``sg13g2_buf_8`` beside a driver that has none); its hold cells go to their sinks; a second refine round
with its own figures follows; and the figures line leaves out the forwarded clock paths as the repairs do,
which makes it equal to the sign-off's (it read -1.377 ns in the closing run, the sign-off -0.034).

Probe: one refine round of e162d7a (``ECO_STEP=refine REFINE_LABEL=refine2``), its figures session, the
finish stage and the one-corner timing reports, on a copy of the closing run's ECO database:

.. code-block:: text

   eco: func refine2 before: setup -0.034 ns (tns -0.034), hold 0.043 ns (tns 0.000), 1 setup and 0 hold endpoints
   eco: func refine2: slew by hand, 1 drivers resized: {_52522_ sg13g2_nor2_2 (u_core.u_ch0.u_way2.u_macro/A_DIN[27] 0.6288/0.5952 ns)}
   eco: func refine2: slew by hand, 1 nets buffered: {_32855_ (_71300_/B1 2.5100/2.5074 ns)}
   eco: func refine2: 15 cells added or resized, 0 setup cells, 1 slew buffers, 1 hold cells, 36 nets routed again
   eco: func after: setup 0.018 ns (tns 0.000), hold 0.043 ns (tns 0.000), 0 setup and 0 hold endpoints
   timing 6_final func slow: setup wns 0.018 tns 0.000, hold wns 0.162 tns 0.000
   timing 6_final func fast: setup wns 3.042 tns 0.000, hold wns 0.043 tns 0.000

``signoff run --only slack,electrical,parasitics,antenna,clocks`` on it (with the pending rows of the time):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   37 of 38 items passed
           fail pending/*: nothing fails under the pending row ddp_chip:electrical: remove the row
   FAIL  slack        84 of 85 items passed
           fail pending/*: nothing fails under the pending row ddp_chip:slack: remove the row
   PASS  clocks       32 of 32 items passed
   figures: period_ns=8.695 setup_slack_ns=0.018318 hold_slack_ns=0.042751

Setup and slew pass there, so commit f25cd04 takes their rows out of ``signoff/pending``. The worst setup
path is now a bank read (``u_ch2.u_way1`` ``A_DOUT[10]`` to ``u_ch2.u_engine.read_data[74]``, +0.018 ns):
the bank's clock arrives 1.42 ns after the capturing register's, and the bank takes 6.78 ns from clock to
``A_DOUT`` at the slow corner; an earlier bank clock would take the same time from the bank's address and
data inputs, which are as tight (``A_ADDR[1]`` of ``u_ch2.u_way2`` read -0.007 ns during the closing run's refine). This probe is no
closure: the clean run below judges the committed scripts.

Closing run 2
-------------

``make signoff`` on a clean clone of commit f25cd04 (``build/`` empty; flow scripts of e162d7a; signoff
1.6d), every stage rebuilt from synthesis to the sealed, filled GDS, nothing run by hand or with
``make -o``. Up to the ECO's antenna rounds its figures equal the first closing run's (the flow repeats
exactly at pinned thread counts). ECO refine rounds:

.. code-block:: text

   eco: func refine before: setup -0.773 ns (tns -7.168), hold 0.013 ns (tns 0.000), 30 setup and 0 hold endpoints
   eco: func refine: slew by hand, 1 drivers resized: {_52522_ sg13g2_nor2_2 (u_core.u_ch0.u_way2.u_macro/A_DIN[27] 0.6288/0.5952 ns)}
   eco: func refine: slew by hand, 1 nets buffered: {_32855_ (_71300_/B1 2.5104/2.5074 ns)}
   eco: func refine: 37 cells added or resized, 0 setup cells, 1 slew buffers, 6 hold cells, 80 nets routed again
   eco: func refine2 before: setup 0.040 ns (tns 0.000), hold 0.043 ns (tns 0.000), 0 setup and 0 hold endpoints
   eco: func refine2: 2 cells added or resized, 0 setup cells, 0 slew buffers, 0 hold cells, 4 nets routed again
   eco: func after: setup 0.040 ns (tns 0.000), hold 0.043 ns (tns 0.000), 0 setup and 0 hold endpoints

Flow timing on the final database, one corner a session (``timing 6_final`` logs): func and bist setup
+0.040 ns at the slow corner, +2.451 typical, +3.042 fast; hold +0.043 ns fast, +0.119 typical, +0.161 slow
in every mode. The sign-off reads the same setup and hold (``setup_slack_ns=0.040139``,
``hold_slack_ns=0.042688``).

.. code-block:: text

   SIGNOFF OPEN ddp_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record, misses in signoff/pending
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 57 nets above Metal5: adc_clk on TopMetal2 at 105.000 1417.000 um, adc_data[0] on TopMetal2 at 105.000 368.000 um, ... and 52 more
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   figures: ... synth_cells=47758 die_area_um2=8.5849e+06 ... power_mw=110.43 period_ns=8.695 setup_slack_ns=0.040139 hold_slack_ns=0.042688

Own checks, all passed: own_checks (scan shift through chains of 2,001, 2,001, 2,000 and 2,000 flops with no
wrong bit; four-state; netlist BIST of all 11 banks in 48.8 us, and the stuck bit read back as
``0x80000064``), em_check (95% of the limit at most, a Metal1 pin of VDD), own_bad_inputs,
floorplan_check_final, clock_trunk_check and its bad input, views and views_bad. Other figures: 64,803
placed cells, 46,397 logic cells, utilization 53.1%, clock slew 128.8 ps at the typical corner, IR drop
0.636% VDD and 0.510% VSS at the windowed peak (estimates: typical-only bank models), DRC 0 with 920 Pad.fR
markers inside the kit's pad cells not counted. The layout picture ``runs/6_final.png`` is this run's.

Verdict: only the ``routing:top_layer`` tool row stays open. Setup and slew, open after three attempts
(-2.118, -0.488, -0.034 ns), closed at the fourth.
