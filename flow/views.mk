# HAND-OFF VIEWS
# Views of the final database in one folder, each read back by a tool that uses it. The
# targets start no flow stage, so VIEWS_FINAL can name any database with its GDS and DEF
# beside it.
VIEWS_FINAL ?= $(BUILD)/6_final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORES ?= 3
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func bist shift capture
VIEWS_COMPARE_CORNER ?= slow
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_BAD = $(VIEWS_WORK)/bad
VIEWS_RESULTS = $(VIEWS_DIR)/check.txt
VIEWS_OPENROAD = openroad -no_splash -no_init -exit -threads $(VIEWS_CORES)
VIEWS_ENV = NUM_CORES=$(VIEWS_CORES) OMP_NUM_THREADS=$(VIEWS_CORES) VIEWS_FINAL=$(VIEWS_FINAL) \
  VIEWS_COMPARE_CORNER=$(VIEWS_COMPARE_CORNER)

comma := ,

.PHONY: views views_write views_check views_bad

views:
	@$(MAKE) --no-print-directory views_write
	@$(MAKE) --no-print-directory views_check

# WRITING
# One session per corner, because with several corners loaded the fast model takes the
# slow clock-to-output delays. One session per mode, because each reads the SDC once.
views_write:
	@for file in $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds $(VIEWS_FINAL).def; do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/$(DESIGN).gds
	$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) SIGNOFF_MODE=func CORNERS=$$corner \
	    $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/model_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_MODE=$$mode CORNERS=slow \
	    $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_$$mode.log flow/views_sdc.tcl || exit 1; \
	done

# READ-BACK COMMANDS
# Each takes the folder of the views, so that views_bad can point it at damaged copies.
views_read_gds = $(PYTHON_EXE) flow/views_gds.py $(1)/$(DESIGN).gds --def $(VIEWS_FINAL).def --top $(DESIGN)

views_read_models = mkdir -p $(1)/work && $(VIEWS_ENV) VIEWS_DIR=$(1) VIEWS_WORK=$(1)/work \
  CORNERS="$(VIEWS_CORNERS)" $(VIEWS_OPENROAD) -log $(1)/work/read_models.log flow/views_models.tcl

views_read_netlist = $(YOSYS) -q -l $(1)/work/read_netlist$(2).log -p "read_verilog -lib $(VIEWS_WORK)/cells.v; \
  read_verilog $(1)/$(DESIGN)$(2).v; hierarchy -check -top $(DESIGN); tee -q -o $(1)/work/netlist$(2).stat stat"

views_read_timing = mkdir -p $(1)/work && $(VIEWS_ENV) VIEWS_DIR=$(1) SIGNOFF_MODE=$(2) \
  CORNERS="$(if $(3),$(VIEWS_CORNERS),slow)" VIEWS_SPEF=$(3) \
  $(VIEWS_OPENROAD) -log $(1)/work/read_$(2).log flow/views_netlist.tcl

views_compare = $(PYTHON_EXE) flow/views_compare.py --liberty $(1)/$(DESIGN)_$(VIEWS_COMPARE_CORNER).lib \
  --flat $(VIEWS_WORK)/flat_$(VIEWS_COMPARE_CORNER).txt --out $(1)/$(DESIGN)_$(VIEWS_COMPARE_CORNER)_model_vs_flat.txt

# READING BACK
# Every check runs and records its result, and the target fails at the end if one failed.
# The cell stubs for the netlists come from the LEF of the flow, supply pins included.
define views_step
	@echo "== $(1)"; $(2); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "PASS  $(1)"; else echo "FAIL  $(1)"; fi >> $(VIEWS_RESULTS)

endef

