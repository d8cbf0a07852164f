Peak power
==========

Release 1.1 draws 110.4 mW in the peak-workload window (77,900 to 86,600 ns of ``test=workload``, the
``[power]`` table of ``signoff/ddp_chip.toml``) at the typical corner. The target of release 1.2 is 99 mW at
most, with every other figure held. This record gives the breakdown that the fixes were chosen from, the fixes
and the probes that judged them. The release 1.2 run at the end gives the sign-off figure of the new
design: 63.37 mW in the heaviest window of its own netlist (121,000 to 129,700 ns), 62.33 mW in release
1.1's window and 37.22 mW over the whole workload, against release 1.1's 110.43 and 88.10 mW (typical
corner, estimates).

How the figures were made
-------------------------

* Sign-off power is ``signoff run --only power`` on a routed database. Its ``power/instances.tsv`` holds each
  instance's internal, switching and leakage power, and ``flow/power_breakdown.py`` groups it by what the
  instance is (clock tree by stage, registers by unit and by gated or free clock, banks, pads, hold cells,
  repair buffers, combinational logic).
* An estimate at the clock tree stage is ``flow/power_estimate.tcl`` on ``5_cts.odb`` with placement
  parasitics, at the typical corner, with the activity that the sign-off's own activity step writes for the
  same netlist (the step runs before extraction, so a ``--only power`` run on an unrouted database gives it and
  then stops). On the release 1.1 rebuild the estimate reads 108.5 mW at the clock tree stage against the
  sign-off's 110.4 mW on the final database. Estimates are marked as such below.
* Bank power rests on the typical-only macro views and is an estimate in every run.

Release 1.1 rebuilt
-------------------

We rebuilt release 1.1 from a clean clone of commit e0989cc (the scripts and RTL of f25cd04) with pinned
thread counts. Its final database gave the closing run's figures again: setup +0.040 ns, hold +0.043 ns,
and ``power_mw=110.43`` (internal 82.68, switching 27.72, leakage 0.02 mW). The routed database before the
ECO reads 110.36 mW, so the ECO adds almost nothing.

=====================================================  ========  =======
group (final database of the rebuild)                  mW        cells
=====================================================  ========  =======
clock tree, leaf buffers                               19.92     1,543
clock tree, inner buffers                              17.32     1,772
clock tree, root and trunk                             0.47      29
test clock mux delay stages                            0.16      31
delay stages ahead of clock gates                      0.15      29
bank clock buffers, gates, muxes, slow-net buffers     0.18      23
registers on the free clock                            36.76     7,532
registers on an enable gate                            0.00      473
banks                                                  22.88     11
pads                                                   7.97      77
repair buffers of placement                            2.73      7,288
combinational logic                                    1.76      38,690
hold cells                                             0.11      4,308
total                                                  110.43
=====================================================  ========  =======

The registers on the free clock are the channels (8.1 mW each, 1,618 flops behind the reset gate, the BIST
collars included), the report arbiter (3.64 mW, 742 flops), the register file (3.41 mW, 688 flops, 512 of them
event counters), the report queue, the sample FIFO and the rest. A flop draws about 4.6 uW at 115 MHz, most
of it in its clock pin whether its data moves or not, and a leaf buffer of the tree about 13 uW. The clock tree and the
registers are 68% of the total, while a channel's data registers take a new value at most once in two cycles
(43% of cycles at 50 MS/s). Banks and pads follow the accesses and the report port and were not expected to
move. Hold cells and the test mux stages are small in power, and matter for timing instead.

Clock gating
------------

Every stage group of the filter, baseline, classifier and engine now sits behind a ``clock_gate`` whose enable
is the valid bit of the stage ahead, and so do each record slot of the report arbiter, the report queue's data
registers, each BIST collar's data register (enabled by the compare strobe), each event counter (its event or
a clear) and each channel's configuration registers (a write to them). Valid bits, the sweep and the set
counters stay on the free clock. Gates take ``clk`` directly, so every gated branch is one gate deep, and
each has ``scan_en`` as its test enable. Registers on an enable gate went from 473 to 6,687 of 8,005.

The bench passes all 17 runs on each step, coverage stays at 100% of lines and 99.1% of branches, and mutants
at 26 of 30 and 16 of 20. The new survivor is ``clock_gate.v`` line 9 with the test enable stuck at 0 on a
filter gate, which shows only in scan shift, a mode the bench does not run.

