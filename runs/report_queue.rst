Report queue under a burst
==========================

Cause
-----

The report queue keeps its 512 records in two single-port 512x32 banks and fetches the next record for
the port's head stage whenever that stage and its read pipeline are empty, which happens once for every
record sent. Up to commit a8e122b the fetch won the bank port in such a cycle, and ``full`` was raised
while a pushed record waited in the write register (``full = held[9] || (write_valid && read)``). The
arbiter then moved nothing in that cycle although the queue held far fewer than 512 records, so while the
port sent it moved at most 7 records in 8 cycles. Two channels that together make just under one record a
``clk`` cycle overflowed their 4-record FIFOs, which the interface specification (Records) does not allow
below 512 queued records.

Fix
---

A record in the write register now takes the bank port in every cycle, and ``full`` means 512 records
alone (commit 5730aa5). The head stage fetches in a cycle without a write. During a run of writes in
every cycle the port therefore waits, at most until the queue is full, and then fetches as before.

Bench
-----

The run ``test=queueburst`` (``tb/README.rst``) is the queue run's program followed by a reset and the
burst: channels 0 and 1 with ``LOW_THRESHOLD`` and ``HIGH_THRESHOLD`` 1, centre-only filter, a zero
baseline, then 100 random sets (samples 1 to 4,095) at one set every 17.6 ns, 0.99 records a ``clk``
cycle for about 200 cycles. Each record must come out in order and ``DROPS`` must read 0. The bench
allows twelve runs, so the burst shares a run with the queue program instead of having one of its own.

``signoff run --only design,bench`` on the RTL before the fix (a8e122b with the new case and run list) and
after it (dcc5cb3):

.. code-block:: text

   before: FAIL  bench  16 of 17 items passed
           fail run/test=queueburst: BENCH FAIL error limit reached in queueburst, after: ERROR 208064.844 ns
           section 4: record mismatch: got 5000010000000e23 (... ch 1 ... amp 3619), expected 5000010000000865
   after:  PASS  bench  17 of 17 items passed

