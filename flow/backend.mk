# BACK END
# Clock tree, routing, fill and GDS after flow/place.tcl. Each stage keeps the stamp
# scheme of the Makefile, so it reruns on new content of its inputs only.
BACKEND_CORES ?= 8
BACKEND_ENV = NUM_CORES=$(BACKEND_CORES) OMP_NUM_THREADS=$(BACKEND_CORES)
BACKEND_OPENROAD = openroad -no_splash -no_init -exit -threads $(BACKEND_CORES)
REPAIR_CORNERS ?= slow fast
TEST_MODES ?= shift capture
# The ECO also loads the typical corner, whose Liberty gives the banks' input pins a
# tighter slew limit than the slow one.
ECO_CORNERS ?= slow typ fast
DETAILED_ROUTE_ITERATIONS ?= 64
DETAILED_ROUTE_SECONDS ?= 5400

export DETAILED_ROUTE_ITERATIONS

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BACKEND_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
BACKEND_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

TIMING_MODES := func bist shift capture
TIMING_CORNERS := slow typ fast
TIMING_VIEWS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))

.PRECIOUS: $(STAMPS)/timing_%.sha

.PHONY: cts grt route eco finish gds backend timing_cts timing_final layout_image_final

cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
backend: gds timing_cts timing_final
timing_cts: $(foreach view,$(TIMING_VIEWS),$(REPORTS)/5_cts_$(view).rpt)
timing_final: $(foreach view,$(TIMING_VIEWS),$(REPORTS)/6_final_$(view).rpt)

# STAGE STAMPS
$(STAMPS)/cts.sha: FORCE | $(BUILD)/4_place.odb
	@$(STAMP) $@ $(BUILD)/4_place.odb $(SDC) flow/common.tcl flow/backend.tcl flow/cts.tcl \
	  flow/hold_mode.tcl -- REPAIR_CORNERS="$(REPAIR_CORNERS)" TEST_MODES="$(TEST_MODES)"

$(STAMPS)/grt.sha: FORCE | $(BUILD)/5_cts.odb
	@$(STAMP) $@ $(BUILD)/5_cts.odb $(SDC) flow/common.tcl flow/backend.tcl flow/route.tcl \
	  -- REPAIR_CORNERS="$(REPAIR_CORNERS)"

$(STAMPS)/route.sha: FORCE | $(BUILD)/5_1_grt.odb
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb $(SDC) flow/common.tcl flow/backend.tcl flow/route.tcl \
	  -- DETAILED_ROUTE_ITERATIONS=$(DETAILED_ROUTE_ITERATIONS) REPAIR_CORNERS="$(REPAIR_CORNERS)"

$(STAMPS)/eco.sha: FORCE | $(BUILD)/5_2_route.odb
	@$(STAMP) $@ $(BUILD)/5_2_route.odb $(SDC) flow/common.tcl flow/backend.tcl flow/eco.tcl \
	  -- DETAILED_ROUTE_ITERATIONS=$(DETAILED_ROUTE_ITERATIONS) ECO_CORNERS="$(ECO_CORNERS)" \
	  TEST_MODES="$(TEST_MODES)"

$(STAMPS)/finish.sha: FORCE | $(BUILD)/5_3_eco.odb
	@$(STAMP) $@ $(BUILD)/5_3_eco.odb flow/common.tcl flow/backend.tcl flow/finish.tcl

$(STAMPS)/gds.sha: FORCE | $(BUILD)/6_final.odb
	@$(STAMP) $@ $(BUILD)/6_final.def $(BUILD)/6_final.keepout flow/gds.py

$(STAMPS)/timing_%.sha: FORCE
	@$(STAMP) $@ $(BUILD)/$(word 1,$(subst -, ,$*)).odb \
	  $(BUILD)/$(word 1,$(subst -, ,$*))_$(lastword $(subst _, ,$*)).spef $(SDC) flow/common.tcl \
	  flow/backend.tcl flow/timing.tcl

# CLOCK TREE
# The tree and its timing repair in func, then hold repair in each test mode in a session
# of its own, since one session holds the constraints of one mode.
$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha | $(LOGS) $(REPORTS)
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(REPAIR_CORNERS)" \
	  $(BACKEND_OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl
	for mode in $(TEST_MODES); do \
	  $(BACKEND_ENV) SIGNOFF_MODE=$$mode CORNERS="$(REPAIR_CORNERS)" HOLD_STAGE=5_cts \
	    $(BACKEND_OPENROAD) -log $(LOGS)/5_cts_hold_$$mode.log flow/hold_mode.tcl || exit 1; \
	done