In ``flow/cts.tcl`` each gate is moved to the median of its loads before the tree is built (the placer had
drawn the configuration gate 900 um toward its enable's driver), the delay stages that balance a gated branch
go behind the gate, where they stop with it, and the slow-net buffers come ahead of the balancing, which then
sees their delay.

Probe p1 had the stage, record, collar and queue gates (counters and configuration not yet gated) and the first
two of these tree changes. Probe p2 adds the rest.

==========================================  =============  =============
figure, clock tree stage (estimates)        rebuild        p1
==========================================  =============  =============
total                                       108.50 mW      74.00 mW
clock tree                                  36.55 mW       21.69 mW
  delay stages behind gates                 \-             0.82 mW (569)
registers                                   36.57 mW       18.22 mW
banks                                       22.88 mW       22.88 mW
pads                                        7.99 mW        8.64 mW
repair buffers                              2.68 mW        1.20 mW
combinational                               1.78 mW        1.31 mW
==========================================  =============  =============

The gated branches came out late and spread in p1. At the slow corner their mean arrivals lay between 4.20 and
5.12 ns, because the configuration gate's 324 registers spread over three strips set the target for every
branch and the slow-net buffers added after the balancing moved single branches again. Its global route then
started with -2.70 ns of setup and -2.17 ns of hold into one arbiter slot, and its hold repair was stopped
after 25 minutes without converging. p2 (configuration gate for each channel, slow nets first) has its branch
means between 3.80 and 4.18 ns, 3.95 to 4.06 ns from the tenth to the ninetieth percentile.

Test clock muxes
----------------

The four test inputs now take ``clk`` through one clock gate enabled by ``test_mode`` (``rtl/clock_gen.v``),
so the delay stages in front of each mux's A1 pin stop in operation. The session that balances them holds
``test_mode`` high while it measures. In p1 the 11 stages draw nothing in the window, against 31 stages and
0.16 mW in the rebuild.

Hold cells by mode
------------------

``flow/hold_cells.py`` counts hold cells by the session that added them (test mode cells carry the mode in
their names) and by what they drive, through other hold cells and buffers.

In the rebuild the clock tree stage added 2,441 cells in ``func``, 73 in shift and none in capture. The ECO's
test mode sessions added 686 (685 in shift, 1 in capture). Of those, 492 drive functional ``D`` pins or the
logic ahead of them, 176 drive scan-in pins alone and 18 bank pins. Shift and capture clock every domain from
``clk`` through the same tree, and on the rebuild's routed database the worst ``D`` hold path is the same in
both (``write_request_data[9]`` into the register file's ``write_data[9]``, -0.316 ns at the fast corner),
because the test clock skew between the SPI tree and the register tree is the same. Shift runs first, so its
session repaired these paths and capture found nothing left.

The shift sessions now leave every scan flop's ``D`` pin to the capture session (``leave_out_functional_hold``
in ``flow/backend.tcl``), so shift cells go on scan-in pins. Capture then repairs the ``D`` paths, which have
the same timing in both modes, so hold in shift is met on them as well. On p2's clock tree stage the counts are
2,704 in ``func``, 86 in capture (all on functional paths, crossings between the SPI, FIFO and register trees)
and 68 in shift (55 on scan-in pins, 9 on plain flops' ``D`` pins, 4 on bank pins). The ECO figures come with
p2's ECO. Hold cells draw 0.11 mW in all, so they are a timing concern and not a power one.

Fanout buffers
--------------

The 7,288 placement buffers draw 2.73 mW. Most sit on nets that do not toggle in operation: ``scan_en``
(1,442 buffers), the reset trees (1,568) and the reset nets behind them, the BIST broadcast (223 pin-edge
buffers and the trees in front) and the configuration values. The toggling ones were the engine's
``write_slot`` in each channel (0.68 mW on 209 buffers, the select of the forward register's 192 load muxes and
the bank address), ``sample_valid`` (0.29 mW, the history shift enable of three channels) and each channel's
``request_valid`` (0.20 mW). The clock gates replaced those load muxes, and the placement buffers fell to
1.20 mW (p1, estimate), with no net left above 0.1 mW. A registered copy of a configuration value per strip
would trade buffers that draw no dynamic power for flops, so we made none. The fanout limit stays as it is.

Bank activity
-------------

A bank is selected only in the cycles where the engine or the queue reads or writes it: the engine reads all
three ways when a set with a valid position arrives, writes only the ways that it updates, allocates or
scrubs, and selects nothing in the idle cycle of a sample pair. The queue selects a bank for a record's write
and read alone, and the BIST port's controls stay low outside a BIST run, where the macro view charges nothing.
One write was without need: a same-track hit that neither raises the peak nor confirms writes its entry back
unchanged. Such a way is no longer written (``rtl/coincidence_engine.v``), decided from merge registers alone,
since the compare stage had already formed the hit's sum. A scratch simulation of one channel on random sets,
which was not kept, found a fifth of the way writes of that kind. The window's bank figure comes with p2.

Spare cells
-----------

Placement adds 106 spare groups of 13 cells (``doc/floorplan.rst``): 24,426 um2 (2.5% of the cell area) and
288 nW of typical leakage, from ``reports/spare_cells.txt`` of a placement of the release 1.1 RTL with these
scripts. The floorplan check holds their reach (131 um at most against 150) and rejects a copy with a group
missing and another in the keep-out.

Probe p2 at global route
------------------------

p2 (the committed RTL and scripts) passed placement, the floorplan check and its bad copies, and the early
sign-off (``exceptions``, ``constrained`` and ``sdc`` pass). Its clock tree stage met setup and hold on
placement parasitics, with 2,704 hold cells in ``func``. Global route then read it very differently: setup
-0.317 ns after repair (609 endpoints before), and 1,547 hold endpoints down to -0.982 ns, mostly bank data
and BIST inputs and the removal checks of the engine's gated registers in channel 2. The hold repair added
about 20 cells in 40 minutes, and we stopped the run.

A session of our own on p2's clock tree database, with the same global route settings and only the fast
corner, shows where the time goes. On ``A_BIST_REN`` of channel 0's way 1 the slack moves from +0.25 ns on
placement parasitics to -0.65 ns on the global routes, because the long clock nets grow about threefold: the
root buffer's net from 0.357 to 1.006 ns, the register tree's first delay stage from 0.419 to 1.197 ns, and
the far-sink nets that reach the bank's clock pins from 0.17 and 0.18 to 0.48 and 0.52 ns. The bank's clock
carries three such nets and the BIST sequencer's branch none, so the skew between them opens by 0.9 ns.

The same session on release 1.1's clock tree database finds 921 hold paths at or below zero against p2's
3,037, with the root buffer's net at 0.245 ns and the register tree's first delay stage at 0.300 ns. The
difference starts at the net from the ``clk`` pad to those two buffers (``core_clk``, on the trunk rule). Its
global route is 3,960 um long in p2 and 1,634 um in release 1.1, for about 1,050 um between the pad and the
buffers, so in p2 the router takes it on a long detour that the placement estimate does not see. Every branch
behind the root buffer then arrives later than the register tree and the bank clocks, which hang on that tree.

One change was tried in the same session on p2's database: clock nets on Metal4 and Metal5 alone in the
global route (``set_routing_layers -clock Metal4-Metal5``). The pad-to-root net then took 2,189 um, the root
buffer's net read 0.342 ns and the first delay stage 0.407 ns, the hold paths at or below zero fell to 851
(release 1.1: 921), and ``A_BIST_REN`` read -0.167 ns. Detailed routing with that setting has not been run.

Release candidate r3: clock nets on Metal4 and Metal5
----------------------------------------------------

Commit 44d6225 put the clock nets on Metal4 and Metal5 in the routing stage and the ECO, and r3 ran
``make signoff`` on a clean clone of it with the Makefile's thread counts. The global route of the
pad-to-root net stayed long, and the repair at global route left setup at -0.209 ns on 205 endpoints
(the engine's ``read_data`` registers of channel 0, from bank ``A_DOUT``) after 1,684 hold endpoints
(release 1.1: 917). A session of our own on r3's clock tree database, with the same global route, shows the
cause on ``read_data[183]``: the ``clk`` pad cell drives the whole net to the two roots (0.545 pF, a 1.5 ns
edge at the slow corner), so the register tree's root sees 1.445 ns behind the pad and the gated tree's root
1.208 ns. The bank that launches the path hangs on the register tree and the register that captures it on
the gated tree, so the 0.24 ns between the two roots, which the tree stage cannot see on placement
parasitics, comes straight off the read path.

Pad clock repeaters (r4)
------------------------

The pad's net now has three ``sg13g2_buf_16`` repeaters on the trunk rule (commit 473179a,
``flow/cts.tcl``): beside the pad, at the north end and at the south end of the 40 um channel between the
banks, which the floorplan keeps for the trunk. The same session with them on r3's database read the two
roots at 0.883 and 0.884 ns behind the pad (1.75 and 2.10 ns before), with edges under 0.09 ns, and their
global routes at 418, 569 and 677 um; the worst setup slack before repair went from -1.34 to -0.86 ns.

r4 is the same ``make signoff`` with commit 473179a, restarted from r3's placement (the stages before the
clock tree are the same by their stamps). Its clock tree stage added 2,812 hold cells on placement
parasitics (r3: 2,704). At global route it needed far less:

=========================================  ================  ================  ================
global route, slow and fast corners         release 1.1        r3                r4
=========================================  ================  ================  ================
setup endpoints before repair               289                638               452
setup WNS after the last repair (ns)        +0.023             -0.209            -0.014
hold endpoints before repair                917                1,684             1,191
hold WNS after repair (ns)                  +0.050             -0.092            -0.042
=========================================  ================  ================  ================

Figures from the repair tables of each run's ``5_1_grt.log`` (release 1.1: the rebuild of e0989cc).

r4 after the ECO
----------------

r4's detailed route ended with no violation, and its ECO (test mode hold, func repair, antennas, two refine
rounds) reached the final database. The ECO's own extraction reads setup -0.116 ns on 192 endpoints and hold
+0.058 ns (release 1.1: +0.040 and +0.043). A session of our own on r4's final database with its slow SPEF
(func) finds the same 192 endpoints, all in channel 0 and all from its banks' ``A_DOUT``: 64 ``read_data``
registers of the engine and the 64 ``dout_q`` registers of each of collars 1 and 2. On the worst,
``read_data[151]``, way 2's clock arrives at 4.975 ns and the register's at 3.85 ns. Channel 0's banks stand
in rows A and B, farthest from the tree's roots, and hang on far leaves of the register tree through the
far-sink repeaters, while the gated branches of their readers are balanced to the mean of the register tree.
The bank clocks arrive 0.69 to 1.13 ns after the ``read_data`` registers in channel 0, 0.31 to 0.61 ns in
channel 1 and 0.35 to 0.70 ns in channel 2. The read path (6.8 ns of bank access time) has no room for that.
A fix at the cause belongs in the clock tree stage (bank clocks from leaves whose arrival matches their
readers, or the readers' branches balanced to their banks).

One such rule was tried and dropped at the clock tree stage (r5, r4's scripts with the rule, from r4's
placement): a bank takes the nearest leaf whose output arrives within 0.15 ns of the balanced branches. Every
leaf near rows A and B lies behind far-sink repeaters, so channel 0's banks reached for leaves 977 to 1,212 um
away (227 to 299 um in r4), wires that the slow-net buffering would only fill with repeaters again. The run
was stopped there and the rule not kept. What is left is to make the readers' branches follow their banks,
or to give the south part of the register tree leaves that arrive with the rest. The first was tried as
r6 (each clock gate whose registers capture a bank's read data delayed toward that bank's clock less
0.2 ns, from r4's placement). It stopped at once in that step with a script error (the step looked up
the capturing registers by their escaped timing names in the database, which returned no instance), and
with the lookup mended (through the timing pins' database terms) it ran again on r4's placement. At the
tree stage it delayed channel 0's ``read_data`` branch from 3.907 to 4.163 ns and its three collars' by 0.26
to 0.51 ns, and channel 1's collars 0 and 1 and the queue's low collar by one or two stages (placement
parasitics). Its global route
started with 399 setup endpoints (r4: 452) and the repair ended at +0.007 ns (r4: -0.014), with 1,160 hold
endpoints before repair (r4: 1,191), which its hold repair met with 1.1% more area (r4: 0.8%). After the
second setup repair its own view reads +0.009 ns, while the stage's timing report gives -0.07 ns on
channel 1's filter. Its worth shows only after the ECO, where r4's bank gaps had grown by about 0.4 ns
over the tree stage's.

Probe r7: readers delayed toward their banks, through the ECO
-------------------------------------------------------------

Commit e185a56 put r6's rule into the scripts (``readers_follow_banks 0.2 sg13g2_buf_4`` in
``flow/cts.tcl``), together with one ECO change: the refine sessions' by-hand repair now reads
``report_check_types -max_capacitance`` as well as the slew report, since r4's one electrical miss
(``hold14662/X``, 302.2 fF against 300 fF) was already over its limit at the ECO's own extraction (a
session on r4's ECO database lists that pin alone). r7 is a clone of e185a56 with r6's build up to the
detailed route (the stage stamps match, so nothing before the ECO ran again), then ``make signoff`` with
the default threads. The ECO (``reports/5_3_eco.txt``):

=============================  ==============================  ==============================
session                         r4                              r7
=============================  ==============================  ==============================
shift hold cells (ECO session)  612                             557
capture hold cells (session)    511                             476
func before repair              -1.309 ns, 262 endpoints        -1.105 ns, 216 endpoints
func after repair               -0.139 ns, 201 endpoints        -0.256 ns, 156 endpoints
after refine and refine2        -0.116 ns, 192 endpoints        -0.236 ns, 128 endpoints
=============================  ==============================  ==============================

No pin was over its slew or capacitance limit in either refine session. All 128 failing endpoints are
reads of channel 0's way 2 (``read_data`` and collar 2's ``dout_q``). A session on r7's ECO database
(slow corner, the ECO's own extraction) shows why the readers' delay did not help: way 2 hangs on a
far-sink repeater chain from the register tree node ``clkbuf_5_18_0_core_clk_regs`` at (1,166, 2,056) um,
1,200 um north of the bank across a bank row, and its clock arrives at 5.348 ns, against 4.398 ns at the
tree stage, while its readers arrive at 4.09 to 4.18 ns (late; 3.65 to 3.70 ns early, as the setup
check takes them). The three repeaters take 0.62, 0.18 and 0.54 ns
on their routed wires. The bank clocks of channel 0 are 4.56, 4.91 and 5.35 ns (channel 1: 4.25 to 4.56,
channel 2: 4.00 to 4.31, queue 3.93 and 4.58). The same skew costs the write side: the worst write data
path into way 2 (from ``merge_same``, +0.188 ns) carries four hold cells of 0.61 to 0.70 ns each, put there
for hold at a bank clocked 1.5 ns after its drivers. With read slack -0.236 and write slack +0.188 ns, no
clock point for way 2 on the register tree meets both.

Power of r7's final database (``make power_window`` figures from ``tests/power_dump.py`` and
``tests/power_window.py`` on its netlist, then ``signoff run --only power`` at the typical corner with the
window set in a scratch copy of the toml): the heaviest window is 128,700 to 137,400 ns (3,026.0 toggles a
cycle, 1.546 times the whole run) and draws 62.90 mW; release 1.1's window draws 61.72 mW and the whole
run 36.60 mW. These are r7's figures, not a release figure: r7 misses setup.

