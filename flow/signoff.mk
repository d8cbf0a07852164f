# SIGN-OFF
# Every stage by its stamps, then the sign-off run in every mode and corner on the final
# design and the own checks on the final database. Each step records its result and the
# recipe goes on, so every check runs. The target fails at the end unless every step passed,
# and a sign-off run that ends in SIGNOFF OPEN reads as OPEN, never as a pass.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FINAL ?= $(BUILD)/6_final
SIGNOFF_FLAGS ?= --record
# Cores for the sign-off run. Its DRC decks, rtl and mutants run side by side; with 8 the
# kit's deck starts at once instead of waiting for a free core. The own checks and views
# beside it, one at a time, take at most 4 more, so the step stays within 15 cores.
SIGNOFF_CORES ?= 8
SIGNOFF_RESULTS = $(SIGNOFF_OUT).results
SIGNOFF_OWN = OWN_DB=$(SIGNOFF_FINAL).odb OWN_CHAINS=$(dir $(SIGNOFF_FINAL))reports/scan_chains.txt

.PHONY: signoff signoff_checks

signoff: all backend
	@$(MAKE) --no-print-directory signoff_checks

define signoff_step
	@echo "== $(1)"; $(2); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "PASS  $(1)"; else echo "FAIL  $(1)"; fi >> $(SIGNOFF_RESULTS)
endef

# signoff_checks starts no flow stage, so it can be pointed at another build with
# SIGNOFF_FINAL. Lines that call make run under make -n too, with -n passed on.
signoff_checks:
	@mkdir -p $(dir $(SIGNOFF_OUT)); rm -f $(SIGNOFF_RESULTS) $(SIGNOFF_OUT).status $(SIGNOFF_OUT).pid

# The sign-off run goes to the background, and the own checks and the views run beside it,
# since none of them reads its results; em_check, which reads its current files, and the
# verdict wait for it. A run that ends without writing its status reads as a failure.
	@{ signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) -D final=$(SIGNOFF_FINAL) \
	    -D build=$(dir $(SIGNOFF_FINAL)) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status.part; mv $(SIGNOFF_OUT).status.part $(SIGNOFF_OUT).status; } & \
	  echo $$! > $(SIGNOFF_OUT).pid; echo "== sign-off run in the background, log $(SIGNOFF_OUT).log"

# The run writes its current files to $(SIGNOFF_OUT)/ir, while em_check reads
# build/signoff/$(DESIGN)/ir when it is given no files. own_checks therefore takes em_check
# as made (-o), and em_check runs on the files of this run once the run has ended.
	$(call signoff_step,own_checks,$(MAKE) --no-print-directory -k own_checks -o em_check $(SIGNOFF_OWN))
	$(call signoff_step,own_bad_inputs,$(MAKE) --no-print-directory -k own_bad_inputs $(SIGNOFF_OWN))
	$(call signoff_step,floorplan_check_final,$(MAKE) --no-print-directory floorplan_check_final $(SIGNOFF_OWN))
	$(call signoff_step,clock_trunk_check,$(MAKE) --no-print-directory clock_trunk_check $(SIGNOFF_OWN))
	$(call signoff_step,clock_trunk_check_bad,$(MAKE) --no-print-directory clock_trunk_check_bad $(SIGNOFF_OWN))
	$(call signoff_step,views,$(MAKE) --no-print-directory views VIEWS_FINAL=$(SIGNOFF_FINAL))
	$(call signoff_step,views_bad,$(MAKE) --no-print-directory views_bad VIEWS_FINAL=$(SIGNOFF_FINAL))

	@while [ ! -f $(SIGNOFF_OUT).status ] && kill -0 $$(cat $(SIGNOFF_OUT).pid) 2>/dev/null; do sleep 30; done; \
	  cat $(SIGNOFF_OUT).log; \
	  verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT).log | tail -n 1); \
	  case "$$(cat $(SIGNOFF_OUT).status 2>/dev/null) $$verdict" in \
	    "0 SIGNOFF PASS"*) echo "PASS  sign-off run: $$verdict" ;; \
	    "0 SIGNOFF OPEN"*) echo "OPEN  sign-off run: $$verdict, misses in signoff/pending" ;; \
	    *) echo "FAIL  sign-off run: $${verdict:-no verdict in $(SIGNOFF_OUT).log}" ;; \
	  esac >> $(SIGNOFF_RESULTS)
	$(call signoff_step,em_check,$(PYTHON) tests/em_check.py $(SIGNOFF_OUT)/ir/VDD.current.csv \
	  $(SIGNOFF_OUT)/ir/VSS.current.csv --database $(SIGNOFF_FINAL).odb --work $(OWN)/em)

	@echo; echo "SIGN-OFF OF $(SIGNOFF_FINAL)"; cat $(SIGNOFF_RESULTS); \
	  echo "sign-off log $(SIGNOFF_OUT).log, own check reports under $(OWN)"; \
	  ! grep -q -v "^PASS" $(SIGNOFF_RESULTS)