# ROUTING
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(REPAIR_CORNERS)" ROUTE_STEP=global \
	  $(BACKEND_OPENROAD) -log $(LOGS)/5_1_grt.log flow/route.tcl

# The detailed route and its antenna rounds are stopped after DETAILED_ROUTE_SECONDS.
# The violations of each pass are in the log.
$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(REPAIR_CORNERS)" ROUTE_STEP=detailed \
	  timeout $(DETAILED_ROUTE_SECONDS) $(BACKEND_OPENROAD) -log $(LOGS)/5_2_route.log flow/route.tcl
	grep "Number of violations" $(LOGS)/5_2_route.log | tail -n 1

# ECO ON THE ROUTED DATABASE
# Extraction of the routed design as the sign-off does it, buffers on slow clock nets, hold
# repair in each test mode without routing, then repair in func at every corner and an
# incremental route of every net that the sessions touched, and antennas; then two rounds of
# repair on the stage's own extraction (setup by sizing with a margin, slew and capacitance by hand, hold),
# each followed by its figures and extraction. Each session's figures are in
# reports/5_3_eco.txt.
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	rm -f $(REPORTS)/5_3_eco.txt $(BUILD)/5_3_eco.changed
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=extract \
	  $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/eco.tcl
	cp $(BUILD)/5_2_route.odb $@
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=clock \
	  $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_clock.log flow/eco.tcl
	for mode in $(TEST_MODES); do \
	  $(BACKEND_ENV) SIGNOFF_MODE=$$mode CORNERS="$(ECO_CORNERS)" ECO_STEP=hold \
	    $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_hold_$$mode.log flow/eco.tcl || exit 1; \
	done
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=repair \
	  timeout $(DETAILED_ROUTE_SECONDS) $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=antennas \
	  timeout $(DETAILED_ROUTE_SECONDS) $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_antennas.log flow/eco.tcl
	for round in refine refine2; do \
	  $(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=refine REFINE_LABEL=$$round \
	    timeout $(DETAILED_ROUTE_SECONDS) $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_$$round.log flow/eco.tcl || exit 1; \
	  $(BACKEND_ENV) SIGNOFF_MODE=func CORNERS="$(ECO_CORNERS)" ECO_STEP=antennas \
	    timeout $(DETAILED_ROUTE_SECONDS) $(BACKEND_OPENROAD) -log $(LOGS)/5_3_eco_figures_$$round.log flow/eco.tcl || exit 1; \
	done
	cat $(REPORTS)/5_3_eco.txt

# FILL, VIEWS AND PARASITICS
$(BUILD)/6_final.odb: $(STAMPS)/finish.sha
	$(BACKEND_ENV) SIGNOFF_MODE=func CORNERS=slow $(BACKEND_OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

$(BUILD)/6_final.def $(BUILD)/6_final.v $(TIMING_CORNERS:%=$(BUILD)/6_final_%.spef): $(BUILD)/6_final.odb

# GDS
$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) --lef $(BACKEND_LEF) \
	  --gds $(BACKEND_GDS) --keepout $$(cat $(BUILD)/6_final.keepout) --work $(BUILD)/gds --out $@ \
	  > $(LOGS)/6_gds.log 2>&1; status=$$?; tail -n 4 $(LOGS)/6_gds.log; exit $$status

# TIMING BY MODE AND CORNER
# One corner a session, because a generated clock's latency mixes the corners otherwise.
$(REPORTS)/5_cts_%.rpt: $(STAMPS)/timing_5_cts-%.sha | $(BUILD)/5_cts.odb
	STAGE=5_cts SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(LOGS)/timing_5_cts_$*.log flow/timing.tcl

$(REPORTS)/6_final_%.rpt: $(STAMPS)/timing_6_final-%.sha | $(BUILD)/6_final.odb
	STAGE=6_final SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(LOGS)/timing_6_final_$*.log flow/timing.tcl

# LAYOUT PICTURE
layout_image_final: $(BUILD)/6_final.def
	$(PYTHON_EXE) flow/layout_image.py --def $(BUILD)/6_final.def --png $(BUILD)/6_final.png \
	  --lef $(BACKEND_LEF)
