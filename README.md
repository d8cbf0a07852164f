# Mercedario-DDP

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. It takes three 12-bit
detector channels at 50 MS/s from one ADC, filters each along the track, subtracts the haze baseline and
classifies every sample. Samples too weak to call on one pass are kept as candidates in a three-way table per
channel, indexed by polar position, and summed over later passes; confirmed and strong defects leave as 64-bit
records on a 16-bit report port. The host configures the chip and reads its counters and memory BIST results
over SPI. The chip is one flat level, `ddp_chip`, in IHP SG13G2 at 115 MHz: a 77-pad ring around about 65,000
routed cells and 11 SRAM macros.

![Routed ddp_chip](runs/6_final.png)

The picture is the routed and filled design of the closing run (`runs/closure.rst`): banks
in six rows with their pin edges facing three logic strips, the report-queue banks at the east end of row D,
the blocked east part of row B, and the process-monitor keep-out in the south-east corner.

## Status

**The closing run ends in SIGNOFF OPEN with only the `tool:` row open.** `make signoff` on a clean clone
of commit f25cd04 (`build/` empty, every stage rebuilt from synthesis to the sealed, filled GDS, nothing run
by hand or with `make -o`; signoff 1.6d) ended:

    SIGNOFF OPEN ddp_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record, misses in signoff/pending

and every project check passed: scan shift through the four chains, four-state, netlist BIST with and
without a fault, EM at 1.25 times the windowed peak power, the routed floorplan check, the clock trunk
check, the views, and each of their bad inputs. Only SIGNOFF PASS signs the design off, and the design is
not signed off while the tool row stands.

Open (`signoff/pending`):

- `routing:top_layer` is a `tool:` row: the check counts the chip's 57 signal ports, which are the pad
  cells' TopMetal2 bond-pad pins, as signal nets above Metal5 ("57 nets above Metal5: adc_clk on TopMetal2
  at 105.000 1417.000 um, ..."), and no setting of the check separates bond-pad pins from routing. Tried
  again with signoff 1.6d on the closing run, with the same result. Metal5 stays the limit and the ports
  stay on the bond pads; the routed floorplan check's layer test stands in (`make floorplan_check_final`:
  no signal wire or via above Metal5 on the final database) and passes.

The earlier closing attempt (flow scripts of bbd4b2e) left setup -0.034 ns on one endpoint and two slew
pins; the ECO's refine rounds of commit e162d7a closed both (`runs/closure.rst`, probe 6 and closing run 2).

**Release 1.2 is in progress and not declared.** Its goal is at most 99 mW in the peak window with every
other figure held. Landed since release 1.1 (`runs/power.rst`, review rows P1 to P9): clock gates on every
channel stage group, record slot, queue data group, BIST collar, event counter and channel configuration
block (6,687 of 8,005 flops behind an enable gate, 473 before), a gated test clock branch, gates placed among
their registers with their balancing stages behind them, shift hold cells on scan-in pins only, no write of an
unchanged table entry, 106 spare cell groups in the base layers, clock nets on Metal4 and Metal5, and three
repeaters that lead the `clk` pad's net through the channel between the banks to the tree's roots.