views_check:
	@rm -f $(VIEWS_RESULTS); mkdir -p $(VIEWS_WORK)
	$(PYTHON_EXE) flow/views_stubs.py --lef $(BACKEND_LEF) --out $(VIEWS_WORK)/cells.v
	$(call views_step,gds,$(call views_read_gds,$(VIEWS_DIR)))
	$(call views_step,lef and liberty,$(call views_read_models,$(VIEWS_DIR)))
	$(call views_step,netlist,$(call views_read_netlist,$(VIEWS_DIR),))
	$(call views_step,netlist with supplies,$(call views_read_netlist,$(VIEWS_DIR),_power) && \
	  test "$$(grep -h 'cells$$' $(VIEWS_WORK)/netlist.stat)" = "$$(grep -h 'cells$$' $(VIEWS_WORK)/netlist_power.stat)")
	$(call views_step,spef and sdc func,$(call views_read_timing,$(VIEWS_DIR),func,1))
	$(foreach mode,$(filter-out func,$(VIEWS_MODES)),$(call views_step,sdc $(mode),$(call views_read_timing,$(VIEWS_DIR),$(mode),)))
	$(call views_step,model against flat timing,$(call views_compare,$(VIEWS_DIR)))
	@echo; echo "VIEWS OF $(VIEWS_FINAL) IN $(VIEWS_DIR)"; cat $(VIEWS_RESULTS); ! grep -q "^FAIL" $(VIEWS_RESULTS)

# BAD INPUTS
# Each read-back must fail on a copy of the views in which one file is damaged by the
# given command, or else cut in half.
define views_damaged
	@rm -rf $(VIEWS_BAD)/$(1); mkdir -p $(VIEWS_BAD)/$(1)/work; \
	  for file in $(foreach type,gds lef v lib spef sdc,$(VIEWS_DIR)/*.$(type)); do \
	    ln -s $$(realpath $$file) $(VIEWS_BAD)/$(1)/; done; \
	  rm $(VIEWS_BAD)/$(1)/$(2); \
	  $(or $(3),head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(2)) / 2 ))) $(VIEWS_DIR)/$(2) > $(VIEWS_BAD)/$(1)/$(2)

endef

define views_must_fail
	@$(2) > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then echo "PASS: $(1) read-back failed on a bad input, as it must:"; \
	  grep -v "^\[INFO" $(VIEWS_BAD)/$(1).log | grep . | tail -n 1 | cut -c1-160; \
	else echo "FAIL: $(1) read-back passed on a bad input"; exit 1; fi

endef

views_bad:
	$(call views_damaged,gds,$(DESIGN).gds)
	$(call views_must_fail,gds,$(call views_read_gds,$(VIEWS_BAD)/gds))
	$(call views_damaged,lef,$(DESIGN).lef)
	$(call views_must_fail,lef,$(call views_read_models,$(VIEWS_BAD)/lef))
	$(call views_damaged,lef_layer,$(DESIGN).lef,sed '0$(comma)/LAYER TopMetal2/s//LAYER TopMetal1/')
	$(call views_must_fail,lef_layer,$(call views_read_models,$(VIEWS_BAD)/lef_layer))
	$(call views_damaged,liberty,$(DESIGN)_typ.lib)
	$(call views_must_fail,liberty,$(call views_read_models,$(VIEWS_BAD)/liberty))
	$(call views_damaged,netlist,$(DESIGN).v)
	$(call views_must_fail,netlist,$(call views_read_netlist,$(VIEWS_BAD)/netlist,))
	$(call views_damaged,netlist_power,$(DESIGN)_power.v)
	$(call views_must_fail,netlist_power,$(call views_read_netlist,$(VIEWS_BAD)/netlist_power,_power))
	$(call views_damaged,spef,$(DESIGN)_fast.spef)
	$(call views_must_fail,spef,$(call views_read_timing,$(VIEWS_BAD)/spef,func,1))
	$(call views_damaged,sdc,$(DESIGN)_func.sdc,sed '$$r tests/cases/views_unknown_port.sdc')
	$(call views_must_fail,sdc,$(call views_read_timing,$(VIEWS_BAD)/sdc,func,))
	$(call views_damaged,compare,$(DESIGN)_$(VIEWS_COMPARE_CORNER).lib)
	$(call views_must_fail,compare,$(call views_compare,$(VIEWS_BAD)/compare))
