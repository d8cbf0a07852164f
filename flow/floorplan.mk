# FLOORPLAN
# Sizes in um, derived in doc/floorplan.rst. The core is set again at RTL freeze from the
# measured cell area.
DIE_SIZE ?= 2930
CORE_SIZE ?= 2220
BANK_GAP ?= 2.0
MAX_ROUTING_LAYER ?= Metal5

# POWER GRID
PDN_RING_WIDTH ?= 15
PDN_TM1_WIDTH ?= 2.2
PDN_TM2_WIDTH ?= 6.0
PDN_STRAP_PITCH ?= 75.6
# TopMetal1 straps closer than the TopMetal2 ones: each Metal1 rail segment between two via
# stacks of its net carries its cells' current, and at 75.6 um the pin shapes of cells next
# to a stack were over the electromigration limit (runs/ir_em.rst).
PDN_TM1_PITCH ?= 50.4
PDN_BANK_STRAP_WIDTH ?= 4.0

export DIE_SIZE CORE_SIZE BANK_GAP MAX_ROUTING_LAYER
export PDN_RING_WIDTH PDN_TM1_WIDTH PDN_TM2_WIDTH PDN_STRAP_PITCH PDN_TM1_PITCH PDN_BANK_STRAP_WIDTH

# Settings that go into the stage stamps.
FLOORPLAN_SETTINGS = DIE_SIZE=$(DIE_SIZE) CORE_SIZE=$(CORE_SIZE) BANK_GAP=$(BANK_GAP) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
PDN_SETTINGS = PDN_RING_WIDTH=$(PDN_RING_WIDTH) PDN_TM1_WIDTH=$(PDN_TM1_WIDTH) \
  PDN_TM2_WIDTH=$(PDN_TM2_WIDTH) PDN_STRAP_PITCH=$(PDN_STRAP_PITCH) PDN_TM1_PITCH=$(PDN_TM1_PITCH) \
  PDN_BANK_STRAP_WIDTH=$(PDN_BANK_STRAP_WIDTH)

OPENROAD_PYTHON ?= openroad -no_splash -python
PYTHON_EXE ?= python3

.PHONY: floorplan_check floorplan_check_bad bank_pair_drc bank_pair_drc_touching layout_image

# FLOORPLAN CHECK
floorplan_check: $(BUILD)/4_place.odb | $(REPORTS)
	$(OPENROAD_PYTHON) tests/floorplan_check.py $< > $(REPORTS)/floorplan_check.txt 2>&1; \
	  status=$$?; grep -v ORD-0039 $(REPORTS)/floorplan_check.txt; exit $$status

# The check must reject a copy with a bank in the keep-out and another one mirrored, and a
# copy with one spare group removed and another moved into the keep-out, and for those
# reasons.
floorplan_check_bad: $(BUILD)/4_place.odb | $(REPORTS)
	$(OPENROAD_PYTHON) tests/cases/floorplan_bad_macro.py $< $(BUILD)/4_place_bad_macro.odb
	! $(OPENROAD_PYTHON) tests/floorplan_check.py $(BUILD)/4_place_bad_macro.odb \
	  > $(REPORTS)/floorplan_check_bad.txt 2>&1
	grep -q "FAIL  keep-out holds 1 instances, e.g. .*u_ch0.u_way1.u_macro" $(REPORTS)/floorplan_check_bad.txt
	grep -q "FAIL  bank u_ch1.u_way0 is R0, planned MX" $(REPORTS)/floorplan_check_bad.txt
	grep -q "FAIL  banks u_ch0.u_way2 and u_ch1.u_way0, .* not back to back" $(REPORTS)/floorplan_check_bad.txt
	$(OPENROAD_PYTHON) tests/cases/floorplan_bad_spare.py $< $(BUILD)/4_place_bad_spare.odb
	! $(OPENROAD_PYTHON) tests/floorplan_check.py $(BUILD)/4_place_bad_spare.odb \
	  > $(REPORTS)/floorplan_check_bad_spare.txt 2>&1
	grep -q "FAIL  [0-9]* spare groups, planned [0-9]*" $(REPORTS)/floorplan_check_bad_spare.txt
	grep -q "FAIL  [0-9]* of [0-9]* points of the logic rows lie over 150 um from a spare group" \
	  $(REPORTS)/floorplan_check_bad_spare.txt
	grep -q "FAIL  spare cell spare_[0-9]*_[0-9]*_[a-z0-9_]* in the keep-out" $(REPORTS)/floorplan_check_bad_spare.txt
	@echo "floorplan check rejected the bad copies as expected"

# BANK PAIR DRC
# Two mirrored 512x64 banks at the floorplan's gap through the kit's deck, about ten minutes
# on four threads. The touching pair must fail.
bank_pair_drc: | $(REPORTS)
	$(PYTHON_EXE) tests/bank_pair_drc.py --gap $(BANK_GAP) --threads $(NUM_CORES) \
	  --run_dir $(BUILD)/bank_pair_drc > $(REPORTS)/bank_pair_drc.txt 2>&1; \
	  status=$$?; tail -n 4 $(REPORTS)/bank_pair_drc.txt; exit $$status

bank_pair_drc_touching: | $(REPORTS)
	! $(PYTHON_EXE) tests/bank_pair_drc.py --gap 0 --threads $(NUM_CORES) \
	  --run_dir $(BUILD)/bank_pair_drc_touching > $(REPORTS)/bank_pair_drc_touching.txt
	grep "markers added by the pair" $(REPORTS)/bank_pair_drc_touching.txt

# LAYOUT PICTURE
layout_image: $(BUILD)/4_place.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(BUILD)/4_place.def | openroad -no_splash -no_init
	$(PYTHON_EXE) flow/layout_image.py --def $(BUILD)/4_place.def --png $(BUILD)/4_place.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
