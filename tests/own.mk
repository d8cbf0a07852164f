# OWN_DB selects the database of the netlist checks, OWN_CHAINS the scan chain report
# that goes with it.
PYTHON ?= python3
OWN := build/own
OWN_DB ?= $(BUILD)/6_final.odb
OWN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
OWN_NAME = $(basename $(notdir $(OWN_DB)))
BIST_FAULT ?= u_ch2.u_way1.u_macro,100,3,1

.PHONY: own_checks own_bad_inputs scan_shift scan_shift_cut scan_shift_swap fourstate fourstate_no_reset \
        bist_netlist bist_netlist_fault bist_netlist_missed_fault em_check em_sample em_check_sample em_check_scaled \
        power_window power_window_case power_window_cut power_window_failed_bench

own_checks: scan_shift fourstate bist_netlist bist_netlist_fault em_check

own_bad_inputs: scan_shift_cut scan_shift_swap fourstate_no_reset bist_netlist_missed_fault em_check_scaled \
  power_window_case power_window_cut power_window_failed_bench ir_map_bad

# The scripts exit 1 when a check fails and 2 when it cannot run, so a bad input passes
# only on exit 1.
define must_fail
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS: $(strip $(2)) failed on a bad input, as it must"; \
	elif [ $$status -eq 0 ]; then echo "FAIL: $(strip $(2)) passed on a bad input"; exit 1; \
	else echo "ERROR: $(strip $(2)) could not run (exit $$status)"; exit 1; fi
endef

# SCAN SHIFT
scan_shift:
	$(PYTHON) tests/scan_shift.py $(OWN_DB) --chains $(OWN_CHAINS)

scan_shift_cut:
	$(PYTHON) tests/scan_shift_break.py $(OWN_DB) $(OWN)/scan_bad/$(OWN_NAME)_cut.v --chains $(OWN_CHAINS) \
	  --fault cut
	$(call must_fail,$(PYTHON) tests/scan_shift.py $(OWN)/scan_bad/$(OWN_NAME)_cut.v --chains $(OWN_CHAINS),\
	  scan shift with a cut link)

scan_shift_swap:
	$(PYTHON) tests/scan_shift_break.py $(OWN_DB) $(OWN)/scan_bad/$(OWN_NAME)_swap.v --chains $(OWN_CHAINS) \
	  --fault swap --chain 1 --position 500
	$(call must_fail,$(PYTHON) tests/scan_shift.py $(OWN)/scan_bad/$(OWN_NAME)_swap.v --chains $(OWN_CHAINS),\
	  scan shift with a plain flop)

$(OWN)/scan_bad:
	mkdir -p $@

scan_shift_cut scan_shift_swap: | $(OWN)/scan_bad

# FOUR-STATE RTL
fourstate:
	$(PYTHON) tests/fourstate.py

fourstate_no_reset:
	$(call must_fail,$(PYTHON) tests/fourstate.py --skip-reset --work $(OWN)/fourstate_no_reset,four-state run without reset)

# NETLIST BIST
bist_netlist:
	$(PYTHON) tests/bist_netlist.py $(OWN_DB)

bist_netlist_fault:
	$(PYTHON) tests/bist_netlist.py $(OWN_DB) --fault $(BIST_FAULT)

bist_netlist_missed_fault:
	$(call must_fail,$(PYTHON) tests/bist_netlist.py $(OWN_DB) --fault $(BIST_FAULT) --expect-pass,BIST expecting a pass over a stuck cell)

# ELECTROMIGRATION
# em_check reads the sign-off run's current files. em_sample writes files of the same
# format for OWN_DB with a flat activity, and em_check_scaled multiplies them by four.
em_check:
	$(PYTHON) tests/em_check.py --database $(OWN_DB)

# The database is no prerequisite here, so that these targets never start the flow.
em_sample:
	mkdir -p $(OWN)/em
	EM_DATABASE=$(OWN_DB) EM_OUT=$(OWN)/em/sample_$(OWN_NAME) $(OPENROAD) -log $(OWN)/em/sample_$(OWN_NAME).log \
	  tests/em_check_sample.tcl

em_check_sample: em_sample
	$(PYTHON) tests/em_check.py $(OWN)/em/sample_$(OWN_NAME)/VDD.current.csv \
	  $(OWN)/em/sample_$(OWN_NAME)/VSS.current.csv --database $(OWN_DB)

