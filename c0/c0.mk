# revision C0 ren_c0, built by the rules of the Makefile with VARIANT=c0 into build/c0
# Its sources are A0's with B0's reserve patch and C0's zero-idiom patch applied in a copy under build/c0/src,
# and its bench is the locked bench with B0's and C0's bench patches (the copy's design.json is B0's and
# unused), so rtl/ and tb/ do not change.
C0_SRC := build/c0/src
C0_PATCHES := eco/b0-reserve.patch c0/zero.patch
C0_BENCH_PATCHES := eco/b0-bench.patch c0/bench.patch
C0_STAGES := synth floorplan gplace place cts grt route final gds equiv equiv-synth
.PHONY: c0-source $(addsuffix -c0,$(C0_STAGES)) signoff-c0 checks-c0 early-c0 targets-c0 bench-c0 placed-drop-c0 \
	placed-paths-c0
c0-source: $(C0_SRC)/rtl/.applied $(C0_SRC)/tb/.applied

$(C0_SRC)/rtl/.applied: $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		$(C0_PATCHES)
	rm -rf $(C0_SRC)/rtl
	mkdir -p $(C0_SRC)
	cp -r rtl $(C0_SRC)/
	$(foreach patch,$(C0_PATCHES),patch -p1 -s -d $(C0_SRC) < $(patch) &&) true
	touch $@

$(C0_SRC)/tb/.applied: tb/ren_tb.sv design.json $(C0_BENCH_PATCHES)
	rm -rf $(C0_SRC)/tb $(C0_SRC)/design.json
	mkdir -p $(C0_SRC)
	cp -r tb design.json $(C0_SRC)/
	$(foreach patch,$(C0_BENCH_PATCHES),patch -p1 -s -d $(C0_SRC) < $(patch) &&) true
	touch $@

$(addsuffix -c0,$(C0_STAGES)):
	$(MAKE) --no-print-directory VARIANT=c0 $(@:-c0=)

signoff-c0:
	$(MAKE) --no-print-directory VARIANT=c0 signoff-variant

checks-c0:
	$(MAKE) --no-print-directory -k VARIANT=c0 checks-variant

early-c0:
	$(MAKE) --no-print-directory VARIANT=c0 early-variant

targets-c0:
	$(MAKE) --no-print-directory VARIANT=c0 targets-variant

placed-drop-c0:
	$(MAKE) --no-print-directory VARIANT=c0 placed-drop

placed-paths-c0:
	$(MAKE) --no-print-directory VARIANT=c0 placed-paths

bench-c0: c0-source
	signoff run signoff/ren_c0.toml -j $(THREADS) --only design,bench --out build/c0/signoff/bench

ifeq ($(VARIANT),c0)
# synthesis reads the patched copy
$(STAMPS)/synth.sum $(STAMPS)/synth-rtl.sum: $(C0_SRC)/rtl/.applied
$(RTL): $(C0_SRC)/rtl/.applied ;
endif

# own checks: the targets with the spare clusters and the fire entry, four-state reset and scan shift on the
# netlist of the layout, and the proofs of the synthesized and final netlists against C0's sources
ifeq ($(VARIANT),c0)
C0_OUTLINE := the die-area goal of sign-off holds the A0 outline from both sides
variant_targets = python3 flow/check_targets.py $(1) --floorplan $(FLOW_WORK)/floorplan/floorplan.json \
	--settings c0/config.mk --fixed-outline '$(C0_OUTLINE)' --fire-entry

.PHONY: signoff-variant checks-variant early-variant targets-variant equiv-final
# the sign-off runs the bench setting from the patched copy
signoff-variant: $(FINAL_DEF) $(FINAL_GDS) $(C0_SRC)/tb/.applied
	status=0; $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/c0 || status=$$?; \
	$(MAKE) --no-print-directory -k VARIANT=c0 checks-variant || status=1; exit $$status

checks-variant: $(NETLIST) $(FLOW_RESULTS)/3_3_place_gp.def $(FINAL_DEF)
	python3 scripts/xprop.py --netlist $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/xprop-final
	python3 scripts/scan_shift.py $(RETIRE_DIR)/$(TOP).v --out $(BUILD)/checks/scan
	$(call variant_targets,$(FLOW_RESULTS)/3_3_place_gp.def)
	$(call variant_targets,$(FINAL_DEF))
	$(MAKE) --no-print-directory VARIANT=c0 equiv-synth
	$(MAKE) --no-print-directory VARIANT=c0 equiv-final

equiv-final: $(RTL_REFERENCE) $(RETIRE_DIR)/$(TOP).v
	$(call equivalence,$(BUILD)/equiv-final,$(RTL_REFERENCE),$(RETIRE_DIR)/$(TOP).v,$(RTL_SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt)

# the targets at placement, which must fail on a moved outline, a smaller spare budget, a shorter reach, a crack
# cluster short of gates and an entry cut from its tie
targets-variant: $(FLOW_RESULTS)/3_3_place_gp.def
	$(call variant_targets,$<)
	mkdir -p $(BUILD)/checks
	{ ! $(call variant_targets,$<) --settings tests/cases/bad_outline.mk > $(BUILD)/checks/bad_outline.txt; } \
		&& grep '^FAIL frozen die' $(BUILD)/checks/bad_outline.txt
	{ ! $(call variant_targets,$<) --settings tests/cases/bad_spare_area.mk > $(BUILD)/checks/bad_spare_area.txt; } \
		&& grep '^FAIL spare area' $(BUILD)/checks/bad_spare_area.txt
	{ ! $(call variant_targets,$<) --settings tests/cases/bad_spare_reach.mk > $(BUILD)/checks/bad_spare_reach.txt; } \
		&& grep '^FAIL spare reach' $(BUILD)/checks/bad_spare_reach.txt
	sed -f tests/cases/bad_c0_spare_count.sed $< > $(BUILD)/checks/bad_spare_count.def
	{ ! $(call variant_targets,$(BUILD)/checks/bad_spare_count.def) > $(BUILD)/checks/bad_spare_count.txt; } \
		&& grep '^FAIL spare count' $(BUILD)/checks/bad_spare_count.txt
	sed -f tests/cases/bad_c0_entry.sed $< > $(BUILD)/checks/bad_entry.def
	{ ! $(call variant_targets,$(BUILD)/checks/bad_entry.def) > $(BUILD)/checks/bad_entry.txt; } \
		&& grep '^FAIL fire entry' $(BUILD)/checks/bad_entry.txt
	rm $(BUILD)/checks/bad_spare_count.def $(BUILD)/checks/bad_entry.def

early-variant: $(FLOW_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff/c0-early
endif
