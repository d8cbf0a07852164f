# Mercedario-DDP

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. It takes three 12-bit
detector channels at 50 MS/s from one ADC, filters each along the track, subtracts the haze baseline and
classifies every sample. Samples too weak to call on one pass are kept as candidates in a three-way table per
channel, indexed by polar position, and summed over later passes; confirmed and strong defects leave as 64-bit
records on a 16-bit report port. The host configures the chip and reads its counters and memory BIST results
over SPI. The chip is one flat level, `ddp_chip`, in IHP SG13G2 at 115 MHz: a 77-pad ring around about 64,000
placed cells and 11 SRAM macros.

![Routed ddp_chip](runs/6_final.png)

The picture is the routed and filled design of the hand-off run of commit dcc5cb3 (`runs/report_queue.rst`):
banks in six rows with their pin edges facing three logic strips, the report-queue banks at the east end of
row D, the blocked east part of row B, and the process-monitor keep-out in the south-east corner.

## Status

**The hand-off is commit dcc5cb3, and its run ends in SIGNOFF OPEN with only the `routing:top_layer` tool
row open.** The report queue takes a record in every cycle in which it holds fewer than 512; the bench run
`test=queueburst` shows it on the RTL and on the final netlist, and `runs/report_queue.rst` records the change
and its runs. The hand-off run is `make signoff` on a clean clone of dcc5cb3 (`build/` empty, the committed
scripts, the default thread counts, every stage rebuilt from synthesis to the sealed, filled GDS, nothing run
by hand or with `make -o`; signoff 1.6d). Its sign-off step was stopped while the kit's DRC deck was still
running, so `make signoff_checks` in the same clone ran the whole step again on that run's final database:
`signoff run -j 8 --record` (`runs/signoff.csv`), the project's own checks, the views and EM. It ended:

    SIGNOFF OPEN ddp_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and every project check passed: scan shift through the four chains, four-state, netlist BIST with and
without a fault, EM at 1.25 times the windowed peak, the routed floorplan check with the spare cells, the
clock trunk check, the views, and each of their bad inputs. `lock` is not applicable because the clone has
no locked limits beside it to compare; `signoff run --only lock` in this working tree passed 3 of 3 on
these limits. Only SIGNOFF PASS
signs the design off, and the design is not signed off while the tool row stands.

Open (`signoff/pending`):

- `routing:top_layer` is a `tool:` row: the check counts the chip's 57 signal ports, which are the pad
  cells' TopMetal2 bond-pad pins, as signal nets above Metal5 ("57 nets above Metal5: adc_clk on TopMetal2
  at 105.000 1417.000 um, ..."), and no setting of the check separates bond-pad pins from routing. The
  hand-off run gave the same result. Metal5 stays the limit and the ports stay on the bond pads; the routed
  floorplan check's layer test stands in (`make floorplan_check_final`: no signal wire or via above Metal5 on
  the final database) and passes.

The ECO stage scripts are those of release 1.2, and they ran on the new layout. No ECO script or patch of an
earlier layout is kept, because none was made for one. The ECO stage's own three-corner extraction ends at
-0.234 ns on one scan input, a chain link from the report port's output flop on `clk_half_q`. A session
with the slow corner alone times that path at +1.264 ns, and the sign-off, one corner at a time, passed
`slack` 84 of 84 with +0.109 ns setup at worst (`runs/report_queue.rst`).

**Release 1.2 is commit cb05348.** Its release run (`make signoff` on a clean clone, signoff 1.6d) ended
in SIGNOFF OPEN with 27 groups passing and only the `routing:top_layer` tool row open, and every project
check passed (`runs/power.rst`). It builds from its own checkout: `git worktree add ../ddp-1.2 cb05348`, then
`make signoff` there (about seven hours).

Release 1.2 takes the peak-window power from release 1.1's 110.43 mW to 63.37 mW at the typical corner
(goal: at most 99 mW), with every other figure held. What changed since release 1.1 (`runs/power.rst`,
review rows P1 to P10 of `doc/design_review.rst`): clock gates on every channel stage group, record slot,
queue data group, BIST collar, event counter and channel configuration block (6,687 of 8,005 flops behind an
enable gate, 473 before); a test clock branch gated by `test_mode`, so the test muxes' delay stages no longer
toggle in operation; gates placed among their registers with their balancing stages behind them; shift hold
cells on scan-in pins only; no write of an unchanged table entry; 106 spare cell groups in the base layers
(`doc/floorplan.rst`, "A metal-only ECO"); clock nets on Metal4 and Metal5, with three repeaters that lead the
`clk` pad's net to the tree's roots; banks on the nearest leaf of the gate tree, delayed to their readers;
and the ECO holding the clock trunk's patches while it routes other nets.

