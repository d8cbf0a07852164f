Design review findings
======================

The plan was reviewed against the requirements before design work started, and again later by reading the
plan alone. Each finding below has a failing case that was worked through the plan, the fix that we took, and
the test or run that covers it. Bench runs are the ``+test=`` runs of ``tb/ddp_chip_tb.sv`` (``tb/README.rst``
lists what each one checks). A finding whose covering run has not been made yet is marked open. "The
closing run" is ``make signoff`` on a clean clone of commit f25cd04 (``runs/closure.rst``, closing run 2),
SIGNOFF OPEN with only the ``routing:top_layer`` tool row open. "The release 1.2 run" is ``make signoff``
on a clean clone of commit cb05348 (``runs/power.rst``, section "Release 1.2 run"), SIGNOFF OPEN with only the ``routing:top_layer`` tool row open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - R1
     - high
     - The candidate table starts with power-up contents. An entry reads valid with a large sum, the next nearby
       candidate merges into it and a false record goes out, or the entry never ages out. A track-count wrap
       makes "lowest track is oldest" evict the newest entry.
     - Sweep all 512 sets of every way after ``rst_n``, each ``core_reset`` release and BIST. Age is the track
       distance modulo 65,536, and entries ahead of the track are free.
     - bench ``workload`` from all-ones and random starts, ``wrap``; four-state run ``make fourstate``;
       gate-level runs of ``signoff`` on the release run's final netlist (24 of 24)
   * - R2
     - high
     - A reset synchronizer on ``spi_sck`` holds the frame logic for the first two bits of the first frame, so
       the first write after reset is lost.
     - No synchronizer in the SPI domain. The frame logic is cleared while ``rst_n`` is low or ``spi_cs_n`` is
       high. The hand-off toggle and its data take ``rst_n`` alone.
     - bench ``spi`` and ``resets`` (first frames after each reset, aborts after 12, 24 and 47 edges, a 52-edge
       frame)
   * - R3
     - high
     - BIST started during traffic loses FIFO sets uncounted, reads queued records back as all-zero defects and
       writes a stale forwarded entry into the cleared table.
     - A start is accepted only while ``core_reset`` is 1; otherwise it is refused with a status bit. The sweep
       runs on release.
     - bench ``bist`` (refused start during traffic, BIST under ``core_reset``, traffic against the model
       after it)
   * - R4
     - high
     - Report data launched on the falling edge of ``clk_half`` leaves about 0 ns of setup at the board after
       4.3 ns of pad delay into 10 pF and the derates.
     - Data and ``rpt_valid`` launched on ``clk_half_q``, a quarter period after ``rpt_clk`` rises. 16 mA pads,
       flops beside the pads, the 10 pF load on the pads' outer pins.
     - bench runs check the window at the RTL pins; the first full pass (``runs/first_pass.rst``) meets every
       output budget in every mode and corner, with at least 2.59 ns of hold and 1.70 ns of setup at the pins
   * - R5
     - high
     - Six bank rows and three 300 um strips do not fit the first core, and mirrored banks placed back to back
       violate Metal2 and N-well spacing.
     - Core sized from the predicted routed cell area. Back-to-back rows 2 um apart under a placement
       blockage, checked by DRC on a placed pair.
     - ``make bank_pair_drc`` (no marker added at 2 um, 14 Metal2 spacing markers when touching);
       ``tests/floorplan_check.py`` in CI
   * - R6
     - medium
     - The forwarded entry replaced the way only in the compare flags, so two same-set hits back to back merged
       into a stale sum and missed a record.
     - The compare stage registers corrected entries, and the merge reads only those.
     - bench ``merge`` (same set and way back to back, crossing the threshold on the second sample), ``workload``
   * - R7
     - medium
     - ``core_reset`` left the ADC capture and FIFO running, so sets were lost and stale sets were tagged with
       the position after release.
     - ``core_reset`` holds the capture and both FIFO sides. The read side is released first.
     - bench ``resets`` (``core_reset`` in mid-traffic, first set after release checked for position)
   * - R8
     - medium
     - The position before the first index after reset is wrong, so a candidate stored at a false angle can
       merge with a real one.
     - Position invalid until the first index. Sets before it are counted in ``SETS_SKIPPED``.
     - bench ``position`` and ``resets`` (reset released mid-revolution)
   * - R9
     - medium
     - A test mux placed before a clock inversion puts falling-edge flops into rising-edge chains.
     - Every test mux sits after any inversion. The falling-edge divider flop of ``clk_half_q`` stays out of
       the chains.
     - ``make scan_shift``: shift through all four chains on rising edges of ``clk``, which passes on the final
       netlist of the release run (``runs/bist_scan.rst``)
   * - R10
     - medium
     - The SRAM inputs need up to 0.41 ns of hold at the fast corner, about 2,700 pins, which the strips had no
       room for.
     - Strips leave room for hold cells. Each macro's clock pin is balanced against its driving registers.
     - hold after routing in the third full pass: func and bist met at every corner in ``signoff run``
       with 3,043 hold cells (``runs/third_pass.rst``). Shift and capture missed by 1.01 ns there, because
       the test clock muxes took ``clk`` near the root and the flow repaired func only. The closure passes
       balance the muxes at the clock tree and repair hold in each test mode. In closure pass p7 (the
       release run, ``runs/closure.rst``) hold is met at the slow corner in every mode (+0.142 ns) and
       shift and capture no longer differ from func; -0.066 ns remained at the fast corner, from an open
       clock trunk net. Closed by the closing run (``runs/closure.rst``): hold met in every mode and
       corner, +0.042 ns at the fast corner and +0.162 ns at the slow one.
   * - R11
     - medium
     - A throughput figure measured at line rate cannot exceed 50, and a set in flight at the snapshot gives
       49.95. The 57.5 M sets/s capacity was never measured.
     - The workload offers a whole number of sets, drains, then reads the counters. A separate run offers
       62.5 M sets/s.
     - bench ``workload`` (``FIGURE sample_rate_msps`` 50.000) and ``overrate`` (capacity 57.55)
   * - R12
     - low
     - The ``cells`` setting was read as a hard maximum of 64,000 cells.
     - ``cells`` is the planned-size ceiling. ``TAPS`` is set from the count without buffers and ties.
     - cell count at first synthesis in ``runs/cell_count.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - S1
     - high
     - A baseline that starts at 0 and is updated only below the low threshold never moves on a wafer whose
       steady haze is above it, so every sample becomes a candidate. A haze step larger than the threshold
       does the same.
     - The first primed filter output seeds the baseline. After ``HAZE_RUN`` sets in a row at or above the low
       threshold the baseline relocks until a set falls below it.
     - bench ``haze`` (steady haze 300 with the low threshold at 100, a step of 150)
   * - S2
     - high
     - Two toggle flops on opposite edges of ``clk`` start in an arbitrary phase, so ``clk_half_q`` can lead
       ``clk_half`` and the data change ahead of ``rpt_clk``. The SDC states the intended phase, so timing
       analysis cannot see it.
     - ``clk_half_q`` samples the ``clk_half`` divider on the falling edge of ``clk``.
     - bench, every run: every change on ``rpt_valid`` and ``rpt_data`` at least 1.0 ns after and 7.0 ns
       before a rising edge of ``rpt_clk``, from reset on
   * - S3
     - high
     - A weak pulse of several samples on one track finds its own entry at track distance 0 and sums itself up
       to a report on one pass.
     - An entry keeps the current pass's peak. The same track only raises the peak, and only a later track adds
       a contribution.
     - bench ``haze`` (60, 80, 100, 80, 60 with thresholds 50 and 250: no report on the track, a report on the
       next) and ``merge``
   * - S4
     - high
     - ``core_reset`` cleared during BIST lets the sweep and the channels run against macros that BIST still
       drives, and ``A_BIST_EN`` then changes next to functional accesses.
     - The core stays in reset until BIST has ended and its ports have been idle for two cycles.
     - bench ``bist`` (``core_reset`` cleared during a run; sets and an index ignored until the end)
   * - S5
     - medium
     - An expired entry keeps its valid bit. When the 16-bit track count wraps its age is small again, it
       becomes live and a weak sample merges into it.
     - Every set writes ``valid = 0`` into the expired ways that it read and does not otherwise write.
     - bench ``wrap`` (an entry scrubbed by a sub-threshold visit does not return after the wrap)