Probe r8: banks follow their readers
------------------------------------

Commit 8ba397e hangs each bank on the nearest leaf of the gate tree (the tree that clocks the gates,
whose leaves sit among the gates in the strip facing each bank's pin edge) and delays it to the mean late
arrival of its readers plus 0.2 ns (``banks_follow_readers`` in ``flow/backend.tcl``). At the tree stage
(placement parasitics, ``logs/5_cts.log``) the banks took leaves 25 to 289 um away, arriving at 2.33 to
3.10 ns, and 9 to 15 delay stages each brought them to 4.20 to 4.30 ns against targets of 4.10 to 4.16 ns;
``readers_follow_banks`` then added one stage behind each of the 15 reader gates. r8 is a clone of
8ba397e with r7's build up to placement (its placement stamps match), then ``make signoff`` with the
default threads. At the tree stage the banks stand 0.17 to 0.29 ns after their readers' mean
(``reports/5_cts.banks.txt``), and the stage's hold repair added 2,637 cells. Global route ended its
setup repair at +0.050 ns (r6: +0.007) from 351 endpoints (r6: 399), with 813 hold endpoints before
repair (r6: 1,160). The ECO (``reports/5_3_eco.txt``, its own extraction):

=============================  ==============================  ==============================
session                         r7                              r8
=============================  ==============================  ==============================
shift hold cells                557                             482
capture hold cells              476                             516
func before repair              -1.105 ns, 216 endpoints        -1.880 ns, 75 endpoints
func after repair               -0.256 ns, 156 endpoints        -0.242 ns, 17 endpoints
after refine                    -0.236 ns, 128 endpoints        +0.028 ns, none
after refine2                   -0.236 ns, 128 endpoints        +0.087 ns, none (hold +0.061 ns)
=============================  ==============================  ==============================

No bank read is among r8's failing endpoints before repair. The worst, -1.880 ns into
``read_sample[2]`` of the register file, starts at ``read_addr[0]``, a register of the register tree
that hangs on a far-sink repeater chain across a bank row: its clock arrives at 5.06 ns against 3.81 ns
for the register it feeds, and the repeater net ``clkfar_net_758212`` carries 0.42 pF at the slow corner
over a 583 um span (about three times the wire its span needs), a detour round the bank row. The same
cause made r7's one ``clocks`` miss: collar 2's ``expect_q`` of channel 0, on way 2's old far-sink chain,
arrives at 4.922 ns in shift and capture against a mean of 3.618 ns, a port skew of 1.304 ns against
1.2. The ECO's setup repair met r8's paths, but the port skew of such registers is not repaired by it;
r8's sign-off run (``signoff run -j 4`` inside its ``make signoff``, signoff 1.6d) had reported these
groups when this was written: ``slack`` passes (84 of 84, every mode and corner), ``clocks`` (32 of 32,
the port skew included), ``electrical`` (37 of 37), ``structure``, ``equiv``, ``parasitics``,
``corners``, ``exceptions``, ``constrained``, ``sdc``, ``bench``, ``coverage`` and the rest so far pass.
``routing`` fails beside its ``top_layer`` tool row on three router rule markers, each between a clock
trunk net and a neighbour: Metal2 spacing at (1,942.08, 1,566.79) um (``clknet_1_1_1_core_clk``) and at
(2,307.84, 1,645.33) um (``clknet_2_1_1_core_clk_regs``), and a Metal3 short at (1,050.73, 1,626.66) um
between ``clknet_1_1_2_core_clk_regs`` and channel 1's ``read_data`` branch, which ``lvs`` reports as its
one short (25 of 26). r7 has four such markers beside trunk nets (its DRC's Metal2 and Metal4 spacing),
r4 had none. The ECO routes the other nets with the trunk wires held as special wires and writes the
trunk back afterwards. Read on r8's databases: each marker sits at a trunk buffer's pin via stack
(``clkbuf_1_1_2_core_clk_regs`` at (1,051.20, 1,626.66) um, ``clknet_1_1_1_core_clk`` at (1,942.08,
1,567.44) um, ``clknet_2_1_1_core_clk_regs`` at (2,307.84, 1,645.98) um). The main route kept channel 1's
``read_data`` branch 0.64 um south of the first; the ECO's route ran it at 1,626.56 to 1,626.76 um,
straight over the via's Metal3 pad. The held trunk vias were given to the router as via boxes alone,
and it did not keep clear of their pads. Commit 40c7435 adds each held via's metal boxes as plain
special-wire boxes (tried on r8's routed database: the pads are among the held shapes, and the wires
written back equal the held ones). Probe r10 (a clone of 40c7435 with r8's build up to the detailed
route) runs the ECO and sign-off again; it had not ended when this was written. r8's sign-off later
passed ``power``, ``ir``, ``rtl`` (7 of 7), ``gatesim`` (24 of 24) and ``mutants`` (2 of 2); its DRC had
not reported.

Power of r8's final database (same method as r7's): the heaviest window is 121,000 to 129,700 ns
(3,282.8 toggles a cycle, 1.480 times the whole run) and draws 63.37 mW; release 1.1's window draws
62.33 mW and the whole run 37.22 mW (release 1.1: 110.43 and 88.10 mW). The bank delay stages cost about
0.5 mW against r7.

A change that takes registers more than 600 um from their register tree node off the tree and hangs
them on the gate tree with delay stages, as the banks now are, was tried at r8's clock tree stage
(probe r9, 4 threads, tree stage only). It took only 12 registers, while the far-sink step after it
still found register tree groups 600 to 987 um from their nodes, so the rule did not do what it was
written for; it was not kept, and the cause of the miss in the rule is not found yet.

Sign-off of r7 (``signoff run -j 4`` inside its ``make signoff``, signoff 1.6d): SIGNOFF FAIL with 24
groups passing. ``electrical`` passes now (37 of 37): the capacitance repair by hand took the pin that
failed in r4. ``slack`` fails on way 2's reads (-0.23628 ns, 128 endpoints), ``clocks`` on the port skew
above, ``routing`` on the ``top_layer`` tool row, and ``drc`` on four spacing markers: two Metal2
(0.21 um space or notch) at (1,047.84, 1,628.15) and (2,326.98, 1,664.64) um, and two Metal4 at
(1,538.88, 2,189.64) and (1,980.90, 1,621.81) um, not read further yet. ``lvs`` (26 of 26, spare cells
included), ``gatesim``, ``rtl``, ``mutants``, ``power`` and the other groups pass.

The flow's own timing reports on r4's final database (``reports/6_final_MODE_CORNER.rpt``, one session a
view) agree: setup is missed only at the slow corner, in ``func`` and in ``bist`` (the same bank reads,
-0.116 ns, TNS -11.49 ns); the typical corner has +2.327 ns and the fast +2.965 ns, and the test modes have
over 10 ns. Hold is met in every mode and corner: +0.058 ns at the fast corner, +0.109 typical, +0.124 slow.
Sign-off's own run on r4 (``signoff run -j 4`` inside r4's ``make signoff``, signoff 1.6d) had reported
these groups when this was written: ``design``, ``size``, ``structure`` (with the spare cells), ``bench``,
``antenna``, ``placement``, ``crossings``, ``grid``, ``coverage``, ``macros``, ``equiv``, ``parasitics``,
``power`` (release 1.1's window, from the toml), ``corners``, ``exceptions``, ``clocks`` (clock slew
included), ``constrained``, ``ir``, ``sdc``, ``gatesim`` and ``lvs`` (26 of 26, with the spare cells) pass.
``slack`` fails on the setup above (func and bist at the slow corner, -0.11601 ns, 192 endpoints), and
``electrical`` on one pin: the hold cell ``hold14662`` drives 302.2 fF at the slow corner against 300, in
every mode. ``routing`` is open on the ``routing:top_layer`` tool row only, tried again here with the same
result (the 57 bond-pad pins). ``rtl`` (7 of 7) and ``mutants`` (2 of 2) passed later; ``drc`` had not
ended when this was written.