For the figures below, a scratch copy of the burst with drops allowed (the bench's record mode 1) and
``QUEUE_LEVEL``, ``DROPS`` and ``RECORDS`` read against 0, so that the bench prints what it reads, ran on
both RTL versions at ``TAPS`` 5 and, with the parameter changed in a copy of the RTL, at ``TAPS`` 11. The
scratch program is not part of the bench.

=================================  ===============  ===============
figure                             before the fix   after the fix
=================================  ===============  ===============
``QUEUE_LEVEL`` after the burst    149              191
``DROPS`` channel 0 / 1            9 / 9            0 / 0
``RECORDS`` channel 0 / 1          100 / 100        100 / 100
=================================  ===============  ===============

Both filter lengths gave the same figures. After the fix the port sends few records during the burst,
because the arbiter writes the queue in almost every cycle, and the queue drains afterwards. The
``queueburst`` program written for ``TAPS`` 11 fails on the old RTL and passes on the new one in the same
way.

Layout run
----------

The hand-off run is ``make signoff`` on a clean clone of commit dcc5cb3 (``build/`` empty, the committed
scripts, default thread counts, nothing run by hand; signoff 1.6d). It started at 19:31 UTC. Synthesis gave
44,538 cells (release 1.2: 44,638). Placement met setup at +0.009 ns (ideal clocks), the detailed route ended
with 0 violations, and the final database was written at 23:43, the GDS at 00:15.

The ECO stage (``reports/5_3_eco.txt``):

.. code-block:: text

   shift after: setup 10.312 ns (tns 0.000), hold 0.080 ns (tns 0.000), 0 setup and 0 hold endpoints, 743 hold cells
   capture after: setup 10.312 ns (tns 0.000), hold 0.075 ns (tns 0.000), 0 setup and 0 hold endpoints, 436 hold cells
   func before: setup -1.233 ns (tns -46.047), hold 0.067 ns (tns 0.000), 139 setup and 0 hold endpoints
   func after: setup -0.234 ns (tns -0.755), hold 0.049 ns (tns 0.000), 14 setup and 0 hold endpoints
   func after: setup -0.234 ns (tns -0.234), hold 0.053 ns (tns 0.000), 1 setup and 0 hold endpoints

The last two lines are the ECO's own extraction after the first and second refine rounds. The one endpoint
left is the scan input of ``u_core.u_ser.shift[59]``, whose chain link comes from the report port's output
flop ``core_rpt_data[4]`` on ``clk_half_q``. Placement ordered the chain that way in this run. The ECO
sessions load three corners, and with several corners in one session the generated clock ``clk_half_q``
takes the slow latency up to its divider, as the flow's note on the forwarded clock paths says. A session of
our own on the ECO database with the slow corner alone and its slow extraction times the same path at +1.264
ns (launch at 10.154 ns on ``core_rpt_data[4]``, arrival 10.721 ns, required 11.985 ns). The one-corner
reports below are the flow's figures.

The flow's timing reports on the final database, one corner a session (``timing 6_final``): setup +0.109 ns
at the slow corner in func and bist (+2.252 typical, +2.888 fast), hold +0.053 ns at the fast corner, +0.113
typical and +0.144 slow in every mode, recovery at least +0.465 ns and removal at least +0.211 ns. Release
1.2's run gave +0.099 ns, +0.061 / +0.120 ns, +0.550 and +0.124 ns.

Final database (``reports/6_final.summary.txt``): 64,362 standard cells, 1.134 mm2, utilization 53.8%, 5,239
hold cells, 3,527 clock tree cells, 326 antenna diodes, no antenna pin violation. The scan chains hold 2,001,
2,001, 2,000 and 2,000 flops, as in release 1.2. Hold cells by session (``flow/hold_cells.py``): func 3,822,
shift 827 (600 on scan-in pins) and capture 590 (585 on functional paths), against 3,506, 545 and 568 in
release 1.2. The test modes therefore need 1,417 cells, 304 more than release 1.2.

``make power_window`` on the final database found the heaviest 1,000 ``clk`` cycles of ``test=workload`` at
121,000 to 129,700 ns (3,456.8 toggles a cycle, 1.507 times the whole run), the window that
``signoff/ddp_chip.toml`` already holds, so the run's own ``power`` group judges it.

The sign-off run started at 00:33 beside the project's own checks. By 00:46 its log
(``build/signoff.log``) showed these groups passed, with the rest still running:

.. code-block:: text

   PASS  design       14 of 14 items passed        PASS  crossings    15 of 15 items passed
   PASS  size         2 of 2 items passed          PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed        PASS  parasitics   3 of 3 items passed
   PASS  structure    6 of 6 items passed          PASS  electrical   37 of 37 items passed
   PASS  coverage     3 of 3 items passed          PASS  slack        84 of 84 items passed
   PASS  antenna      1 of 1 items passed          PASS  corners      18 of 18 items passed
   PASS  placement    3 of 3 items passed          PASS  gatesim      24 of 24 items passed
   PASS  grid         11 of 11 items passed        PASS  macros       11 of 11 items passed

The own checks passed (``make signoff``'s results file): scan shift through the four chains with both bad
inputs failing, four-state, BIST on the final netlist in 48.8 us with every result 0 and, with the stuck bit,
``BIST_RESULT_7`` reading ``0x80000064``. ``signoff run --early`` on the run's placed database (our own run,
beside it) passed ``sdc``, ``constrained`` and ``exceptions``.

By 01:06 ``power`` (5 of 5), ``ir`` (2 of 2), ``mutants``, ``rtl`` (7 of 7), ``clocks``, ``sdc`` and
``constrained`` had passed too, and ``routing`` was open on its ``top_layer`` tool row alone (5 of 6), as in
release 1.2. The power group's instance table (``power/instances.tsv``) sums to 63.40 mW in the window
(release 1.2: 63.37 mW). ``make ir_map`` on the run's voltage files gives a worst drop of 3.250 mV (0.271%)
on VDD and 3.377 mV (0.281%) on VSS (release 1.2: 0.259% and 0.265%), and the maps in
``runs/ir_drop_vdd.png`` and ``runs/ir_drop_vss.png`` are from it. DRC and LVS were still running.

By 02:45 ``lvs`` had passed 26 of 26, and only ``drc`` was still running: the kit's main deck had started at
01:01 on the filled GDS. The own checks beside it had all passed: the routed floorplan check (utilization
53.8%, no signal wire above Metal5, chains balanced, 106 spare groups with every logic row point within
130.9 um of one), the clock trunk check (41 trunk nets, every wire at least twice the layer minimum) and its
bad input, the views (all 9 read-back checks) and their bad inputs. The sign-off run was then stopped
before its DRC deck ended, so it gave no verdict, and EM (``em_check``, which reads that run's current
files) did not run.

Sign-off on the final database
------------------------------

``make signoff_checks`` in the same clone (commit dcc5cb3, the run's ``build/`` as it stood) ran the whole
sign-off step again on the run's final database, from 03:07 UTC: ``signoff run -j 8 --record``, which wrote
``runs/signoff.csv``, with the own checks, the views and their bad inputs beside it and ``em_check`` after
it. The sign-off run ended at 05:20 (2 h 14 min) with:

.. code-block:: text

   SIGNOFF OPEN ddp_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its results file (``build/signoff.results``):

.. code-block:: text

   PASS  own_checks              PASS  views
   PASS  own_bad_inputs          PASS  views_bad
   PASS  floorplan_check_final   OPEN  sign-off run: SIGNOFF OPEN ..., misses in signoff/pending
   PASS  clock_trunk_check       PASS  em_check
   PASS  clock_trunk_check_bad

Every group passed except ``routing``, open on its ``top_layer`` tool row alone (5 of 6), as in release 1.2.
``drc`` passed 3 of 3 in 8,009 s: 0 violations of the kit's deck with fill, and 920 Pad.fR markers inside
the kit's pad cells, where a bond pad meets its I/O cell, which the check does not count. ``lvs`` passed 26
of 26, ``slack`` 84 of 84 (setup +0.109 ns, hold +0.053 ns), ``gatesim`` 24 of 24, ``electrical`` 37 of 37,
``clocks`` 32 of 32 (clock slew 141.8 ps at the typical corner, port skew 1.022 ns at most against 1.2),
``power`` 5 of 5 (63.40 mW in the window, 8.76 mW of it in the pad cells), ``ir`` 2 of 2 (0.271% VDD at
``clkfar_388281``, 0.281% VSS at ``clkbuf_2_0_1_core_clk``), ``coverage`` (lines 100%, branches 98.9%),
``mutants`` (26 of 30, 16 of 20, the same survivors as in ``tb/README.rst``) and ``rtl`` 7 of 7, whose note
reads "180 of 27042 compare points rest on 20000 random cycles". ``lock`` is not applicable in a clone
without the locked limits beside it; ``signoff run --only lock`` in the working tree passed 3 of 3.

The sign-off's ``synth_cells`` reads 44,507 on the run's synthesis netlist (43,143 without buffers and ties
in its ``size`` check), where the flow's synthesis report counts 44,538 (43,231).

``em_check`` on that run's current files, at 1.25 times the currents and against 60% of the LEF's
``DCCURRENTDENSITY``, found no item over the limit. The worst was 0.2783 mA/um on a Metal1 cell pin, 46% of
the limit; Metal1 rails reached 0.1953 mA/um (33%), TopMetal1 0.8157 mA/um (9%), the vias at
most 6% (TopVia2). Release 1.2: 52% at most, on a Metal1 cell pin.