em_check_scaled: em_sample
	mkdir -p $(OWN)/em/scaled_$(OWN_NAME)
	for net in VDD VSS; do \
	  awk -F, -v OFS=, 'NR == 1 {print; next} {$$7 = $$7 * 4; print}' \
	    $(OWN)/em/sample_$(OWN_NAME)/$$net.current.csv > $(OWN)/em/scaled_$(OWN_NAME)/$$net.current.csv; \
	done
	$(call must_fail,$(PYTHON) tests/em_check.py $(OWN)/em/scaled_$(OWN_NAME)/VDD.current.csv \
	  $(OWN)/em/scaled_$(OWN_NAME)/VSS.current.csv --database $(OWN_DB),EM check at four times the sample currents)

.PHONY: floorplan_check_final clock_trunk_check clock_trunk_check_bad

# FLOORPLAN ON THE FINAL DATABASE
floorplan_check_final: | $(OWN)/floorplan
	$(OPENROAD_PYTHON) tests/floorplan_check.py $(OWN_DB) > $(OWN)/floorplan/$(OWN_NAME).txt 2>&1; \
	  status=$$?; grep -v ORD-0039 $(OWN)/floorplan/$(OWN_NAME).txt; exit $$status

# CLOCK TRUNK WIDTH
clock_trunk_check: | $(OWN)/clock_trunk
	$(OPENROAD_PYTHON) tests/clock_trunk_check.py $(OWN_DB) > $(OWN)/clock_trunk/$(OWN_NAME).txt 2>&1; \
	  status=$$?; grep -v ORD-0039 $(OWN)/clock_trunk/$(OWN_NAME).txt; exit $$status

# The bad copy has the root net of the tree without the trunk rule and drawn again at
# minimum width. The check must name that net and its narrow segments, because the
# router's tapers at the pins can fail the check on their own.
clock_trunk_check_bad: | $(OWN)/clock_trunk
	$(OPENROAD_PYTHON) tests/cases/clock_trunk_bad.py $(OWN_DB) $(OWN)/clock_trunk/$(OWN_NAME)_bad.odb \
	  clknet_0_core_clk > $(OWN)/clock_trunk/$(OWN_NAME)_bad_copy.txt 2>&1; \
	  status=$$?; grep -v ORD-0039 $(OWN)/clock_trunk/$(OWN_NAME)_bad_copy.txt; exit $$status
	$(call must_fail,$(OPENROAD_PYTHON) tests/clock_trunk_check.py $(OWN)/clock_trunk/$(OWN_NAME)_bad.odb \
	  > $(OWN)/clock_trunk/$(OWN_NAME)_bad.txt 2>&1,clock trunk check with a narrow root net)
	grep "FAIL  .* lack the rule clock_trunk: clknet_0_core_clk$$" $(OWN)/clock_trunk/$(OWN_NAME)_bad.txt
	grep "segment 0.200 um on Metal[2-5] of clknet_0_core_clk," $(OWN)/clock_trunk/$(OWN_NAME)_bad.txt

$(OWN)/floorplan $(OWN)/clock_trunk:
	mkdir -p $@

# POWER WINDOW
# The heaviest 1,000 clk cycles of test=workload on OWN_DB's netlist: tests/power_dump.py runs the
# bench on the netlist and dumps its nets, and tests/power_window.py reads the dump with the
# bench log, which must say BENCH PASS and end where the dump ends. Not part of own_checks:
# its result goes into the [power] window of signoff/ddp_chip.toml by hand.
power_window:
	$(PYTHON) tests/power_dump.py $(OWN_DB)
	$(PYTHON) tests/power_window.py $(OWN)/power_dump/$(OWN_NAME)/workload.vcd \
	  --scope power_activity.tb.dut.u_chip --log $(OWN)/power_dump/$(OWN_NAME)/workload.log --profile-ns 8695

# The window finder on a small dump with one burst, and on a dump cut inside a line.
power_window_case:
	$(PYTHON) tests/power_window.py tests/cases/power_window_burst.vcd --window-ns 300

# and with the log of a bench run that failed.
power_window_failed_bench:
	$(call must_fail,$(PYTHON) tests/power_window.py tests/cases/power_window_burst.vcd --window-ns 300 \
	  --log tests/cases/power_window_fail.log,power window with a failed bench log)

power_window_cut:
	$(call must_fail,$(PYTHON) tests/power_window.py tests/cases/power_window_cut.vcd --window-ns 300,\
	  power window on a cut dump)

.PHONY: ir_map ir_map_bad

# IR DROP MAP
# One map for each rail from the sign-off run's voltage files, on the 2,930 um die.
IR_DIR ?= build/signoff/ir

ir_map:
	$(PYTHON) tests/ir_map.py $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv --die 2930 --out $(OWN)/ir_map

ir_map_bad:
	$(call must_fail,$(PYTHON) tests/ir_map.py tests/cases/ir_map_bad.csv --out $(OWN)/ir_map_bad,\
	  IR map of a file with a cut row)
