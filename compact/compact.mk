# compact derivative ren_compact, built by the rules of the Makefile with VARIANT=compact into build/compact
COMPACT_STAGES := floorplan gplace place cts grt route final gds equiv
.PHONY: $(addsuffix -compact,$(COMPACT_STAGES)) signoff-compact checks-compact early-compact targets-compact \
	placed-drop-compact
$(addsuffix -compact,$(COMPACT_STAGES)):
	$(MAKE) --no-print-directory VARIANT=compact $(@:-compact=)

signoff-compact:
	$(MAKE) --no-print-directory VARIANT=compact signoff-variant

checks-compact:
	$(MAKE) --no-print-directory -k VARIANT=compact checks-variant

early-compact:
	$(MAKE) --no-print-directory VARIANT=compact early-variant

targets-compact:
	$(MAKE) --no-print-directory VARIANT=compact targets-variant

placed-drop-compact:
	$(MAKE) --no-print-directory VARIANT=compact placed-drop

ifeq ($(VARIANT),compact)
# the outline was sized at 55% starting utilization (architecture, section Compact derivative)
COMPACT_UTILIZATION := 55
variant_targets = python3 flow/check_targets.py $(1) --floorplan $(FLOW_WORK)/floorplan/floorplan.json \
	--settings compact/config.mk --utilization $(COMPACT_UTILIZATION)

.PHONY: signoff-variant checks-variant early-variant targets-variant
signoff-variant: $(FINAL_DEF) $(FINAL_GDS)
	status=0; $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/compact || status=$$?; \
	$(MAKE) --no-print-directory -k VARIANT=compact checks-variant || status=1; exit $$status

# four-state reset on the netlist of the layout (the netlist of synthesis is A0's, checked by A0's rules), scan
# shift through every chain of the layout, and the targets at placement and on the final layout
checks-variant: $(FLOW_RESULTS)/3_3_place_gp.def $(FINAL_DEF)
	python3 scripts/xprop.py --netlist $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/xprop-final
	python3 scripts/scan_shift.py $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/scan
	$(call variant_targets,$(FLOW_RESULTS)/3_3_place_gp.def)
	$(call variant_targets,$(FINAL_DEF))

# the targets at placement, which must fail on a moved outline and on a moved keep-out
targets-variant: $(FLOW_RESULTS)/3_3_place_gp.def
	$(call variant_targets,$<)
	mkdir -p $(BUILD)/checks
	{ ! $(call variant_targets,$<) --settings tests/cases/bad_compact_outline.mk > $(BUILD)/checks/bad_outline.txt; } \
		&& grep '^FAIL frozen die' $(BUILD)/checks/bad_outline.txt
	{ ! $(call variant_targets,$<) --settings tests/cases/bad_compact_keepout.mk > $(BUILD)/checks/bad_keepout.txt; } \
		&& grep '^FAIL frozen keep-out' $(BUILD)/checks/bad_keepout.txt

early-variant: $(FLOW_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff/compact-early
endif