The final database has 5,425 hold cells (release 1.1: 4,308) and 3,089 clock tree cells (2,224):

===========================  =========================  ==================================================
session                       release 1.1 rebuild         r4
===========================  =========================  ==================================================
func (tree stage and ECO)     4,308 (all unlabelled)      4,194: 2,722 functional, 909 scan-in, 563 bank pins
shift                         685 (within the 4,308)      670: 404 scan-in, 235 functional, 31 bank pins
capture                       1 (within the 4,308)        561: 555 functional, 6 scan-in
===========================  =========================  ==================================================

(``flow/hold_cells.py`` on each final database; release 1.1's cells carry no mode in their names, so its
split comes from the ECO logs.) Shift now puts most of its cells on scan-in pins, but capture needs 561
cells where release 1.1 needed one. A session on r4's routed database in capture mode at the fast corner
shows why: ``read_addr[6]`` of the core, on a far leaf of the register tree, is clocked at 2.083 ns while
the SPI tree that launches into it through the test clock mux arrives at 1.422 ns (-0.310 ns before repair).
The test clock muxes are balanced to the mean of the branches, not to the far leaves of the register tree.
Their power is small (0.09 mW in the window), but the count is a regression against release 1.1 and stays
open.

Power of r4's final database
----------------------------

``tests/power_dump.py`` runs ``test=workload`` of the bench on a database's netlist and dumps its nets;
``tests/power_window.py`` then finds the heaviest 1,000 ``clk`` cycles (``make power_window``). The dump of
release 1.1's final database by this script puts the heaviest window at 128,600 to 137,300 ns (5,457.0 net
toggles per cycle, 1.087 times the whole run), where the record of release 1.1 gives 77,900 to 86,600 ns
(5,991.6 per cycle, 1.294 times) from a dump whose script was not kept. In this dump the whole of the
line-rate stretch, 69,600 to 165,300 ns, lies within 0.3% of the heaviest window. The sign-off power of
release 1.1's final database is 110.43 mW in the record's window and 111.56 mW in the new one.

