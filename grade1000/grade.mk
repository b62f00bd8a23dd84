# speed grade 1000, built by the rules of the Makefile with GRADE=1000 into build/g1000
GRADE_STAGES := synth floorplan gplace place cts route final gds equiv equiv-synth
.PHONY: $(addsuffix -1000,$(GRADE_STAGES)) signoff-1000 checks-1000 early-1000
$(addsuffix -1000,$(GRADE_STAGES)):
	$(MAKE) --no-print-directory GRADE=1000 $(@:-1000=)

signoff-1000:
	$(MAKE) --no-print-directory GRADE=1000 signoff-grade

checks-1000:
	$(MAKE) --no-print-directory -k GRADE=1000 checks-grade

early-1000:
	$(MAKE) --no-print-directory GRADE=1000 early-grade

ifneq ($(GRADE),)
# the grade is built in the frozen A0 outline, so its utilization there is its own figure
GRADE_OUTLINE := the die-area goal of sign-off holds the A0 outline from both sides
grade_targets = python3 flow/check_targets.py $(1) --floorplan $(FLOW_WORK)/floorplan/floorplan.json \
	--settings grade$(GRADE)/config.mk --fixed-outline '$(GRADE_OUTLINE)'

.PHONY: signoff-grade checks-grade early-grade
signoff-grade: $(FINAL_DEF) $(FINAL_GDS)
	status=0; $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/g$(GRADE) || status=$$?; \
	$(MAKE) --no-print-directory -k GRADE=$(GRADE) checks-grade || status=1; exit $$status

# four-state reset on the netlists of the layout and of synthesis (the RTL is A0's), scan shift through
# every chain of the layout, and the targets of the floorplan at placement and on the final layout
checks-grade: $(RTL_NETLIST) $(FLOW_RESULTS)/3_3_place_gp.def $(FINAL_DEF)
	python3 scripts/xprop.py --netlist $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/xprop-final
	python3 scripts/scan_shift.py $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/scan
	$(call grade_targets,$(FLOW_RESULTS)/3_3_place_gp.def)
	$(call grade_targets,$(FINAL_DEF))
	python3 scripts/xprop.py --netlist $(RTL_NETLIST) --out $(BUILD)/checks/xprop-synth

# the targets at placement, which must fail on a moved outline, a smaller spare budget and a shorter reach
.PHONY: targets-grade
targets-grade: $(FLOW_RESULTS)/3_3_place_gp.def
	$(call grade_targets,$<)
	! $(call grade_targets,$<) --settings tests/cases/bad_outline.mk > /dev/null
	mkdir -p $(BUILD)/checks
	{ ! $(call grade_targets,$<) --settings tests/cases/bad_spare_area.mk > $(BUILD)/checks/bad_spare_area.txt; } \
		&& grep '^FAIL spare area' $(BUILD)/checks/bad_spare_area.txt
	{ ! $(call grade_targets,$<) --settings tests/cases/bad_spare_reach.mk > $(BUILD)/checks/bad_spare_reach.txt; } \
		&& grep '^FAIL spare reach' $(BUILD)/checks/bad_spare_reach.txt

early-grade: $(FLOW_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff/g$(GRADE)-early
endif
