# Mercedario-DDP

Mercedario-DDP is the detector-head processor of an unpatterned-wafer laser scanner. It takes three 12-bit
detector channels at 50 MS/s from one ADC, filters each along the track, subtracts the haze baseline and
classifies every sample. Samples too weak to call on one pass are kept as candidates in a three-way table per
channel, indexed by polar position, and summed over later passes; confirmed and strong defects leave as 64-bit
records on a 16-bit report port. The host configures the chip and reads its counters and memory BIST results
over SPI. The chip is one flat level, `ddp_chip`, in IHP SG13G2 at 115 MHz: a 77-pad ring around about 62,000
routed cells and 11 SRAM macros.

![Routed ddp_chip](runs/6_final.png)

The picture is the routed and filled design of the closure pass p5 (`runs/closure.rst`): banks in six rows
with their pin edges facing three logic strips, the report-queue banks at the east end of row D, the blocked
east part of row B, and the process-monitor keep-out in the south-east corner.

## Status

The design is **not signed off**. Only a `signoff run` that ends in SIGNOFF PASS signs it off, and no
release has been declared.

**Sizes.** The measured cell count is the planned size: 46,485 cells at first synthesis without buffers
and ties at `TAPS` = 5, against the requirements' estimate of about 32,000 (`runs/cell_count.rst` gives
the reason: the kit's cells are smaller than the estimate assumed, so the count is 44% over with 11% more
area). The outline is the locked goal: core 2,220 um, die 2,930 um.

**RTL.** The RTL freeze of commit 27c62ca was reopened by the closure work for three changes, each in
`doc/design_review.rst` (C1, C2): the registered SPI read stage, a `core_run` copy per channel strip, and
`keep` on `core_run` and the BIST collars' control registers so that synthesis no longer merges them. The
bench passes 17 of 17 on the RTL of commit 1f8566c.

**Figures.** The table comes from the sign-off run of closure pass p5 (`runs/closure.rst`): scripts of
commit 1f8566c with the RTL of commit 5ce95a2, built as `build/p5`, judged by
`make signoff_checks SIGNOFF_FINAL=build/p5/6_final` (signoff 1.6d). Pass p5 still carries the merged
collar registers, and its ECO left 24 nets open. The RTL fix is in commit 1f8566c and the ECO fixes in
later commits; their pass p6 stopped in the ECO's antenna repair (`runs/closure.rst`), so it has no sign-off figures; its
flow timing after the ECO's repair reads -0.638 ns of setup on 14 endpoints and -0.037 ns of hold. No
`make signoff` from a clean checkout has been run on these commits.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lowest channel (`bench_sample_rate_msps`) | at least 50 | 50.0 | p5 sign-off, bench run `test=workload` |
| capacity at 62.5 MS/s offered | 57.5 M sets/s | 57.55 | bench run `test=overrate` |
| bench runs on RTL and on the final netlist | all pass | 17 of 17, gatesim 24 of 24 | p5 sign-off |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | p5 sign-off |
| cells, planned size | 46,485 at first synthesis | 46,485 | `flow/synth.tcl` report of p6 |
| setup slack, slow corner, func and bist | 0 or better | -0.491 ns on 56 endpoints (third pass: -2.118 on 147) | p5 sign-off, open |
| hold slack, every mode and corner | 0 or better | -0.110 ns at the fast corner, 80 endpoints; shift and capture as func (third pass: -1.006 in shift) | p5 sign-off, open |
| recovery and removal | 0 or better | met (third pass: -0.021 ns) | p5 sign-off |
| clock slew, typical corner | 150 ps | 123 ps (third pass: 763 ps) | p5 sign-off |
| slew and capacitance | Liberty and SDC limits | 17 bank BIST input pins over (worst 1.30 ns against 1.0 at the slow corner), one hold cell at 323 fF | p5 sign-off, open |
| flow timing against sign-off | a few tens of ps | within 0.5 ps in every mode and corner | `runs/timing_correlation.rst` |
| utilization, square core | 52% | 52.6% (die 8,584,900 um2, in the locked range) | p5 sign-off |
| static IR drop at 1.25 times peak power | 2% | 0.816% VDD, 0.743% VSS (0.653% and 0.595% at the windowed 108.6 mW) | p5 sign-off, `runs/ir_em.rst` (estimate) |
| grid current density at 1.25 times peak, against 60% of the LEF limit | under the limit | worst 96% of it (a Metal1 cell pin); vias 19% at most | `tests/em_check.py` on p5 (estimate) |
| routing: opens, router rules | none | 24 nets open and 22 minimum-area and spacing markers from p5's ECO | p5 sign-off, open |
| LVS | clean | 25 of 26 (the 24 open nets) | p5 sign-off, open |
| DRC, kit deck with fill | clean | 21 markers, all on the clock trunk that p5's ECO rerouted; fill windows, TopVia2 and slits pass | p5 sign-off, open |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; the check counts the bond pads' TopMetal2 pins (tool row) | `make floorplan_check_final` |
| core clock trunk width | twice minimum | every trunk piece 0.40 um | `make clock_trunk_check` on p5 |
| scan shift, four chains | balanced | 1,973, 1,973, 1,973 and 1,972 flops, no wrong bit | `runs/bist_scan.rst` (p5) |
| memory BIST on the final netlist | pass, and a stuck bit found | all 11 pass in 48.8 us; the stuck bit read back with its macro and address | `runs/bist_scan.rst` (p5) |
| hand-off views | built and read back | 8 of 9 (SPEF and func SDC fail on the open nets) | `make views` on p5 |

What is closed:

- The interface specification with the complete register map (`doc/interface.rst`), the integration notes
  with the 77-pad map (`doc/integration.rst`), the plan and floorplan, and the review table.
- The flow from synthesis to the GDS with the ECO stage, and flow timing that equals the sign-off's.
- The SPI read path, the reset recovery, the clock slew and the test-mode hold at their causes (review rows
  C1 to C6 and R10); each shows in p5 and in the records of `runs/closure.rst`.
- Power at peak workload: the sign-off power run is windowed on the heaviest 1,000 cycles (108.6 mW on p5;
  100.1 mW against 77.9 mW over the whole run on the base build), found from gate-level toggles by
  `tests/power_window.py`.
- `make views` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode), each read back.

What is open (`signoff/pending`):

- Setup and hold on the judged pass p5, from the merged BIST collar registers (fixed in RTL, not yet judged)
  and from routing drift after the ECO's hold repair (the ECO's hold margin is raised to 0.08 ns).
- The ECO's incremental route left 24 nets open in p5 (fixed in the ECO script, not yet judged), which also
  fails LVS and the parasitics check.
- Slew on the banks' BIST inputs.
- The kit's DRC deck: 21 markers on p5's rerouted clock trunk (the fill windows now pass).
- The ECO of the pass after p5 (p6) stops in the detailed route after its antenna repair (DRT-0206).
- Release 1.0 is not declared: no clean-checkout `make signoff` has passed.
- `routing:top_layer` is a `tool:` row: the check counts the chip's ports, which are the pad cells'
  TopMetal2 bond-pad pins, as signal nets above Metal5. The routed floorplan check's layer test stands in.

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