On r4's final netlist the gating has made the idle stretches quiet (1,130 toggles per cycle against 4,687),
and the heaviest window is 121,000 to 129,700 ns (3,015.2 per cycle, 1.544 times the whole run, 1.022 times
the line-rate stretch). Sign-off power (``signoff run --only power`` on r4's final database, typical corner,
the ``[power]`` window set in a scratch copy of ``signoff/ddp_chip.toml``):

=======================================  ==================  ===========
window                                    release 1.1         r4
=======================================  ==================  ===========
r4's heaviest, 121,000 to 129,700 ns      \-                  62.69 mW
release 1.1's, 77,900 to 86,600 ns        110.43 mW           61.64 mW
the dump's heaviest on release 1.1        111.56 mW           \-
whole run, 0 to 234,000 ns                88.10 mW            36.55 mW
=======================================  ==================  ===========

By group in r4's window (``flow/power_breakdown.py``), against release 1.1 in its own: clock tree 20.12 mW
(38.21; leaves 9.87, inner tree 8.31, root, trunk and pad repeaters 0.75, delay stages behind gates 0.59,
clock gates 0.37), registers 15.99 (36.76; each channel's gated registers 3.1, its free ones 0.6), banks
14.07 (22.88), pads 9.47 (7.97), repair buffers 1.56 (2.73, 6,667 cells against 7,288), combinational 1.29
(1.76), hold cells 0.20 (0.11). The test clock muxes' delay stages no longer exist as a group: their place
is taken by the gate that ``test_mode`` enables.

These are probe figures: r4 misses setup, and the ``[power]`` window of ``signoff/ddp_chip.toml`` still
holds release 1.1's, to be set from the release netlist's own dump.

Probe r10 and the first release attempt
---------------------------------------

Probe r10 is a clone of commit 40c7435 (held trunk vias also given to the router as metal boxes) with
r8's build up to the detailed route, its stamps matching. Its ECO (``reports/5_3_eco.txt``) repeated r8's
sessions to the antenna rounds (482 shift and 516 capture hold cells, -1.880 ns before the func repair, 35
and then 4 nets over the antenna ratio) and ended at +0.088 ns setup and +0.061 ns hold after refine2
(r8: +0.087 / +0.061; after refine -0.002 ns on one endpoint, r8 +0.028). ``signoff run --only routing``
on its final database (signoff 1.6d) still failed, on four markers where r8 had three: Metal2 spacing
beside ``clknet_1_1_1_core_clk`` at (1,942.08, 1,566.79) um, beside ``clknet_2_1_1_core_clk_regs`` at
(2,307.84, 1,645.33) um and beside the pad repeater net ``core_clk_pad_28141`` at (1,400.16, 1,641.97) um,
and the Metal3 short between ``clknet_1_1_2_core_clk_regs`` and channel 1's ``read_data`` branch at
(1,050.67, 1,626.66) um. So the held via boxes were not the cause.

Read on r10's final database with the wire decoder: the 43 trunk nets carry 233 patches (the router's
RECT entries for minimum area and pin access), and each marker lies on one of them, for instance the
Metal3 patch of ``clknet_1_1_2_core_clk_regs`` from (1,050.63, 1,626.56) to (1,051.20, 1,626.76) um
beside its buffer's pin via stack. The same reading of r7's final database puts each of r7's four DRC
spacing markers (Metal2 and Metal4) on a trunk patch as well. The ECO's ``wire_shapes`` reads a wire with the path iterator, which
passes over such patches, so the special wire that held a trunk net during the ECO's routes had none of
them; the router ran other nets over them, and writing the trunk back brought them back under those
nets. Commit 45e7d61 adds a decoder of the patches (``wire_patches`` in ``flow/eco.tcl``), puts them
into the held special wire, compares them when the wire is written back, and lets the legalization
blockages and the freeing of trunk nets beside changed cells read them too. Holding and writing back
the trunk of r10's detailed route with it gave 2,452 special boxes on the 43 nets and no changed wire.
Probe r11 (a clone of 45e7d61 with r10's build up to the detailed route) runs the ECO, the GDS and the
``routing``, ``lvs`` and ``drc`` groups with it.

Power of r10's final database (``make power_window`` and ``signoff run --only power`` as for r8): the
heaviest window is again 121,000 to 129,700 ns (3,282.8 toggles a cycle, 1.480 times the whole run,
1.020 times the busy stretch from 66,400 to 172,000 ns), the window that commit 135e0e8 wrote into the
``[power]`` table of ``signoff/ddp_chip.toml``; it draws 63.37 mW, release 1.1's window 62.33 mW and the
whole run 37.22 mW, r8's figures to the hundredth. By group in that window (``flow/power_breakdown.py``
on r8's final database and sign-off instance power): clock tree 20.77 mW (leaves 9.85, inner tree 8.31,
root and trunk 0.76, register root delay stages 0.73, delay stages behind gates 0.59, clock gates 0.37,
bank clock buffers 0.14, test clock muxes 0.01), registers 15.99 (each channel's gated registers 3.1),
banks 14.07, pads 9.47, repair buffers 1.59 (6,654 cells), combinational 1.29, hold cells 0.19. Its
hold cells by session (``flow/hold_cells.py`` on r8's final database): func 3,506 (2,167 functional, 972
scan-in, 367 bank pins), shift 545 (322 scan-in, 197 functional, 26 bank pins), capture 568 (564
functional, 4 scan-in).

The first release attempt was ``make signoff`` on a clean clone of commit 135e0e8 (scripts of 40c7435,
the new ``[power]`` window), started with the default threads. It reproduced r8 exactly as far as it was
compared (the placement and tree stage reports are byte for byte r8's), and it was stopped in its ECO
once r10 had shown the markers that the same scripts leave, since it could only have ended in SIGNOFF
FAIL on ``routing`` and ``lvs``.

Probe r11: the trunk's patches held
-----------------------------------

Probe r11 is a clone of commit 45e7d61 with r10's build up to the detailed route. Its ECO made the same
cells as r10's, session by session (482 shift and 516 capture hold cells, 35 and 4 nets over the antenna
ratio, -0.239 ns after the func repair, -0.002 ns after refine, +0.088 ns setup and +0.061 ns hold after
refine2, ``reports/5_3_eco.txt``). ``signoff run --only routing`` on its final database (signoff 1.6d,
2 jobs) passes every item but the ``top_layer`` tool row: the router rule check's violation file is
empty and there is no short, where r10 had four markers and a short. ``lvs`` and ``drc`` (``signoff run
--only routing,lvs,drc``, 3 jobs) were stopped by the end of the session before they reported, so r11
has no LVS or DRC result; the release 1.2 run below judges both.

Sign-off of r10 (``signoff run -j 4`` inside its ``make signoff``, signoff 1.6d, same cells as r11):
``design``, ``size``, ``structure``, ``placement``, ``antenna``, ``crossings``, ``coverage``, ``grid``,
``bench`` (17 of 17), ``parasitics``, ``electrical`` (37 of 37), ``slack`` (84 of 84), ``corners``,
``power`` (5 of 5, in the new window), ``macros``, ``equiv``, ``rtl`` (7 of 7), ``ir``, ``exceptions``,
``clocks`` (32 of 32), ``constrained``, ``sdc``, ``gatesim`` (24 of 24) and ``mutants`` pass; ``routing``
and ``lvs`` (25 of 26) fail on the markers and the short that r11 no longer has, and ``drc`` (the kit's
deck with fill) fails on three M2.b spacing markers at (1,400.10, 1,641.97), (1,942.02, 1,566.78) and
(2,307.84, 1,645.33) um, the same trunk patches, and on nothing else. Its sign-off slack is +0.107 ns
setup and +0.061 ns hold; its verdict SIGNOFF FAIL with 25 groups passing. The project's own checks
on r10's final database (``make signoff_checks`` in a scratch clone, with a partial sign-off run of
``design``, ``size``, ``power`` and ``ir`` beside them) passed: four-state, netlist BIST with and without
the stuck bit (BIST done after 48.8 us, ``BIST_RESULT_7`` reads ``0x80000064`` with the fault), the routed
floorplan check (chains of 2,001, 2,001, 2,000 and 2,000 flops, 106 spare groups, every logic row point
within 133.8 um of one), the clock trunk check (43 trunk nets), the views and their bad inputs, and EM at
1.25 times the new peak (worst Metal1 cell pin 0.314 mA/um, 52% of the derated limit of 0.600; Metal1
rails 0.255; release 1.1: 0.569 and 0.400). The scan shift check could not run in that pass, because r10's
copied build lacked the chain report of its placement stage, which a clean run writes; with the report
of the first release attempt's placement (the same placement) it passed afterwards on r10's netlist
(``make scan_shift scan_shift_cut scan_shift_swap``): 201, 201, 202 and 202 bits checked on the four
chains, none wrong, and both bad inputs fail.