Review of the closure changes
-----------------------------

The closure work changed the architecture in two places and the physical plan in four. Each was worked
through against the third full pass's paths before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - C1
     - high
     - One ``clk`` cycle from ``read_addr`` through the register file's read mux to ``read_hold`` gathers
       counters and BIST results from all three strips: -2.12 ns at the slow corner on 147 endpoints.
     - Each strip registers its own read value, and the global and BIST values are registered too. The hold
       register takes the registered values one cycle later. The port still answers at SCK edge 16.
     - bench, every run with SPI reads (``make function``); a bench run with the new register file and the
       old SPI wait fails on stale reads; setup in ``runs/closure.rst``. Release run: channel 1's
       ``read_sample`` was 0.18 ns short on a detoured net; met in the closing run
   * - C2
     - medium
     - One ``core_run`` register drives about 4,000 reset pins over the die through repair chains: recovery
       -21 ps in the third pass and -0.14 ns on the first closure placement, with 1.5 ns edges.
     - A ``core_run`` copy for each channel strip, and every net with more than 32 reset pins gets a built
       tree of at most 8 loads a buffer. Synthesis merges ``core_run`` with the first copy, so channel 0 and
       the report path share one register and one tree.
     - bench ``resets``; recovery in ``runs/closure.rst``, +1.395 ns in the release run
   * - C3
     - medium
     - A bank's read data (6.5 ns after its clock at the slow corner) went through three repeaters to
       registers placed far from the pin edge: -0.10 ns on channel 0.
     - The registers that take ``A_DOUT`` are placed in front of their pins before legalization.
     - bank read paths in ``runs/closure.rst``. Release run: channel 0 way 1's reads are 0.07 ns short
       (release run); met in the closing run (setup +0.040 ns over every endpoint, the worst a bank read)
   * - C4
     - medium
     - In shift and capture each test clock mux takes ``clk`` near the root, so the registers behind it
       are clocked 1.2 to 1.6 ns ahead of the register tree.
     - Delay buffers in front of each mux's test input, up to the register tree's mean arrival, and hold
       repair in each test mode.
     - hold in shift and capture in ``runs/closure.rst``. Release run: met at the slow corner, and at the fast
       corner the same -0.066 ns as func; the closing run meets hold in every mode and corner
   * - C5
     - low
     - A gated clock leaf with a few far sinks kept a 763 ps edge at the typical corner.
     - Every tree net whose register or bank clock pins exceed 0.25 ns at the slow corner gets a buffer
       for each group of nearby pins, at the clock tree and again in the ECO.
     - clock slew in ``runs/closure.rst``, 104 ps at the typical corner in the release run
   * - C6
     - low
     - Hold cells placed next to the driver drove the whole wire to a far load, over 300 fF.
     - Each hold cell goes to the middle of its loads, and electrical repair follows hold repair.
     - electrical check in ``runs/closure.rst``: no capacitance miss in the release run
   * - C7
     - medium
     - The BIST sequencer broadcasts address, data and controls to all eleven banks. The slew repair left
       a buffer up to 820 um from a bank's ``A_BIST`` pins: 1.30 ns at the slow corner against 1.0, and
       0.64 ns at the typical corner against the pins' 0.476.
     - Buffers in front of each bank's pin edge, placed before legalization, and the repair drives the
       long nets to them.
     - electrical check of closure pass p7 (``runs/closure.rst``): every bank pin's slew is met at every
       corner. Since commit 7cf4084 each buffer takes at most 8 pins, and the closing run has no slew,
       capacitance or fanout miss; the release 1.2 run: ``electrical`` 37 of 37
   * - C8
     - high
     - The ECO runs in several sessions. Nets that the clock and hold sessions create have no wires or
       guides, and the repair session's incremental router, started on the database, does not route them:
       686 open nets with no router violation. A later session takes the main route's guides for the nets
       that the ECO routed again, and its detailed route stops with DRT-0206.
     - The repair session makes those nets again so that its router knows them, and repairs antennas
       after its own detailed route. The last session only checks, with a stop on any unrouted signal net.
     - ECO of closure pass p7: no signal net open, antenna check passed. The trunk nets that p7 left open
       are row C9; the closing run routes every net without an open or a marker, and so does the release 1.2
       run (``routing`` open on the tool row alone, ``lvs`` 26 of 26)
   * - C9
     - high
     - The ECO's detailed routes re-route clock trunk nets, which carry the ``clock_trunk`` rule, and leave
       some open without a router violation (9 in the release run), which fails routing, LVS, DRC,
       parasitics and hold (an open trunk net loaded its buffer with 164 fF). A FIXED wire type did not
       hold them.
     - Around each detailed route of the ECO, the trunk nets are special nets whose shapes are special
       wires, and their own wires and guides are given back after it. Only the repair session routes a
       trunk net again, when its Metal2 wire or cut lies next to a changed cell. Trunk wires that the
       incremental global route removes are written back, and changed cells are legalized off the
       trunk's Metal2.
     - probes 3 to 5 in ``runs/closure.rst``; the closing run: routing without open or marker, LVS clean,
       kit deck 0 violations, hold +0.043 ns at the fast corner
   * - C10
     - medium
     - Metal1 cell pins next to a rail's via stack carry the rail's current: 107 to 109% of 60% of the
       LEF limit at 1.25 times the windowed peak power in the release run, with TopMetal1 straps every
       75.6 um a net.
     - TopMetal1 straps every 50.4 um a net, which cuts the longest rail segment between two stacks of
       one net by a third. The closing run's worst pin shape falls from 107 to 95% of the limit.
     - ``make em_check`` on the closing run's sign-off currents: passes, 95% at most (``runs/ir_em.rst``)
   * - C11
     - medium
     - The ECO's last repair met setup with a 0.03 ns margin, and the route of the nets it changed took
       0.07 ns back on an endpoint it had not touched (-0.034 ns); the repair session's ``repair_design``
       judged two long nets by its own wire estimates and left them over the libraries' slew limits.
     - Two refine rounds on the ECO's own extraction: setup sizing to a 0.10 ns margin, pins over the
       libraries' slew limits mended by hand (next drive strength, or a buffer at the driver), hold cells
       at their sinks.
     - probe 6 and closing run 2 in ``runs/closure.rst``: setup +0.040 ns, no slew, capacitance or fanout
       miss, hold +0.043 ns at the fast corner

