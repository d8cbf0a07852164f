# Mercedario-DDP

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. It takes three 12-bit
detector channels at 50 MS/s from one ADC, filters each along the track, subtracts the haze baseline and
classifies every sample. Samples too weak to call on one pass are kept as candidates in a three-way table per
channel, indexed by polar position, and summed over later passes; confirmed and strong defects leave as 64-bit
records on a 16-bit report port. The host configures the chip and reads its counters and memory BIST results
over SPI. The chip is one flat level, `ddp_chip`, in IHP SG13G2 at 115 MHz: a 77-pad ring around about 65,000
routed cells and 11 SRAM macros.

![Routed ddp_chip](runs/6_final.png)

The picture is the routed and filled design of release 1.0 (closure pass p7, `runs/closure.rst`): banks
in six rows with their pin edges facing three logic strips, the report-queue banks at the east end of row D,
the blocked east part of row B, and the process-monitor keep-out in the south-east corner.

## Status

**Release 1.0 is commit d3a50b6, and it is not signed off.** Its `make signoff`, started with `build/`
empty on a clean clone, ended in SIGNOFF OPEN: 22 groups pass, and every miss stands in `signoff/pending`.
Of the project's own checks, scan shift, four-state, netlist BIST with and without a fault, the routed
floorplan check, the clock trunk check and every bad input pass; `em_check` and the views' SPEF read-back
fail. Only SIGNOFF PASS signs the design off. The clone started at commit e3534c6. Its ECO stage stopped
twice (`runs/closure.rst`), and the run went on at commits 3637287 and d3a50b6, whose only change to
the flow's inputs is in `flow/eco.tcl`, so that the stamps reran the ECO and every later stage and
nothing before it. Later commits change documents, records and `signoff/pending`, and one flow script:
the placement now groups 8 bank pins a BIST input buffer, which is not part of release 1.0 and has been
run through placement only.

**Since release 1.0** (commits ae4713f to bbd4b2e, `runs/closure.rst`): the power grid puts a
TopMetal1 strap every 50.4 um a net in place of 75.6 um, for the EM misses next to the rails' via stacks;
the ECO holds the clock trunk around each of its detailed routes (the trunk nets as special nets, their
wires and guides given back after the route), routes again only the trunk nets next to changed cells
in its repair session, writes back trunk wires that the incremental global route removed, and ends with
one more repair on its own extraction. On the release's routed database these scripts leave no open net
and no rule marker in the routing check (against 9 open trunk nets and 21 markers in the release), hold
at +0.03 ns at the fast corner, and setup -0.29 ns on 3 endpoints (probes 3 to 5). These are probe
figures, not a sign-off run; the table below is still release 1.0's.