Release 1.2 run
---------------

The release 1.2 run is ``make signoff`` on a clean clone of commit cb05348 (``build/`` empty, the
committed scripts: the ECO of commit 45e7d61 and the sign-off target of 736a9b3; nothing run by hand or
with ``make -o``; the default thread counts, 4 up to placement and for the sign-off run, 8 for the tree,
the routes and the ECO; signoff 1.6d). It started at 00:30 UTC. The final database was written at 04:03,
the sealed, filled GDS at 04:30, the timing reports in every mode and corner at 04:47, and the sign-off
run with the own checks and the views beside it had not ended when this was written (``drc``, ``rtl`` and ``mutants`` outstanding).

Its placement and tree stage reports equal r10's byte for byte (r10 carried r8's build). Its ECO
(``reports/5_3_eco.txt``) made the same test mode cells as r8, r10 and r11, and its func sessions ended
where r8's did, 3 ps and 30 ps away from r10's and r11's after the repair and the first refine round
(the cause of that difference was not traced; the routed databases differ, r10's being a copy of r8's):

.. code-block:: text

   shift after: setup 10.266 ns (tns 0.000), hold 0.037 ns (tns 0.000), 0 setup and 0 hold endpoints, 482 hold cells
   capture before: setup 10.266 ns (tns 0.000), hold -0.809 ns (tns -16.877), 0 setup and 149 hold endpoints
   capture after: setup 10.266 ns (tns 0.000), hold 0.038 ns (tns 0.000), 0 setup and 0 hold endpoints, 516 hold cells
   func before: setup -1.880 ns (tns -20.923), hold 0.070 ns (tns 0.000), 75 setup and 0 hold endpoints
   func repair: 78 electrical and setup cells, 26 hold cells, 1003 cells of the test mode sessions, 1867 nets routed again
   antenna round 1: 86 diodes on 35 nets, 0 trunk wires that the global route removed written back:
   antenna round 2: 11 diodes on 4 nets, 0 trunk wires that the global route removed written back:
   func after: setup -0.242 ns (tns -2.295), hold 0.061 ns (tns 0.000), 17 setup and 0 hold endpoints
   func refine: 33 cells added or resized, 0 setup cells, 0 slew buffers, 0 hold cells, 81 nets routed again
   func after: setup 0.028 ns (tns 0.000), hold 0.061 ns (tns 0.000), 0 setup and 0 hold endpoints
   func refine2: 1 cells added or resized, 0 setup cells, 0 slew buffers, 0 hold cells, 2 nets routed again
   func after: setup 0.087 ns (tns 0.000), hold 0.061 ns (tns 0.000), 0 setup and 0 hold endpoints

