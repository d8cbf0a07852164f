# Mercedario-DDP

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. It takes three 12-bit
detector channels at 50 MS/s from one ADC, filters each along the track, subtracts the haze baseline and
classifies every sample. Samples too weak to call on one pass are kept as candidates in a three-way table per
channel, indexed by polar position, and summed over later passes; confirmed and strong defects leave as 64-bit
records on a 16-bit report port. The host configures the chip and reads its counters and memory BIST results
over SPI. The chip is one flat level, `ddp_chip`, in IHP SG13G2 at 115 MHz: a 77-pad ring around about 63,000
placed cells and 11 SRAM macros.

![Routed ddp_chip](runs/6_final.png)

The picture is the routed and filled design of the hand-off run of commit dcc5cb3 (`runs/report_queue.rst`):
banks in six rows with their pin edges facing three logic strips, the report-queue banks at the east end of
row D, the blocked east part of row B, and the process-monitor keep-out in the south-east corner.

## Status

**The design at commit dcc5cb3 has a report queue that takes a record in every cycle in which it holds fewer
than 512, and its hand-off run has not yet given a sign-off verdict.** Up to release 1.2 the queue refused
records while it fetched one for the port, so two channels that together made just under one record a `clk`
cycle lost records at their FIFOs (`runs/report_queue.rst`). The bench run `test=queueburst` fails on the
old RTL and passes on the new. The hand-off run, `make signoff` on a clean clone of dcc5cb3 (`build/`
empty, the committed scripts, default thread counts, nothing run by hand; signoff 1.6d), rebuilt every stage
to the sealed, filled GDS and wrote the flow's timing reports in every mode and corner. Its sign-off run was
still running at this commit, so it has no verdict yet. Every group that had ended passed, except `routing`,
open on its `top_layer` tool row alone as in release 1.2: `slack` 84 of 84, `gatesim` 24 of 24, `lvs` 26 of
26, `power` (63.40 mW in the window by its instance table; release 1.2: 63.37), `ir` (0.271% VDD, 0.281%
VSS by `make ir_map`), `equiv`, `crossings`, `electrical`, `mutants` and `rtl` among them. The kit's DRC
deck was still running, and EM at 1.25 times the peak (`em_check`) runs after it. The project's own checks,
the views and each bad input passed: scan shift, four-state, netlist BIST with and without a fault, the
routed floorplan check (spare reach 130.9 um), the clock trunk check (41 trunk nets). Details are in
`runs/report_queue.rst`. The flow's figures of that run:

| figure | hand-off run (commit dcc5cb3) | release 1.2 run (commit cb05348) |
|---|---|---|
| setup slack, slow corner, func and bist (`timing 6_final`) | +0.109 ns | +0.099 ns |
| hold slack, fast / slow corner, every mode | +0.053 / +0.144 ns | +0.061 / +0.120 ns |
| recovery / removal, every mode and corner | at least +0.465 / +0.211 ns | at least +0.550 / +0.124 ns |
| detailed route | 0 violations | 0 violations |
| cells at synthesis / placed | 44,538 / 64,362 | 44,638 / 63,424 |
| utilization | 53.8% | 53.4% |
| hold cells (func, shift, capture) | 5,239 (3,822, 827, 590) | 4,619 (3,506, 545, 568) |
| scan chains | 2,001, 2,001, 2,000 and 2,000 flops | the same |
| heaviest 1,000 cycles of the workload on the final netlist (`make power_window`) | 121,000 to 129,700 ns | the same window |

The ECO stage's own three-corner extraction ends at -0.234 ns on one scan input, a link from the report
port's output flop on `clk_half_q`, which a one-corner session times at +1.264 ns (`runs/report_queue.rst`).
The ECO stage scripts are those of release 1.2 and ran on the new layout. No ECO script or patch of an
earlier layout is kept, because none was made for one.

The rest of this section and the target table are release 1.2's.

**Release 1.2 is commit cb05348, and its release run ends in SIGNOFF OPEN with only the `tool:` row
open.** `make signoff` on a clean clone of that commit (`build/` empty, the committed scripts, the default
thread counts, every stage rebuilt from synthesis to the sealed, filled GDS, nothing run by hand or with
`make -o`; signoff 1.6d) ended:

    SIGNOFF OPEN ddp_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and every project check passed: scan shift through the four chains, four-state, netlist BIST with and
