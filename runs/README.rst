Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) in ``func``
unless a column says otherwise, hold at the fast corner (1.32 V, -40 C). Placement runs use ideal clocks and
estimated wires; later runs name their parasitics. Area is standard cells without fill, in mm2. A dash is a
figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synthesis at TAPS 5, 7, 9, 11
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.71 to 0.86
     - ``cell_count.rst``
   * - placement 1 to 7, core 2,140 um
     - global and detailed placement
     - -6.62 to +0.051
     - 0
     - \-
     - 0
     - \-
     - 0.915
     - ``place_first.rst``
   * - placement 8, core 2,200 um (commit 6f64e0a)
     - global and detailed placement
     - +0.041 (func and bist)
     - 0
     - \-
     - \-
     - \-
     - 0.920
     - ``place_first.rst``
   * - first full pass (scripts of ``runs/first_pass.rst``)
     - routed, filled, sealed GDS; ``signoff run`` in every mode
     - -14.05 (slow)
     - -766.4 (slow)
     - -0.43 (fast), -0.71 (slow)
     - 0
     - 0 router markers; kit deck: see ``signoff/pending``
     - 0.968
     - ``first_pass.rst``
   * - second full pass (commit fa51a12, ``runs/second_pass.rst``)
     - routed, filled, sealed GDS; flow timing reports only
     - -4.055 (slow)
     - -309.5 (slow)
     - +0.026 (fast)
     - 0
     - 0 router markers; kit deck not run
     - 1.045
     - ``second_pass.rst``
   * - third full pass, core 2,220 um (commit f7de69b, ``runs/third_pass.rst``)
     - routed, filled, sealed GDS; ``signoff run`` without the DRC deck
     - -1.326 (slow)
     - -3.04 (slow)
     - +0.045 (fast), +0.129 (slow)
     - 0
     - 0 router markers; kit deck not run
     - 1.034
     - ``third_pass.rst``, ``signoff.csv``
   * - closure base: third pass rebuilt (``runs/closure.rst``)
     - routed, filled, sealed GDS; views, power window, timing comparison
     - -2.118 (sign-off extraction)
     - -29.76
     - +0.005 (fast); shift -1.006 (slow)
     - 0
     - 0 router markers; density windows fail with the old fill
     - 1.034
     - ``closure.rst``, ``timing_correlation.rst``
   * - closure p4: read stage, bank-edge registers, test mux balance, ECO (commit c529974)
     - detailed route; ECO stopped on a script fault
     - -0.542
     - -7.05
     - shift -0.253 (slow)
     - 0
     - 0 router markers
     - \-
     - ``closure.rst``
   * - closure p5: p4 with reset trees (scripts of commit 1f8566c)
     - routed, filled, sealed GDS; ``make signoff_checks``
     - -0.491
     - -4.92
     - -0.110 (fast)
     - 0
     - kit deck 21 markers, all on the ECO's rerouted trunk; 24 open nets
     - \-
     - ``closure.rst``
   * - closure p6: p5 with the collar and core_run registers kept apart (RTL of commit 1f8566c)
     - detailed route; ECO stopped (DRT-0206)
     - -1.822 (before the ECO)
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``closure.rst``
   * - closure p7, first try: 500 um wire limit in the slew repair (commit 2ec9b0a)
     - global route stopped (GRT-0116); with the overflow allowed, the repair on global routes did not end
     - \-
     - \-
     - \-
     - 4 (Metal5)
     - \-
     - \-
     - ``closure.rst``
   * - closure p7, release 1.0: BIST input buffers at the bank edges, ECO antennas and remade nets (commit d3a50b6)
     - routed, filled, sealed GDS; ``make signoff``, SIGNOFF OPEN with 22 groups passed
     - -0.488
     - -2.68
     - -0.066
     - 0
     - kit deck 20 markers, router 21 markers and 9 open nets, all on clock trunk nets that the ECO re-routed
     - 1.100
     - ``closure.rst``
   * - held-trunk probes 1 to 5: ECO sessions by hand on release 1.0's routed database (working copies of flow/eco.tcl up to commit 7fc0cb2)
     - ECO; ``signoff run --only routing`` on probes 3 to 5
     - -0.29 (probe 5, ECO extraction)
     - -0.31
     - +0.03 (probe 3)
     - \-
     - router 0 markers after the repair route; routing check 5 of 6 (tool row only); probes 1 and 2 stopped on 2 open trunk nets
     - \-
     - ``closure.rst``
   * - closing run: TopMetal1 straps at 50.4 um, trunk held in the ECO, refine session (flow scripts of commit bbd4b2e)
     - routed, filled, sealed GDS; ``make signoff``: SIGNOFF FAIL on 3 stale pending rows, open slack, electrical, tool row
     - -0.034
     - -0.034
     - +0.042
     - 0
     - kit deck 0 violations; router 0 markers, no open net; LVS clean
     - 1.103
     - ``closure.rst``
   * - probe 6: one refine round of commit e162d7a on the closing run's ECO database
     - ECO, finish; ``signoff run --only slack,electrical,parasitics,antenna,clocks``
     - +0.018
     - 0
     - +0.043
     - \-
     - slack and electrical pass (their stale pending rows aside)
     - \-
     - ``closure.rst``
   * - closing run 2: refine rounds with a setup margin and slew by hand (make signoff on a clean clone of f25cd04)
     - routed, filled, sealed GDS; ``make signoff``: SIGNOFF OPEN, 27 groups pass, only the tool row open; every own check passes
     - +0.040
     - 0
     - +0.043
     - 0
     - kit deck 0 violations; router 0 markers, no open net; LVS clean
     - 1.103
     - ``closure.rst``
   * - release 1.1 rebuilt (clean clone of e0989cc, flow to the final database; ``signoff run --only power``)
     - final database, no GDS
     - +0.040
     - 0
     - +0.043
     - \-
     - \-
     - 1.103
     - ``power.rst``: 110.43 mW in the window
   * - power probe p1: stage, record, collar and queue clock gates, test clock gate (working tree)
     - clock tree; global route stopped in its hold repair
     - -0.084 at global route
     - -0.2
     - -2.17 at global route, before repair
     - \-
     - \-
     - \-
     - ``power.rst``: 74.0 mW at the clock tree stage (estimate)
   * - power probe p2: the committed gating, clock tree and spare cell scripts (commit d9d8c8b)
     - global route, stopped in its hold repair
     - -0.317 at global route
     - \-
     - -0.982 at global route, 1,547 endpoints
     - \-
     - \-
     - \-
     - ``power.rst``: early sign-off passes; long clock nets three times slower on global routes
   * - release candidate r3: ``make signoff`` on a clean clone of 44d6225 (clock nets on Metal4 and Metal5)
     - ECO, stopped in its func repair for r4
     - -0.209 at global route
     - -16.3 at global route
     - -0.092 at global route, 1,684 endpoints before repair
     - 0
     - \-
     - \-
     - ``power.rst``: the ``clk`` pad cell drives both tree roots, 0.24 ns apart on global routes
   * - power probe r4: ``make signoff`` with commit 473179a (pad clock repeaters), from r3's placement
     - final database; sign-off run: slack and electrical fail, lvs and the rest pass, drc not ended
     - -0.116 after the ECO (its own extraction; 192 endpoints, channel 0's bank reads)
     - -11.5 after the ECO
     - +0.058 after the ECO
     - 0
     - 0 after the ECO's detailed routes
     - 1.128
     - ``power.rst``: 62.69 mW in its own window, 61.64 mW in release 1.1's, 36.55 mW over the whole run
       (release 1.1: 110.43 and 88.10)
   * - probe r5: r4 with bank clocks taken only from leaves that arrive on time
     - clock tree stage, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power.rst``: channel 0's banks reach for leaves 977 to 1,212 um away; rule dropped
   * - probe r6: r4 with the bank readers' gated branches delayed toward their banks
     - detailed route; its ECO stopped at the end of a session (first try stopped by a script error in
       the new step)
     - +0.007 at global route
     - \-
     - \-
     - \-
     - 0 after detailed route
     - \-
     - ``power.rst``: carried on as r7
   * - probe r7: ``make signoff`` with commit e185a56 (r6's rule, capacitance mended by hand in the ECO),
       from r6's detailed route
     - final database; sign-off run
     - -0.236 after the ECO (its own extraction; 128 endpoints, reads of channel 0's way 2)
     - -24.6 after the ECO
     - +0.051 after the ECO
     - 0
     - 0 after the ECO's detailed routes
     - \-
     - ``power.rst``: way 2 clocked at 5.35 ns behind far-sink repeaters against readers at 4.09 to
       4.18 ns; 62.90 mW in its own window (128,700 to 137,400 ns), 61.72 mW in release 1.1's, 36.60 mW
       over the whole run
   * - probe r8: ``make signoff`` with commit 8ba397e (banks on the gate tree, delayed to their
       readers), from r7's placement
     - final database; sign-off run: slack, clocks and electrical pass, routing and lvs fail on trunk
       markers, drc not ended
     - +0.087 after the ECO (its own extraction); sign-off slack passes
     - 0 after the ECO
     - +0.061 after the ECO
     - 0
     - \-
     - \-
     - ``power.rst``: bank reads met; three router rule markers beside clock trunk nets (one short);
       63.37 mW in its own window (121,000 to 129,700 ns), 62.33 mW in release 1.1's, 37.22 mW whole
   * - probe r9: r8's tree stage with stray registers of the register tree moved to the gate tree
     - clock tree stage only, 4 threads; a second form (far buffer pins taken too) stopped on EST-0104
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power.rst``: took 12 registers while far sinks of 600 to 987 um remained; rule not kept
   * - probe r10: ``make signoff`` with commit 40c7435 (held trunk vias as metal boxes in the ECO), from
       r8's detailed route
     - final database; sign-off run: 25 groups pass; ``routing``, ``lvs`` and ``drc`` fail on four
       markers and a short, each on a trunk wire's patch
     - +0.088 after the ECO (its own extraction); sign-off +0.107
     - 0 after the ECO
     - +0.061 after the ECO; sign-off +0.061
     - 0
     - 3 (M2.b, on trunk patches)
     - \-
     - ``power.rst``: the held trunk lacked its 233 patches; 63.37 mW in the window of 121,000 to
       129,700 ns, 62.33 mW in release 1.1's, 37.22 mW whole
   * - first release attempt: ``make signoff`` on a clean clone of commit 135e0e8
     - stopped in the ECO, once r10 showed the markers that its scripts leave
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power.rst``: placement and tree stage reports equal r8's
   * - probe r11: commit 45e7d61 (trunk patches held in the ECO), from r10's detailed route, then
       ``signoff run --only routing`` and ``--only routing,lvs,drc``
     - final database; ``routing`` open on the ``top_layer`` tool row alone; ``lvs`` and ``drc`` stopped
       by the end of the session, unreported
     - +0.088 after the ECO (its own extraction)
     - 0 after the ECO
     - +0.061 after the ECO
     - 0
     - no router marker
     - \-
     - ``power.rst``: the same cells as r10, without its markers
   * - release 1.2 run: ``make signoff`` on a clean clone of commit cb05348 (``build/`` empty, default
       threads)
     - routed, filled, sealed GDS; ``signoff run`` in every mode; own checks and views: passed; sign-off run: SIGNOFF OPEN, 27 groups pass, routing open on the tool row alone
     - +0.087 after the ECO (its own extraction); flow +0.099; sign-off +0.099
     - 0
     - +0.061 after the ECO; sign-off +0.061
     - 0
     - 0 (router and kit deck)
     - 1.117
     - ``power.rst``: 63.37 mW in its own heaviest window (121,000 to 129,700 ns), 62.33 mW in release
       1.1's, 37.22 mW whole (release 1.1: 110.43 and 88.10); ``ir_em.rst``, ``bist_scan.rst``
   * - ``signoff run --only routing -j 4`` on the release 1.2 run's final database, signoff 1.6d, a
       second time
     - ``routing`` open on the ``top_layer`` tool row alone (the same 57 bond-pad pins on TopMetal2)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - the tool row in ``signoff/pending`` stands; ``make floorplan_check_final`` stands in
   * - sign-off step with 8 cores: ``make signoff_checks`` with ``SIGNOFF_CORES = 8`` on a copy of the
       release 1.2 run's final database
     - sign-off run: SIGNOFF OPEN, 27 groups pass, routing open on the tool row alone; own checks, views
       and ``em_check`` passed
     - +0.099 (sign-off)
     - 0
     - +0.061 (sign-off)
     - \-
     - 0 (kit deck)
     - 1.117
     - every figure of ``runs/signoff.csv`` and of the run's report equal to the release run's (only
       ``rtl_simulation_s`` differs); 2 h 13 min against 2 h 50 min with 4 cores, the kit's DRC deck
       (7,896 s against 10,056 s) still the longest check
   * - bench before and after the report queue change: ``signoff run --only design,bench`` on a8e122b's RTL
       with the new run list, and on dcc5cb3
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``report_queue.rst``: 16 of 17 (``test=queueburst`` fails) against 17 of 17; ``DROPS`` 9 and 9
       against 0 and 0 in the burst
   * - hand-off run: ``make signoff`` on a clean clone of commit dcc5cb3 (report queue change), signoff
       1.6d
     - routed, filled, sealed GDS; flow timing reports in every mode and corner; its sign-off run stopped
       before the kit's DRC deck ended (no verdict)
     - +0.109
     - 0
     - +0.053
     - \-
     - 0 (router)
     - 1.134
     - ``report_queue.rst``; ECO's three-corner view -0.234 ns on one scan input, +1.264 ns in one corner
   * - sign-off step on the hand-off run's final database: ``make signoff_checks`` in the same clone
       (dcc5cb3), ``signoff run -j 8 --record``, signoff 1.6d
     - SIGNOFF OPEN, 27 groups pass, routing open on the ``top_layer`` tool row alone; own checks, views,
       their bad inputs and ``em_check`` passed
     - +0.109 (sign-off)
     - 0
     - +0.053 (sign-off)
     - \-
     - 0 (kit deck)
     - 1.134
     - ``report_queue.rst``; ``runs/signoff.csv``; 63.40 mW, IR 0.271% / 0.281%, EM 46% at most; 2 h 14
       min, the kit's DRC deck 8,009 s