Every session held the 43 trunk nets and wrote them back with none routed by the router. Final database
(``reports/6_final.summary.txt``): 63,424 standard cells, 1.117 mm2, utilization 53.4%, 4,619 hold cells,
3,235 clock tree cells, 364 antenna diodes, no antenna pin violation. Flow timing on it, one corner a
session (``timing 6_final`` logs): setup +0.099 ns at the slow corner in func and bist (+2.315 typical,
+2.958 fast); hold +0.061 ns at the fast corner, +0.095 typical and +0.120 slow, in every mode; recovery
at least +0.550 ns and removal at least +0.124 ns (func and bist at the slow corner, shift and capture at
the slow corner).

Hold cells by session and pin kind (``flow/hold_cells.py`` on the final database): func 3,506 (2,167
functional, 972 scan-in, 367 bank pins), shift 545 (322 scan-in, 197 functional, 26 bank pins), capture
568 (564 functional, 4 scan-in). Release 1.1 had 686 test mode cells (685 in shift, 1 in capture), 492 of them on functional ``D`` paths
or the logic ahead of them. The release run has 1,113: shift has 545 and puts 322 of them on scan-in
pins, but capture needs 568, nearly all on functional paths, from far register tree leaves against the
test clock muxes (review row P4 stays open).

Power. The commands of ``make power_window`` (``tests/power_dump.py`` and ``tests/power_window.py``) on
the run's final database, in a scratch clone at the release commit, found the heaviest 1,000 ``clk``
cycles of ``test=workload`` at 121,000 to 129,700 ns (3,282.8 toggles a cycle, 1.480 times the whole run,
1.020 times the busy stretch from 66,400 to 172,000 ns): the window that ``signoff/ddp_chip.toml``
already holds, so the run's own ``power`` group judged it. ``signoff run --only power`` on the run's final
database, with the window set in scratch copies of ``signoff/ddp_chip.toml``, gave the other two
(typical corner, estimates):