without a fault, EM at 1.25 times the new windowed peak, the routed floorplan check with the spare cells,
the clock trunk check, the views, and each of their bad inputs. Only SIGNOFF PASS signs the design off, and
the design is not signed off while the tool row stands.

Open (`signoff/pending`):

- `routing:top_layer` is a `tool:` row: the check counts the chip's 57 signal ports, which are the pad
  cells' TopMetal2 bond-pad pins, as signal nets above Metal5 ("57 nets above Metal5: adc_clk on TopMetal2
  at 105.000 1417.000 um, ..."), and no setting of the check separates bond-pad pins from routing. Tried
  again with signoff 1.6d on the release 1.2 run, with the same result. Metal5 stays the limit and the ports
  stay on the bond pads; the routed floorplan check's layer test stands in (`make floorplan_check_final`:
  no signal wire or via above Metal5 on the final database) and passes.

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

**Sizes.** The sign-off's cell count at synthesis is 44,638 in the release 1.2 run (43,274 logic
cells; release 1.1: 47,758),
against the requirements' estimate of about 32,000 (`runs/cell_count.rst` gives the reason: the kit's cells
are smaller than the estimate assumed). The outline is the locked goal: core 2,220 um, die 2,930 um.

**RTL.** The RTL freeze of commit 27c62ca was reopened by the closure work for three changes (review rows C1,
C2) and by release 1.2 for the clock gates, the gated test clock branch and the unchanged-entry write (rows
P2, P3, P6), each with the power breakdown of release 1.1 as its reason, and after release 1.2 for the report
queue's bank port (commit 5730aa5), with the records lost under a burst as its reason.

**Figures.** The table comes from the release 1.2 run: `make signoff` on a clean clone of commit cb05348
(`build/` empty, default thread counts, signoff 1.6d), its `signoff run -j 4 --record`
(`runs/signoff.csv`), its flow reports and the project's own checks on its final database, with release 1.1's
closing run beside it.