**Release 1.1 is commit f25cd04**, the closing run's commit: SIGNOFF OPEN with only the `routing:top_layer`
tool row open, every project check passing; not signed off while that row stands. It builds from its own
checkout: `git worktree add ../ddp-1.1 f25cd04`, then `make signoff` there (about six hours). Its records
were committed after it (commit f678aa1 and later), with no change to the flow or the RTL.

**Release 1.0 is commit d3a50b6** (not signed off; SIGNOFF OPEN with 9 open trunk nets, 20 DRC markers,
-0.488 ns setup and -0.066 ns hold; `runs/closure.rst`).

**Sizes.** The sign-off's cell count at synthesis is 44,507 in the hand-off run (43,143 without buffers
and ties, by its `size` check; release 1.2: 44,638), against the requirements' estimate of about 32,000 (`runs/cell_count.rst` gives the reason: the kit's cells
are smaller than the estimate assumed). The outline is the locked goal: core 2,220 um, die 2,930 um.

**RTL.** The RTL freeze of commit 27c62ca was reopened by the closure work for three changes (review rows C1,
C2) and by release 1.2 for the clock gates, the gated test clock branch and the unchanged-entry write (rows
P2, P3, P6), each with the power breakdown of release 1.1 as its reason, and after release 1.2 for the report
queue's bank port (commit 5730aa5), with the records lost under a burst as its reason.