=====================================  ==============  ==============
window                                 release 1.1     release 1.2
=====================================  ==============  ==============
its own heaviest window                110.43 mW       63.37 mW (121,000 to 129,700 ns)
release 1.1's, 77,900 to 86,600 ns     110.43 mW       62.33 mW
whole run, 0 to 234,000 ns             88.10 mW        37.22 mW
=====================================  ==============  ==============

By group in the window (``flow/power_breakdown.py`` on the run's final database and the sign-off run's
instance power, 63.37 mW over 237,353 instances, none missing from the database), beside release 1.1's
rebuild (table at the top of this record):

=====================================================  ==============  ====================
group                                                  release 1.1     release 1.2 run
=====================================================  ==============  ====================
clock tree, leaf buffers                               19.92           9.85 (1,739 cells)
clock tree, inner buffers                              17.32           8.31 (1,702)
clock tree, root and trunk                             0.47            0.76 (39)
test clock mux delay stages                            0.16            none (muxes 0.01)
delay stages of the register root and behind gates     0.15            1.32 (650)
clock gates, bank clock buffers, slow-net buffers      0.18            0.52 (108)
registers on the free clock                            36.76           5.99 (1,530)
registers on an enable gate                            0.00            9.99 (6,687)
banks                                                  22.88           14.07 (11)
pads                                                   7.97            9.47 (77)
repair buffers of placement                            2.73            1.59 (6,654)
combinational logic                                    1.76            1.29
hold cells                                             0.11            0.19 (4,619)
total                                                  110.43          63.37
=====================================================  ==============  ====================

The free-clock registers include the 212 spare flops. Clock tree and registers draw 36.8 mW of 63.4
(58%; release 1.1: 75 of 110.4, 68%). These are estimates: typical corner only, the banks' typical-only
models, activity without cell delays.

Sign-off run
~~~~~~~~~~~~

At the time of writing, the sign-off run (``signoff run -j 4 --record``) had passed ``design``, ``size``,
``structure``, ``placement``, ``antenna``, ``bench`` (17 of 17), ``crossings``, ``grid``, ``power`` (5 of 5, 63.37
mW), ``macros``, ``equiv``, ``parasitics``, ``electrical`` (37 of 37), ``gatesim`` (24 of 24), ``slack`` (84 of
84), ``corners``, ``coverage``, ``ir``, ``exceptions``, ``clocks`` (32 of 32), ``constrained``, ``sdc`` and
``lvs`` (26 of 26, with the spare cells), and ``routing`` was open on the ``top_layer`` tool row alone
(5 of 6; the router rule check without a marker or a short). ``drc``, ``rtl`` and ``mutants`` were still
waiting for or holding its four job slots. Its timing (``timing/*/*/sta.tsv``): setup +0.099 ns at the
slow corner in func and bist, hold +0.061 ns at the fast corner and +0.120 ns at the slow one in every
mode, recovery +0.550 ns and removal +0.124 ns at the least, the flow's figures to the ps.

Own checks and views, beside the sign-off run, all passed: scan shift through chains of 2,001, 2,001, 2,000
and 2,000 flops with no wrong bit, four-state, netlist BIST with and without the stuck bit
(``runs/bist_scan.rst``), every bad input, ``floorplan_check_final`` (106 spare groups, worst reach 133.8 um,
spares off the chains and the tree), ``clock_trunk_check`` (43 trunk nets) and its bad input, and
``views`` (GDS, LEF and Liberty, netlists with and without supplies, SPEF and SDC of each mode; 93 model
arcs against flat timing, the largest clocked difference -0.337 ns on ``spi_miso`` at 5 pF) with
``views_bad``. The pad map from the final database (``flow/pad_map.tcl`` with ``PAD_MAP_DB``) equals the
table in ``doc/integration.rst`` row for row. ``tests/em_check.py`` on the run's current files, run by
hand while the sign-off run went on, passes at 52% of the derated limit at most (``runs/ir_em.rst``); the
run's own ``em_check`` step follows the sign-off run. The layout picture ``runs/6_final.png`` is this run's.