Review of the power changes
---------------------------

Release 1.1 drew 110.4 mW in the peak window against the 99 mW goal of release 1.2. Each finding below was
worked through release 1.1's final database and window (``runs/power.rst``). "p1" and "p2" are the probes
recorded there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - P1
     - high
     - Clock tree and registers draw 75 mW of 110.4 (leaf buffers 19.9, inner tree 17.3, registers 36.8), while
       only 473 of 8,005 flops sit behind an enable gate.
     - The breakdown by group, ``flow/power_breakdown.py`` on the sign-off's instance power, chooses the fixes
       below.
     - release 1.1 rebuilt from a clean clone of e0989cc: 110.43 mW, the same figure as the closing run;
       the same breakdown on the release 1.2 run's database (``runs/power.rst``)
   * - P2
     - high
     - A channel's data registers take a new value at most once in two cycles but are clocked in every cycle
       (3 x 8.1 mW), as are the arbiter's record slots, the collars' data registers and the event counters.
     - A clock gate per stage group, record slot, queue data group, collar, counter and channel configuration
       block, enabled by the stage's valid bit or the register's own event. Each gate moves to the median of
       its loads before the tree, and its balancing stages go behind it.
     - bench 17 of 17, coverage and mutants (26 of 30, 16 of 20); p1: registers 36.6 to 18.2 mW and clock
       tree 36.6 to 21.7 mW at the clock tree stage (estimates); p2: gated branches within 3.80 to 4.18 ns
       at the slow corner; r4's final database: registers 36.76 to 15.99 mW and clock tree 38.21 to 20.12 mW
       in sign-off power (each in its own window); the release 1.2 run: registers 15.99 mW (6,687 flops
       gated, 9.99 mW) and clock tree 20.77 mW in 63.37 mW, bench 17 of 17, ``equiv`` 6 of 6
   * - P3
     - low
     - The delay stages in front of each test clock mux's test input are driven by ``clk`` and toggle in
       operation (31 stages, 0.16 mW).
     - One clock gate enabled by ``test_mode`` feeds the four test inputs, and the muxes are balanced with
       ``test_mode`` held high.
     - p1: 11 stages, none toggling in the window; hold in shift and capture at p2's clock tree stage; r4's final
       database: no delay stage ahead of the muxes, the muxes 0.01 mW; the same in the release 1.2 run, and
       hold met in shift and capture at every corner (+0.061 ns at the fast corner). Capture hold cells: see P4
   * - P4
     - medium
     - The shift sessions put hold cells on functional paths: 492 of the ECO's 686 test mode cells drive
       ``D`` pins or the logic ahead of them, because shift is repaired first and its ``D`` paths have the
       same timing as capture's.
     - Shift repairs leave every scan flop's ``D`` pin to the capture session, and test mode cells carry
       their mode in their names.
     - p2's clock tree stage: 55 of 68 shift cells on scan-in pins, the rest on plain flops and bank pins;
       ``flow/hold_cells.py``. r4's final database: shift 670 cells, 404 of them on scan-in pins; but capture
       561 (release 1.1: 1), from far register tree leaves against the test clock muxes. The release 1.2
       run: shift 545 (322 scan-in, 197 functional, 26 bank pins), capture 568 (564 functional). Open:
       capture's hold cells, a known limit of release 1.2. A read of that run's routed database before the
       ECO (``5_2_route`` with its fast extraction, capture mode, one OpenROAD session, worst path to each
       endpoint) finds 189 hold endpoints under 0 ns, worst -0.49 ns: 36 from SPI request registers into the
       register file and read address, 42 from the ADC FIFO into ``sample_data`` and its pointer
       synchronizers, 9 between the SPI and core domains otherwise, and 102 inside the core tree (45 of
       them channel records into the arbiter's slots). On the worst, the SPI test mux's output reaches its
       leaf at about 1.4 ns while the capturing core register's clock arrives at 2.29 ns; the clock tree
       stage's capture report at this corner gives the tree's sinks from 1.65 to 2.29 ns. Not fixed: putting such capture registers on early leaves, or
       delaying the SPI and ADC test branches toward them, needs a run through the ECO to judge
   * - P5
     - low
     - 7,288 placement buffers draw 2.73 mW, 1.2 mW of it on three enables that select 192-bit load muxes
       (``write_slot``, ``sample_valid``, ``request_valid``).
     - The clock gates replace those muxes. Nets that do not toggle in operation (``scan_en``, resets, BIST,
       configuration) keep their trees.
     - p1: placement buffers 1.20 mW (estimate), no net above 0.1 mW; r4's final database: 6,667 repair
       buffers, 1.56 mW (release 1.1: 7,288, 2.73 mW); the release 1.2 run: 6,654, 1.59 mW
   * - P6
     - low
     - A same-track hit that neither raises the peak nor confirms writes its entry back unchanged, at 80 pJ
       a way.
     - Such a way is not written. The decision uses merge registers alone.
     - bench 17 of 17 and mutants; r4's final database: banks 14.07 mW in its window (release 1.1: 22.88);
       the release 1.2 run: 14.07 mW
   * - P7
     - medium
     - A metal-only ECO after tapeout has no cells in the base layers to use.
     - 106 spare groups of 13 cells on a 12 x 12 grid over the free rows, inputs tied, logic cells
       ``dont_touch``, flops off the chains and the tree.
     - ``make floorplan_check`` (reach 131 um against 150) and ``floorplan_check_bad`` (a missing group and a
       group in the keep-out); r4's sign-off ``lvs`` and ``structure`` pass with them; the release 1.2 run:
       ``floorplan_check_final`` (106 groups, reach 133.8 um), ``structure``, ``lvs`` 26 of 26 and ``drc`` pass with them
   * - P8
     - high
     - With the gated trees the ``clk`` pad cell drives both tree roots over about 1,050 um, across two bank
       rows. On global routes that net took 1.2 to 1.45 ns at the slow corner with a 1.5 ns edge, its two roots
       0.24 ns apart, and repair at global route left setup at -0.209 ns after meeting 1,684 hold endpoints
       (release candidate r3).
     - Clock nets route on Metal4 and Metal5, and three ``sg13g2_buf_16`` repeaters on the trunk rule lead
       the pad's net through the channel between the banks.
     - r4 against r3 at global route (``runs/power.rst``): roots at 0.88 ns, equal within 1 ps; setup -0.014 ns,
       1,191 hold endpoints. ``make clock_trunk_check`` counts the repeaters' nets as trunk nets (43 trunk
       nets in the release 1.2 run, passing)
   * - P9
     - high
     - In r4 the banks of channel 0 are clocked 0.69 to 1.13 ns after the gated registers that read them
       (``read_data`` and the collars' ``dout_q``), because they hang on far leaves of the register tree while
       their readers' branches are balanced to the tree's mean. Setup misses by 0.116 ns on those 192 endpoints.
     - Each bank hangs on the nearest leaf of the gate tree and is delayed to its readers' mean arrival
       plus 0.2 ns (``banks_follow_readers``); the readers' branches follow their banks where a bank is
       later.
     - r4's final database (``runs/power.rst``); r5 (on-time leaves only) dropped at the tree stage; r7
       (readers delayed only): -0.236 ns on way 2's reads after the ECO; r8: banks 0.17 to 0.29 ns after
       their readers at the tree stage, no bank read failing, +0.087 ns after the ECO; r8's sign-off
       passes ``slack`` (84 of 84) and ``clocks`` (32 of 32, port skew included), r10's ECO ends at +0.088
       ns; the release 1.2 run: +0.087 ns after the ECO, sign-off +0.099 ns. Open: the port skew of registers on
       far-sink chains across bank rows (r7: 1.304 ns against 1.2; met in r8 and the release 1.2 run, 1.154 ns,
       without a fix at its cause), a known limit of release 1.2
   * - P10
     - high
     - The ECO holds the clock trunk as special wires while it routes other nets, but the special wires
       lacked the trunk's patches (the router's minimum-area and pin access rectangles), which the path
       iterator does not return. Other nets ran over them, and the written-back trunk then gave a Metal3
       short and Metal2 spacing markers at trunk buffers' pin via stacks (r7: four, r8: three, r10: four;
       ``routing`` and ``lvs`` fail).
     - The held special wire carries each patch as a box (``wire_patches`` in ``flow/eco.tcl``), the
       written-back wire is compared with its patches, and the legalization blockages read them too.
     - r10's final database: each marker on a patch, and so are r7's four DRC markers on r7's
       (``runs/power.rst``); the hold and write-back on r10's
       detailed route: 2,452 boxes on 43 nets, no wire changed; probe r11 (the same cells): ``routing``
       open on the ``top_layer`` tool row alone, no marker and no short (its ``lvs`` and ``drc`` stopped
       unreported at the end of a session); the release 1.2 run: ``routing`` open on the tool row alone, no marker and no short, ``lvs`` 26 of 26; ``drc`` passes
