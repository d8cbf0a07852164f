DESIGN ?= ddp_chip
TAPS ?= 5
BUILD ?= build/$(DESIGN)
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/$(DESIGN).sdc
SIGNOFF_MODE ?= func
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl

export DESIGN TAPS BUILD NUM_CORES RTL_FILES SDC SIGNOFF_MODE

export OMP_NUM_THREADS = $(NUM_CORES)

YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -no_init -exit -threads $(NUM_CORES)
STAMP := flow/stamp.sh
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# Floorplan and grid settings, and their checks, come with the floorplan scripts.
include flow/floorplan.mk
.DEFAULT_GOAL := all

.PHONY: all synth floorplan scan pdn place early function test cell_count clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(STAMPS)/report_%.sha

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_1_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(REPORTS)/4_place_func.rpt $(REPORTS)/4_place_bist.rpt

$(LOGS) $(REPORTS):
	mkdir -p $@

# STAGE STAMPS
# Each stamp holds the hash of its stage's inputs and is rewritten only when that changes.
# Earlier databases are order-only prerequisites of the stamps, so a stage reruns on new
# content and never on a new date alone.
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl -- TAPS=$(TAPS) RTL_FILES="$(RTL_FILES)"

$(STAMPS)/floorplan.sha: FORCE | $(BUILD)/1_synth.v
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/common.tcl $(FLOORPLAN_TCL) -- $(FLOORPLAN_SETTINGS)

$(STAMPS)/scan.sha: FORCE | $(BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/common.tcl flow/scan.tcl flow/scan_chains.tcl

$(STAMPS)/pdn.sha: FORCE | $(BUILD)/2_1_scan.odb
	@$(STAMP) $@ $(BUILD)/2_1_scan.odb flow/common.tcl $(PDN_TCL) -- $(PDN_SETTINGS)

$(STAMPS)/place.sha: FORCE | $(BUILD)/3_pdn.odb
	@$(STAMP) $@ $(BUILD)/3_pdn.odb $(SDC) flow/common.tcl flow/place.tcl flow/scan_chains.tcl

$(STAMPS)/report_%.sha: FORCE | $(BUILD)/4_place.odb
	@$(STAMP) $@ $(BUILD)/4_place.odb $(SDC) flow/common.tcl flow/report.tcl -- MODE=$*

# SYNTHESIS
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha | $(LOGS) $(REPORTS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log $(FLOORPLAN_TCL)

# SCAN FLOPS
# The swap must precede the power grid, because scan replacement fails on IHP once the
# grid is built.
$(BUILD)/2_1_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(LOGS)/2_1_scan.log flow/scan.tcl

# POWER GRID
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) -log $(LOGS)/3_pdn.log $(PDN_TCL)

# PLACEMENT
$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	SIGNOFF_MODE=func $(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

$(REPORTS)/4_place_%.rpt: $(STAMPS)/report_%.sha
	SIGNOFF_MODE=$* $(OPENROAD) -log $(LOGS)/4_place_$*.log flow/report.tcl

# EARLY SIGN-OFF
early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --early $(BUILD)/4_place.odb --out build/signoff_early

# CONTINUOUS INTEGRATION
function:
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_function

test: function place early floorplan_check floorplan_check_bad

# CELL COUNT BY FILTER LENGTH
COUNT_TAPS ?= 5 7 9 11

cell_count: $(foreach taps,$(COUNT_TAPS),build/taps_$(taps)/1_synth.v)
	@for taps in $(COUNT_TAPS); do cat build/taps_$$taps/reports/synth_cells.txt | tr '\n' ' '; echo; done

build/taps_%/1_synth.v: FORCE
	$(MAKE) synth TAPS=$* BUILD=build/taps_$*

clean:
	rm -rf $(BUILD)

# BACK END
include flow/backend.mk
include flow/views.mk

# PROJECT CHECKS ON THE FINAL NETLIST
include tests/own.mk
include flow/signoff.mk