Probe r4 (`make signoff` with commit 473179a, from the placement of a clean clone's run) reached the final
database. Its sign-off power is 62.69 mW in the heaviest window of its own netlist (121,000 to 129,700 ns),
61.64 mW in release 1.1's window and 36.55 mW over the whole workload, against release 1.1's 110.43 and
88.10 mW (typical corner, `signoff run --only power` on r4's database). It misses setup by 0.116 ns on 192
endpoints at the ECO's own extraction: channel 0's banks are clocked 0.69 to 1.13 ns after the gated
registers that read them (review row P9), a clock tree fix that is not made yet. Its capture mode also
needs 561 hold cells against release 1.1's one (P4). Hold is +0.058 ns. Its sign-off run had passed LVS (with the spare cells), `structure`,
`clocks`, `ir` `rtl`, `mutants` and the other groups it had finished, and failed `slack` on that setup and `electrical` on
one pin (a hold cell drives 302.2 fF against 300); DRC had not ended. Since then
probe r7 (readers delayed toward their banks) ended its ECO at -0.236 ns on channel 0's way 2, whose clock
came through far-sink repeaters across a bank row; its sign-off passed `electrical` (the capacitance pin is
mended by hand in the ECO) and failed `slack`, `clocks` (port skew 1.304 ns against 1.2 on a register of such
a chain) and `drc` (four spacing markers). Probe r8 (commit 8ba397e: banks on the gate tree, delayed to
their readers) met setup and hold at the ECO's own extraction (+0.087 / +0.061 ns), and its sign-off passed
`slack`, `clocks` and `electrical`, at 63.37 mW in its own heaviest window; it failed `routing` and `lvs` on
three router markers beside clock trunk nets (one short), and its DRC had not ended (`runs/power.rst`).
Probe r10's four markers (r8's three among them) and r7's four all lie on the trunk wires' patches, which the ECO did not
hold while it routed other nets (review row P10); commit 45e7d61 holds them. Probe r11 (45e7d61, from r10's
detailed route, the same cells) has no router marker and no short: `routing` is open on the `top_layer` tool
row alone, and its `lvs` and `drc` had not reported when this was written. r10's sign-off (+0.107 ns setup, +0.061 ns
hold) failed `routing`, `lvs` and `drc` on those patches alone (three M2.b markers in the kit's deck) and passed every other
group (`slack`, `clocks`, `electrical`, `power`, `ir`, `rtl`, `gatesim`, `mutants` among them),
and the own checks on r10's database passed (four-state, netlist BIST, floorplan, clock trunk, views, EM at
52% of the derated limit). A first release attempt on commit 135e0e8 was stopped in its ECO, since its
scripts leave the same markers; `make signoff` now runs the own checks and the views beside the sign-off run.
The `[power]` window of `signoff/ddp_chip.toml` is now the heaviest window
that `make power_window` finds on r4's, r8's and r10's final netlists, 121,000 to 129,700 ns (63.37 mW on
r10's database). The release run (`make signoff` on a clean clone of the scripts that r11 judged) is next; it takes about six hours. The bench passes 17 of 17 on the new RTL, coverage is 100% /
99.1% and mutants are 26 of 30 and 16 of 20 (the new survivor is a clock gate's test enable stuck at 0,
seen only in scan shift). The table below is still release 1.1's; none of r4's figures is a release figure.

**Release 1.1 is commit f25cd04**, the closing run's commit: SIGNOFF OPEN with only the `routing:top_layer`
tool row open, every project check passing; not signed off while that row stands. It builds from its own
checkout: `git worktree add ../ddp-1.1 f25cd04`, then `make signoff` there (about four to six hours). The records of the run
were committed after it (commit f678aa1 and later), with no change to the flow or the RTL.