| target | limit | release 1.2 run (commit cb05348) | release 1.1 (closing run 2, f25cd04) |
|---|---|---|---|
| power at peak workload, windowed, typical corner | at most 99 mW | 63.37 mW in its own heaviest window, 121,000 to 129,700 ns (estimate: typical-only bank models) | 110.4 mW (77,900 to 86,600 ns) |
| the same, in release 1.1's window / over the whole workload | \- | 62.33 / 37.22 mW (`signoff run --only power` on the run's database) | 110.4 / 88.10 mW |
| throughput, lowest channel (`bench_sample_rate_msps`) | at least 50 | 50.0 | 50.0 |
| capacity at 62.5 MS/s offered | 57.5 M sets/s | 57.55 | 57.55 |
| bench runs on RTL and on the final netlist | all pass | 17 of 17, gatesim 24 of 24 | 17 of 17, 24 of 24 |
| coverage, lines / branches | 90% | 100% / 98.9% | 100% / 99.1% |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 (survivors in `runs/power.rst`) | 27 of 30 / 16 of 20 |
| cells at synthesis (`synth_cells`) | planned size | 44,638 (43,274 logic cells); 63,424 placed | 47,758; 64,803 placed |
| setup slack, slow corner, func and bist | 0 or better | +0.099 ns | +0.040 ns |
| hold slack at the fast corner, every mode | 0 or better | +0.061 ns | +0.043 ns |
| hold slack at the slow corner, every mode | 0 or better | +0.120 ns | +0.161 ns |
| recovery and removal, every mode and corner | 0 or better | met, at least +0.550 / +0.124 ns (`timing 6_final` reports) | met, +0.999 / +0.208 ns |
| port budgets and port skew, every mode and corner | the specification's | met; port skew 1.154 ns at most against 1.2 | met |
| clock slew, typical corner | 150 ps | 130.1 ps | 128.8 ps |
| slew, capacitance and fanout | Liberty and SDC limits | met (`electrical` 37 of 37) | met |
| flow timing against sign-off | a few tens of ps | setup +0.099 ns in the flow's `timing 6_final`, +0.087 at the ECO's own extraction, +0.099 in the sign-off; hold +0.061 in all three | +0.040 / +0.043 in both |
| utilization, square core | 52% | 53.4% (die 8,584,900 um2, in the locked range) | 53.1% |
| static IR drop at peak workload | 1.6% a rail (2% at 1.25 times peak) | 0.259% VDD, 0.265% VSS; 0.33% at 1.25 times (estimate) | 0.636% VDD, 0.51% VSS (estimate) |
| grid current density at 1.25 times peak, against 60% of the LEF limit | under the limit | met: 52% at most (a Metal1 cell pin), Metal1 rails 42% (`make em_check`, estimate) | 95% at most, a Metal1 cell pin (estimate) |
| antennas | none | none | none |
| routing: opens, router rules | none | no open, no router marker (`routing` open on the tool row alone) | none |
| LVS | clean | clean (`lvs` 26 of 26) | clean |
| DRC, kit deck with fill | clean | 0 violations (the kit's deck with fill); 920 Pad.fR markers inside the kit's pad cells not counted | 0 violations |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5 (`make floorplan_check_final`); the check counts the bond pads' TopMetal2 pins (tool row) | the same |
| core clock trunk width | twice minimum | all 43 trunk nets carry the rule, at least twice minimum on Metal2 to Metal5 (`make clock_trunk_check`) | 30 trunk nets at 0.40 um |
| scan shift, four chains | balanced | 2,001, 2,001, 2,000 and 2,000 flops, no wrong bit | 2,001, 2,001, 2,000 and 2,000 flops, no wrong bit |
| memory BIST on the final netlist | pass, and a stuck bit found | all 11 pass in 48.8 us; the stuck bit read back as `0x80000064` (macro 7, address 100) | all 11 in 48.8 us; `0x80000064` with the fault |
| spare cells | a group within about 150 um of every logic row point | 106 groups of 13 cells, worst reach 133.8 um (`make floorplan_check_final`); 24,426 um2, 288 nW typical leakage | none |
| hand-off views | built and read back | all 9 read-back checks pass, each bad input fails (`make views`, `views_bad`) | all 9, each bad input fails |

What is closed:

- The interface specification with the complete register map (`doc/interface.rst`), the integration notes
  with the 77-pad map, the supply currents at the new peak and the known limits (`doc/integration.rst`), the
  plan and floorplan, and the review table.
- The flow from synthesis to the sealed, filled GDS with the ECO stage, and flow timing that equals the
  sign-off's (+0.099 ns setup and +0.061 ns hold in both, `runs/power.rst`).
- Peak power: 63.37 mW in the heaviest 1,000 cycles of the workload on the release 1.2 netlist, against the
  goal of 99 mW and release 1.1's 110.4 mW (estimate: typical corner, typical-only bank models). The
  breakdown by group, the clock gates, the gated test clock branch, the shift hold cells on scan-in pins,
  the fanout buffers and the bank writes each have a review row and a before-and-after record (P1 to P6).
- Spare cells: 106 groups of 13 cells in the base layers, every logic row point within 133.8 um of one, and
  how a metal-only ECO finds and uses them (`doc/floorplan.rst`).
- Setup, hold, recovery and removal in every mode and corner; slew, capacitance and fanout; port budgets and
  port skew; clock slew.
- Routing without an open or a marker, LVS, parasitics and the kit's DRC deck with fill, on the release 1.2
  run's database.
- IR drop and EM at 1.25 times the new peak (`runs/ir_em.rst`), scan shift through the four chains and BIST
  of all 11 banks on the final netlist (`runs/bist_scan.rst`), the views built and read back.

What is open at commit dcc5cb3: the hand-off run's sign-off verdict, not yet in (see above); the test modes'
1,417 hold cells in that run (release 1.2: 1,113); and two mutant survivors that mark gaps in the bench runs
rather than unreachable logic, a clock gate's test enable and relock at a run count above 16
(`tb/README.rst`, Mutants).

What is open in release 1.2 (`signoff/pending`): only the `routing:top_layer` tool row, as listed above. The release 1.2
run's verdict is SIGNOFF OPEN with 27 groups passing. The known limits
of release 1.2 are listed in `doc/integration.rst`: test mode hold cells (1,113 against release 1.1's 686),
the least port skew margin on far-sink chains, power, IR and EM as estimates, the spare cells not yet used by
an ECO, and equivalence partly on random cycles.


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
in every mode with `--record` and, beside it, the project's own checks and the views on the final database, and fails unless
every step passed. The sign-off run takes `SIGNOFF_CORES` (8) cores; release 1.2's run used 4. The same step
with 8 cores, run on the release 1.2 run's final database (`make signoff_checks`), gave the same verdict and every
figure of `runs/signoff.csv` unchanged in 2 h 13 min, against 2 h 50 min with 4 (`runs/README.rst`). `build/` holds every result and can be a link to a cache folder.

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