**Figures.** The table comes from the hand-off run: `make signoff` on a clean clone of commit dcc5cb3
(`build/` empty, default thread counts, signoff 1.6d) and its flow reports, then `make signoff_checks` on its
final database (`signoff run -j 8 --record`, `runs/signoff.csv`, and the project's own checks), with the
release 1.2 run beside it.

| target | limit | hand-off run (commit dcc5cb3) | release 1.2 run (commit cb05348) |
|---|---|---|---|
| power at peak workload, windowed, typical corner | at most 99 mW | 63.40 mW in its own heaviest window, 121,000 to 129,700 ns (estimate: typical-only bank models) | 63.37 mW (the same window) |
| throughput, lowest channel (`bench_sample_rate_msps`) | at least 50 | 50.0 | 50.0 |
| capacity at 62.5 MS/s offered | 57.5 M sets/s | 57.55 | 57.55 |
| bench runs on RTL and on the final netlist | all pass | 17 of 17 (with `test=queueburst`), gatesim 24 of 24 | 17 of 17, 24 of 24 |
| coverage, lines / branches | 90% | 100% / 98.9% | 100% / 98.9% |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 (survivors in `tb/README.rst`) | 26 of 30 / 16 of 20 |
| cells at synthesis (`synth_cells`) | planned size | 44,507; 64,362 placed | 44,638; 63,424 placed |
| setup slack, slow corner, func and bist | 0 or better | +0.109 ns | +0.099 ns |
| hold slack at the fast corner, every mode | 0 or better | +0.053 ns | +0.061 ns |
| hold slack at the slow corner, every mode | 0 or better | +0.144 ns | +0.120 ns |
| recovery and removal, every mode and corner | 0 or better | met, at least +0.465 / +0.211 ns (`timing 6_final` reports) | met, at least +0.550 / +0.124 ns |
| port budgets and port skew, every mode and corner | the specification's | met; port skew 1.022 ns at most against 1.2 | met; port skew 1.154 ns at most against 1.2 |
| clock slew, typical corner | 150 ps | 141.8 ps | 130.1 ps |
| slew, capacitance and fanout | Liberty and SDC limits | met (`electrical` 37 of 37) | met (37 of 37) |
| flow timing against sign-off | a few tens of ps | setup +0.109 ns in the flow's `timing 6_final`, +0.109 in the sign-off; hold +0.053 in both; the ECO's three-corner view -0.234 ns on one scan input (+1.264 ns in one corner) | +0.099 / +0.061 ns in both |
| utilization, square core | 52% | 53.8% (die 8,584,900 um2, in the locked range) | 53.4% |
| static IR drop at peak workload | 1.6% a rail (2% at 1.25 times peak) | 0.271% VDD, 0.281% VSS (`ir`; maps by `make ir_map`, estimate) | 0.259% VDD, 0.265% VSS (estimate) |
| grid current density at 1.25 times peak, against 60% of the LEF limit | under the limit | met: 46% at most (a Metal1 cell pin), Metal1 rails 33% (`em_check` in `make signoff_checks`, estimate) | met: 52% at most (a Metal1 cell pin), estimate |
| antennas | none | none | none |
| routing: opens, router rules | none | no open, no router marker (`routing` open on the tool row alone) | the same |
| LVS | clean | clean (`lvs` 26 of 26) | clean |
| DRC, kit deck with fill | clean | 0 violations (the kit's deck with fill); 920 Pad.fR markers inside the kit's pad cells not counted | 0 violations |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (`make floorplan_check_final`); the check counts the bond pads' TopMetal2 pins (tool row) | the same |
| core clock trunk width | twice minimum | all 41 trunk nets carry the rule, at least twice minimum on Metal2 to Metal5 (`make clock_trunk_check`) | 43 trunk nets |
| scan shift, four chains | balanced | 2,001, 2,001, 2,000 and 2,000 flops, no wrong bit | the same |
| memory BIST on the final netlist | pass, and a stuck bit found | all 11 pass in 48.8 us; the stuck bit read back as `0x80000064` (macro 7, address 100) | the same |
| spare cells | a group within about 150 um of every logic row point | 106 groups of 13 cells, worst reach 130.9 um (`make floorplan_check_final`) | 106 groups, 133.8 um |
| hand-off views | built and read back | all 9 read-back checks pass, each bad input fails (`make views`, `views_bad`) | the same |

What is closed:

- The interface specification with the complete register map (`doc/interface.rst`), the integration notes
  with the 77-pad map, the supply currents at the peak and the known limits (`doc/integration.rst`), the
  plan and floorplan, and the review table.
- The report queue takes a record in every cycle below 512 records, shown by `test=queueburst` on RTL and
  on the final netlist (`runs/report_queue.rst`).
- The flow from synthesis to the sealed, filled GDS with the ECO stage, and flow timing that equals the
  sign-off's (+0.109 ns setup and +0.053 ns hold).
- Peak power: 63.40 mW in the heaviest 1,000 cycles of the workload on the hand-off netlist, against the
  goal of 99 mW (estimate: typical corner, typical-only bank models). The breakdown by group and the changes
  that brought it down from release 1.1's 110.4 mW have review rows P1 to P6 and records in `runs/power.rst`.
- Spare cells: 106 groups of 13 cells in the base layers, every logic row point within 130.9 um of one, and
  how a metal-only ECO finds and uses them (`doc/floorplan.rst`).
- Setup, hold, recovery and removal in every mode and corner; slew, capacitance and fanout; port budgets and
  port skew; clock slew.
- Routing without an open or a marker, LVS, parasitics and the kit's DRC deck with fill, on the hand-off
  run's database.
- IR drop and EM at 1.25 times the peak, scan shift through the four chains and BIST of all 11 banks on the
  final netlist (`runs/report_queue.rst`), the views built and read back.

What is open (`signoff/pending`): only the `routing:top_layer` tool row, as listed above. The known limits
are listed in `doc/integration.rst`: test mode hold cells (1,417 in the hand-off run, 1,113 in release 1.2),
the least port skew margin on far-sink chains, power, IR and EM as estimates, the spare cells not yet used by
an ECO, and equivalence partly on random cycles. Two mutant survivors mark gaps in the bench runs rather than
unreachable logic, a clock gate's test enable and relock at a run count above 16 (`tb/README.rst`, Mutants).


## Build and test

The project needs the installed `signoff` command (the project's sign-off; it is not part of this repository),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/ddp_chip.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and the floorplan check with its
deliberately bad input.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `early`, `cell_count`, `floorplan_check`,
`bank_pair_drc`, `layout_image`, `backend` (clock tree, routing, the ECO stage `eco`, fill, GDS and the
timing reports in every mode and corner), `views` and `views_bad` (the hand-off views and their read-back),
`own_checks`, `clock_trunk_check`, `power_window` (the heaviest 1,000 `clk` cycles of `test=workload` on
the final netlist, for the `[power]` window), and `signoff`, which rebuilds every stage, runs `signoff run`
in every mode with `--record` and, beside it, the project's own checks and the views on the final
database, and fails unless every step passed; `make signoff_checks SIGNOFF_FINAL=...` runs that step alone on
a given final database. The sign-off run takes `SIGNOFF_CORES` (8) cores. On the hand-off run's database
it took 2 h 14 min, the kit's DRC deck (8,009 s) the longest check; release 1.2's run used 4 cores and took
2 h 50 min (`runs/README.rst`). `build/` holds every result and can be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `ddp_chip.v` is the top with the pad ring |
| `tb/` | testbench, SRAM simulation models, `README.rst` with the run list |
| `model/` | reference model that writes the bench's case programs into `tests/cases/` |
| `constraints/` | the SDC, one file for the four modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make settings |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | case programs, floorplan check, bank-pair DRC |
| `doc/` | specification, plan, floorplan, review table |
| `runs/` | run records and the layout picture |