**Sizes.** The measured cell count is the planned size: 46,397 cells without buffers and ties at `TAPS` = 5
in the release run (the flow's own count at synthesis is 46,485), against the requirements' estimate of
about 32,000 (`runs/cell_count.rst` gives the reason: the kit's cells are smaller than the estimate assumed,
so the count is 44% over with 11% more area). The outline is the locked goal: core 2,220 um, die 2,930 um.

**RTL.** The RTL freeze of commit 27c62ca was reopened by the closure work for three changes, each in
`doc/design_review.rst` (C1, C2): the registered SPI read stage, a `core_run` copy per channel strip, and
`keep` on `core_run` and the BIST collars' control registers so that synthesis no longer merges them.

**Figures.** The table comes from the release run (`make signoff` at commit d3a50b6, signoff 1.6d), its
`signoff run` and the project's own checks on its final database.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lowest channel (`bench_sample_rate_msps`) | at least 50 | 50.0 | release run, bench run `test=workload` |
| capacity at 62.5 MS/s offered | 57.5 M sets/s | 57.55 | release run, bench run `test=overrate` |
| bench runs on RTL and on the final netlist | all pass | 17 of 17, gatesim 24 of 24 | release run |
| coverage, lines / branches | 90% | 100% / 99.1% | release run |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | release run |
| cells, planned size | 46,485 at first synthesis | 46,397 (sign-off count, buffers and ties aside) | release run |
| setup slack, slow corner, func and bist | 0 or better | -0.488 ns on 43 endpoints (third pass: -2.118 on 147) | release run, open |
| hold slack at the fast corner, every mode | 0 or better | -0.066 ns on 81 endpoints in every mode (third pass: -1.006 in shift) | release run, open |
| hold slack at the slow corner, every mode | 0 or better | +0.142 ns | release run |
| recovery and removal | 0 or better | met, +1.395 / +0.577 ns (third pass: -0.021 ns) | release run |
| port budgets and port skew, every mode and corner | the specification's | met | release run (`sdc`, `clocks`) |
| clock slew, typical corner | 150 ps | 104 ps (third pass: 763 ps) | release run |
| slew, capacitance and fanout | Liberty and SDC limits | slew and capacitance met; 40 BIST input buffers at fanout 16 against 8 | release run, open |
| flow timing against sign-off | a few tens of ps | within 0.5 ps in every mode and corner (`runs/timing_correlation.rst`); -0.488 ns in both on the release database | release run, `make timing_final` |
| utilization, square core | 52% | 53.1% (die 8,584,900 um2, in the locked range; core 2,220 by 2,215 um) | release run |
| power at peak workload (windowed, typical corner) | \- | 110.3 mW (estimate: typical-only bank models) | release run |
| static IR drop at peak workload | 1.6% a rail (2% at 1.25 times peak) | 0.696% VDD, 0.587% VSS | release run (estimate) |
| grid current density at 1.25 times peak, against 60% of the LEF limit | under the limit | 3 Metal1 cell pin segments at 107 to 109% of it, at the east end of row D; wires and vias 70% at most | `make em_check` in the release run (estimate), open |
| antennas | none | none | release run |
| routing: opens, router rules | none | 9 clock trunk nets open, 21 rule markers on them, from the ECO's detailed routes | release run, open |
| LVS | clean | 25 of 26 items (the 9 trunk nets) | release run, open |
| DRC, kit deck with fill | clean | 20 markers (M2.b 1, M2.d 6, M3.d 5, M4.d 7, M5.d 1), all on the same trunk nets; fill windows, TopVia2 and slits pass | release run, open |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; the check counts the bond pads' TopMetal2 pins (tool row) | `make floorplan_check_final` in the release run |
| core clock trunk width | twice minimum | all 30 trunk nets carry the rule, every piece 0.40 um (patches at pins aside) | `make clock_trunk_check` in the release run |
| scan shift, four chains | balanced | 2,001, 2,001, 2,000 and 2,000 flops, no wrong bit | `runs/bist_scan.rst` (release run) |
| memory BIST on the final netlist | pass, and a stuck bit found | all 11 pass in 48.8 us; the stuck bit read back as `0x80000064` (macro 7, address 100) | `runs/bist_scan.rst` (release run) |
| hand-off views | built and read back | 8 of 9 (the SPEF and func SDC read-back fails on the 9 open trunk nets) | `make views` in the release run |

What is closed:

- The interface specification with the complete register map (`doc/interface.rst`), the integration notes
  with the 77-pad map (`doc/integration.rst`), the plan and floorplan, and the review table.
- The flow from synthesis to the sealed, filled GDS with the ECO stage, and flow timing that equals the
  sign-off's.
- The SPI read path, the reset recovery, the clock slew, the slow-corner and test-mode hold, the bank BIST
  input slews, antennas and the supply connection of the ECO's cells, each at its cause (review rows C1 to C8
  and R10, `runs/closure.rst`).
- Power at peak workload: the sign-off power run is windowed on the heaviest 1,000 cycles (110.3 mW on the
  release database; 100.1 mW against 77.9 mW over the whole run on the base build), found from gate-level
  toggles by `tests/power_window.py`.
- `make views` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode), each read back.

What is open (`signoff/pending`):

- Setup at the slow corner (-0.488 ns, 43 endpoints), on nets that the router took round a bank row and on
  channel 0's bank reads, and hold at the fast corner (-0.066 ns, 81 endpoints in every mode), which the
  ECO's routing took back from its hold margin.
- Nine clock trunk nets that the ECO's detailed routes re-routed and left open, which fail routing, LVS,
  parasitics and DRC. A probe that keeps the trunk fixed in the ECO left 2 of them (`runs/closure.rst`).
- The fanout of 40 BIST input buffers (16 pins a buffer against 8). The placement script groups 8 pins a
  buffer since the release, run through placement only.
- EM at 1.25 times the windowed peak power: three Metal1 cell pin segments at 107 to 109% of 60% of the
  LEF limit, next to the report queue's banks (`runs/ir_em.rst`). The same check read 96% on p5 at
  108.6 mW.
- The hand-off views: the SPEF and func SDC read-back fails on the 9 open trunk nets; the other eight views
  are built and read back.
- `routing:top_layer` is a `tool:` row: the check counts the chip's ports, which are the pad cells'
  TopMetal2 bond-pad pins, as signal nets above Metal5. It was tried again with signoff 1.6d, with the same
  result. The routed floorplan check's layer test stands in.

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
`own_checks`, `clock_trunk_check`, and `signoff`, which rebuilds every stage, runs `signoff run` in every
mode with `--record`, then the project's own checks and the views on the final database, and fails unless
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