**Release 1.0 is commit d3a50b6** (not signed off; SIGNOFF OPEN with 9 open trunk nets, 20 DRC markers,
-0.488 ns setup and -0.066 ns hold; `runs/closure.rst`, `runs/signoff.csv` history in git). The closing
run's changes since: the power grid's TopMetal1 straps every 50.4 um a net (EM beside the rails' via
stacks), the ECO holding the clock trunk around its detailed routes, and two refine rounds on the ECO's own
extraction (setup to a 0.10 ns margin, slew over the libraries' limits mended by hand).

**Sizes.** The measured cell count is the planned size: 46,397 cells without buffers and ties at `TAPS` = 5
in the release run (the flow's own count at synthesis is 46,485), against the requirements' estimate of
about 32,000 (`runs/cell_count.rst` gives the reason: the kit's cells are smaller than the estimate assumed,
so the count is 44% over with 11% more area). The outline is the locked goal: core 2,220 um, die 2,930 um.

**RTL.** The RTL freeze of commit 27c62ca was reopened by the closure work for three changes, each in
`doc/design_review.rst` (C1, C2): the registered SPI read stage, a `core_run` copy per channel strip, and
`keep` on `core_run` and the BIST collars' control registers so that synthesis no longer merges them.

**Figures.** The table comes from the closing run (`make signoff` on a clean clone of commit f25cd04,
signoff 1.6d), its `signoff run` and the project's own checks on its final database.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lowest channel (`bench_sample_rate_msps`) | at least 50 | 50.0 | closing run, bench run `test=workload` |
| capacity at 62.5 MS/s offered | 57.5 M sets/s | 57.55 | closing run, bench run `test=overrate` |
| bench runs on RTL and on the final netlist | all pass | 17 of 17, gatesim 24 of 24 | closing run |
| coverage, lines / branches | 90% | 100% / 99.1% | closing run |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | closing run |
| cells, planned size | 46,485 at first synthesis | 46,397 (sign-off count, buffers and ties aside); 64,803 placed | closing run |
| setup slack, slow corner, func and bist | 0 or better | +0.040 ns (first closing attempt: -0.034 on 1; release: -0.488 on 43; third pass: -2.118 on 147) | closing run |
| hold slack at the fast corner, every mode | 0 or better | +0.043 ns (release: -0.066) | closing run |
| hold slack at the slow corner, every mode | 0 or better | +0.161 ns | closing run |
| recovery and removal | 0 or better | met, +0.999 / +0.208 ns | closing run |
| port budgets and port skew, every mode and corner | the specification's | met | closing run (`sdc`, `clocks`) |
| clock slew, typical corner | 150 ps | 129 ps (128.8) | closing run |
| slew, capacitance and fanout | Liberty and SDC limits | met (first closing attempt: 2 slew pins over) | closing run |
| flow timing against sign-off | a few tens of ps | +0.040 ns in both on the final database (setup); hold +0.043 in both | closing run, `timing 6_final` logs and `signoff run` |
| utilization, square core | 52% | 53.1% (die 8,584,900 um2, in the locked range; core 2,220 by 2,215 um) | closing run |
| power at peak workload (windowed, typical corner) | \- | 110.4 mW (estimate: typical-only bank models) | closing run |
| static IR drop at peak workload | 1.6% a rail (2% at 1.25 times peak) | 0.636% VDD, 0.51% VSS | closing run (estimate) |
| grid current density at 1.25 times peak, against 60% of the LEF limit | under the limit | met: 95% at most (a Metal1 cell pin), Metal1 rails 67% (release: 109%) | `make em_check` in the closing run (estimate) |
| antennas | none | none | closing run |
| routing: opens, router rules | none | none (release: 9 open trunk nets, 21 markers) | closing run |
| LVS | clean | clean | closing run |
| DRC, kit deck with fill | clean | 0 violations; fill windows, TopVia2 and slits pass; 920 Pad.fR markers inside the kit's pad cells not counted | closing run |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; the check counts the bond pads' TopMetal2 pins (tool row) | `make floorplan_check_final` in the closing run |
| core clock trunk width | twice minimum | all 30 trunk nets carry the rule at 0.40 um (patches at pins aside) | `make clock_trunk_check` in the closing run |
| scan shift, four chains | balanced | 2,001, 2,001, 2,000 and 2,000 flops, no wrong bit | closing run's own checks |
| memory BIST on the final netlist | pass, and a stuck bit found | all 11 pass in 48.8 us; the stuck bit read back as `0x80000064` (macro 7, address 100) | closing run's own checks |
| hand-off views | built and read back | all 9 built and read back, each bad input fails | `make views` in the closing run |

What is closed:

- The interface specification with the complete register map (`doc/interface.rst`), the integration notes
  with the 77-pad map (`doc/integration.rst`), the plan and floorplan, and the review table.
- The flow from synthesis to the sealed, filled GDS with the ECO stage, and flow timing that equals the
  sign-off's.
- The SPI read path, the reset recovery, the clock slew, hold in every mode and corner, the bank BIST
  input slews and fanout, antennas, the clock trunk through the ECO, and EM beside the rails' via stacks,
  each at its cause (review rows C1 to C10 and R10, `runs/closure.rst`).
- Setup, hold, recovery and removal in every mode and corner; slew, capacitance and fanout.
- Routing, LVS, parasitics and the kit's DRC deck with fill, on the closing run's database.
- Power at peak workload: the sign-off power run is windowed on the heaviest 1,000 cycles (110.4 mW in
  the closing run), found from gate-level toggles by `tests/power_window.py`.

What is open (`signoff/pending`): only the `routing:top_layer` tool row, as listed above. The closing
run's verdict is SIGNOFF OPEN with 27 groups passing.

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
every step passed. `build/` holds every result and can be a link to a cache folder.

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
