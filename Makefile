SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth

# GRADE=1000 builds the speed grade with the rules below, from its own design
# description, constraints and flow settings in grade1000/, into build/g1000;
# VARIANT=compact builds the compact derivative from compact/ into build/compact,
# and VARIANT=c0 revision C0 from c0/ into build/c0
GRADE ?=
VARIANT ?=
VARIANT_DIR := $(if $(VARIANT),$(VARIANT),$(if $(GRADE),grade$(GRADE)))
DESIGN_JSON := $(if $(VARIANT_DIR),$(VARIANT_DIR)/design.json,design.json)
SIGNOFF_CONFIG := $(if $(VARIANT),signoff/ren_$(VARIANT).toml,$(if $(GRADE),signoff/ren_$(GRADE).toml,signoff/ren.toml))
BUILD := $(if $(VARIANT),build/$(VARIANT),$(if $(GRADE),build/g$(GRADE),build))

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
signoff_file = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["files"]["$(1)"])' 2>/dev/null || echo $(2))

TOP := $(call design,d["top"])
RTL := $(call design," ".join(d["files"]))
SDC := $(call design,d["flow"]["sdc"][0])
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
BENCH_PLUSARGS := $(call design," ".join(d["bench"]["plusargs"]))
CLOCKS := $(call design," ".join(c["port"] for c in d["clocks"]))
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])

# the layouts are built from the netlist of the sources before the retire mend, which each layout then takes
# by ECO on its routed database; sign-off compares the result with the synthesis of the RTL as it stands
NETLIST := $(if $(filter compact,$(VARIANT)),build,$(BUILD))/synth/$(TOP).v
RTL_NETLIST := $(call signoff_file,synth,build/synth-rtl/$(TOP).v)
FINAL_DEF := $(call signoff_file,def,build/flow/$(TOP)_final.def)
FINAL_GDS := $(call signoff_file,gds,build/flow/$(TOP).gds)
SYNTH_DIR := $(patsubst %/,%,$(dir $(NETLIST)))
RTL_SYNTH_DIR := $(patsubst %/,%,$(dir $(RTL_NETLIST)))
STAMPS := $(BUILD)/stamps

# an empty NUM_CKPT keeps the default of the RTL
NUM_CKPT ?=
SYNTH_PARAMETERS := $(if $(NUM_CKPT),NUM_CKPT=$(NUM_CKPT))

ifneq ($(VARIANT_DIR),)
FLOW_WORK := $(BUILD)/flow
FLOW_CONFIG := $(CURDIR)/$(VARIANT_DIR)/config.mk
endif
include tools/tools.mk

# the ECO, hand-off and picture scripts and the target check read a layout and never make one
FLOW_INPUTS := $(shell find flow constraints -type f -not -path '*/__pycache__/*' -not -path 'flow/eco/*' \
	-not -path 'flow/handoff*' -not -name 'picture*' -not -name check_targets.py -not -name eco_room.tcl \
	2>/dev/null | sort) tools/tools.mk \
	$(if $(VARIANT_DIR),$(shell find $(VARIANT_DIR) -type f -not -name grade.mk -not -name compact.mk \
	-not -name c0.mk -not -name '*.patch' -not -name design.json | sort))

# content stamps
# a stamp file is rewritten only when the contents or settings change, so a stage that depends on it by date
# is redone on a change of content and never on a touched file
# $(1) files, $(2) settings
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo 'settings: $(2)'; } > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
.PHONY: synth synth-rtl
synth: $(NETLIST)
synth-rtl: $(RTL_NETLIST)

# sources of the layouts' netlists
LAYOUT_SRC := $(if $(filter compact,$(VARIANT)),build,$(BUILD))/layout-src
LAYOUT_RTL := $(addprefix $(LAYOUT_SRC)/rtl/,$(notdir $(RTL)))

$(LAYOUT_SRC)/rtl/.applied: $(RTL) eco/retire.patch
	rm -rf $(LAYOUT_SRC)
	mkdir -p $(LAYOUT_SRC)/rtl
	cp $(RTL) $(LAYOUT_SRC)/rtl/
	patch -R -p1 -s -d $(LAYOUT_SRC) < eco/retire.patch
	touch $@

ifeq ($(VARIANT),compact)
# the derivative is A0's netlist, which A0's rules make
$(NETLIST): FORCE
	$(MAKE) --no-print-directory VARIANT= synth

$(RTL_NETLIST): FORCE
	$(MAKE) --no-print-directory VARIANT= synth-rtl
else
$(STAMPS)/synth.sum: $(LAYOUT_SRC)/rtl/.applied FORCE
	$(call content_stamp,$(DESIGN_JSON) $(LAYOUT_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_PARAMETERS) $(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth.sum
	rm -rf $(NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	$(call synthesize,$(SYNTH_DIR),$(SDC),$(TOP),$(SYNTH_PARAMETERS),$(LAYOUT_RTL)) || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(SYNTH_DIR))

$(STAMPS)/synth-rtl.sum: FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_PARAMETERS) $(SYNTH_VERSION))

$(RTL_NETLIST): $(STAMPS)/synth-rtl.sum
	rm -rf $(RTL_SYNTH_DIR)
	mkdir -p $(RTL_SYNTH_DIR)/reports
	$(call synthesize,$(RTL_SYNTH_DIR),$(SDC),$(TOP),$(SYNTH_PARAMETERS),$(RTL)) || { tail -n 40 $(RTL_SYNTH_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(RTL_SYNTH_DIR))
endif

# place and route
.PHONY: floorplan gplace place cts route final gds
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
gplace: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_INPUTS),$(FLOW_VERSION))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_stage,1_synth floorplan)

$(STAMPS)/gplace.sum: $(STAMPS)/floorplan.sum FORCE
	$(call content_stamp,$< $(FLOW_INPUTS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.sum | $(FLOW_RESULTS)/2_floorplan.odb
	$(call flow_stage,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)

$(STAMPS)/place.sum: $(STAMPS)/gplace.sum FORCE
	$(call content_stamp,$< $(FLOW_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place.sum | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_stage,3_4_place_resized 3_5_place_dp 3_place 3_place.sdc)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call content_stamp,$< $(FLOW_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum | $(FLOW_RESULTS)/3_place.odb
	$(call flow_stage,cts)

# global route alone, a trial on the tree's database that the route stage redoes
.PHONY: grt
grt: $(FLOW_RESULTS)/4_cts.odb
	$(call flow_stage,5_1_grt)

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call content_stamp,$< $(FLOW_INPUTS))

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route.sum | $(FLOW_RESULTS)/4_cts.odb
	$(call flow_stage,route)

$(STAMPS)/final.sum: $(STAMPS)/route.sum FORCE
	$(call content_stamp,$< $(FLOW_INPUTS))

$(FLOW_RESULTS)/6_final.def: $(STAMPS)/final.sum | $(FLOW_RESULTS)/5_route.odb
	$(call flow_stage,finish)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.def ;

$(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.odb ;

# the files that sign-off reads come from the retire ECO and its proof
RETIRE_DIR := $(BUILD)/retire

$(FINAL_DEF): $(RETIRE_DIR)/$(TOP).gds $(RETIRE_DIR)/equiv/run.log
	mkdir -p $(@D)
	cp $(RETIRE_DIR)/$(TOP).def $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(call flow_stage,gds)

$(FINAL_GDS): $(RETIRE_DIR)/$(TOP).gds $(RETIRE_DIR)/equiv/run.log
	mkdir -p $(@D)
	cp $(RETIRE_DIR)/$(TOP).gds $@

# views of the placed design
$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call write_def,$<,$@)

$(FLOW_RESULTS)/3_3_place_gp.v: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call write_netlist,$<,$@)

# equivalence
REFERENCE := $(SYNTH_DIR)/reference/$(TOP).v
EQUIV_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v
# a variant that shares A0's synthesis keeps its own proofs in its build folder
EQUIV_DIR := $(if $(VARIANT),$(BUILD)/equiv,$(SYNTH_DIR)/equiv)

$(REFERENCE): $(NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(SYNTH_PARAMETERS),$(LAYOUT_RTL),$(SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

# the RTL as it stands, for the proofs of the layouts after the retire ECO
RTL_REFERENCE := $(RTL_SYNTH_DIR)/reference/$(TOP).v

$(RTL_REFERENCE): $(RTL_NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(SYNTH_PARAMETERS),$(RTL),$(RTL_SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

.PHONY: equiv equiv-synth equiv-mutant
equiv: $(REFERENCE) $(EQUIV_NETLIST)
	$(call equivalence,$(EQUIV_DIR),$(REFERENCE),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt)

equiv-synth: $(REFERENCE) $(NETLIST)
	$(call equivalence,$(SYNTH_DIR)/equiv-synth,$(REFERENCE),$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt)

# the check must fail on a netlist with one gate changed
equiv-mutant: $(REFERENCE) $(NETLIST)
	$(call equivalence_mutant,$(SYNTH_DIR)/equiv-mutant,$(REFERENCE),$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt)

# function
.PHONY: bench model sim
bench:
	signoff run signoff/ren.toml -j $(THREADS) --only design,bench --out build/signoff/bench

model:
	python3 model/ren_model.py selftest

SEED ?= 1
sim:
	mkdir -p build/sim
	$(call cell_models,build/sim/cells.v)
	printf '%s\n' build/sim/cells.v $(RTL) $(wildcard sim/*.sv) $(BENCH_FILES) > build/sim/$(BENCH_TOP).f
	$(call simulate,build/sim/$(BENCH_TOP).f,$(BENCH_TOP),$(SEED),$(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS)) | tee build/sim/run.log
	tail -n 1 build/sim/run.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' build/sim/run.log

# sign-off of revisions A0 and B0, the speed grade, its revision A1, the compact derivative and revision C0,
# each with the own checks beside it; the four parts that share no build run side by side, each logged in
# build/signoff/parts, after A0's two syntheses and the reference of its RTL, which A0, B0 and the derivative read
# Their layouts, ECOs and own checks overlap, but one sign-off runs at a time: three at once took more than
# the machine's 47 GB, and the kernel ended one (run clean-15a)
# SIGNOFF_FLAGS=--record writes the figures of the runs into runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_RUN = mkdir -p build/signoff && flock build/signoff/.run.lock signoff run
SIGNOFF_PARTS := a0-b0 grade compact c0
PARTS_DIR := build/signoff/parts
.PHONY: signoff signoff-a0 signoff-b0 checks checks-b0 $(addprefix signoff-part-,$(SIGNOFF_PARTS))
signoff:
	$(MAKE) --no-print-directory synth synth-rtl $(RTL_REFERENCE)
	rm -rf $(PARTS_DIR)
	mkdir -p $(PARTS_DIR)
	$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-part-,$(SIGNOFF_PARTS)) || true
	@for config in a0 b0 g1000 a1 compact c0; do \
		echo "$$config: $$(grep -h '^SIGNOFF ' $(PARTS_DIR)/$$config.log | tail -n 1), exit $$(cat $(PARTS_DIR)/$$config.exit 2>/dev/null || echo none)"; \
	done
	@for config in a0 b0 g1000 a1 compact c0; do [ "$$(cat $(PARTS_DIR)/$$config.exit 2>/dev/null)" = 0 ] || exit 1; done

# $(1) configuration, $(2) target
signoff_part = status=0; $(MAKE) --no-print-directory $(2) > $(PARTS_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(PARTS_DIR)/$(1).exit; echo "$(1): exit $$status"

signoff-part-a0-b0:
	@$(call signoff_part,a0,signoff-a0); $(call signoff_part,b0,signoff-b0)

signoff-part-grade:
	@$(call signoff_part,g1000,signoff-1000); $(call signoff_part,a1,signoff-a1)

signoff-part-compact:
	@$(call signoff_part,compact,signoff-compact)

signoff-part-c0:
	@$(call signoff_part,c0,signoff-c0)

signoff-a0: $(FINAL_DEF) $(FINAL_GDS)
	status=0; $(SIGNOFF_RUN) signoff/ren.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=$$?; \
	$(MAKE) --no-print-directory -k checks || status=1; exit $$status

checks: $(RTL_NETLIST) $(FLOW_RESULTS)/3_3_place_gp.def $(FINAL_DEF) $(RETIRE_DIR)/mutant/rejected
	python3 scripts/xprop.py
	python3 scripts/scan_shift.py $(RETIRE_DIR)/$(TOP).v
	python3 flow/check_targets.py $(FLOW_RESULTS)/3_3_place_gp.def
	python3 flow/check_targets.py $(FINAL_DEF)
	python3 scripts/xprop.py --netlist $(RTL_NETLIST)

# worst path of each class at SS, on the layout and parasitics of a sign-off run
PATHS_SIGNOFF ?= build/signoff/$(if $(VARIANT),$(VARIANT),$(if $(GRADE),g$(GRADE),full))
.PHONY: paths
paths:
	test -s $(PATHS_SIGNOFF)/layout/final.odb && test -s $(PATHS_SIGNOFF)/parasitics/SS.spef && test -s $(SYNTH_DIR)/libraries.txt
	{ cat $(SYNTH_DIR)/libraries.txt; ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{RVT,SLVT}_SS_nldm_220123.lib; } \
		> $(PATHS_SIGNOFF)/paths_libraries.txt
	PATHS_DB=$(PATHS_SIGNOFF)/layout/final.odb PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/SS.spef PATHS_SDC=$(SDC) \
		PATHS_LIBS=$(PATHS_SIGNOFF)/paths_libraries.txt PATHS_OUT=$(PATHS_SIGNOFF)/paths_ss.txt \
		openroad -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(PATHS_SIGNOFF)/paths.log 2>&1 \
		|| { tail -n 20 $(PATHS_SIGNOFF)/paths.log; exit 1; }
	cat $(PATHS_SIGNOFF)/paths_ss.txt

# the same on the tree's database before routing, with wires estimated from the placement, in the router's
# own session because it wrote the database
.PHONY: placed-paths
placed-paths: $(FLOW_RESULTS)/4_cts.odb $(NETLIST)
	mkdir -p $(BUILD)/checks
	{ cat $(SYNTH_DIR)/libraries.txt; ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{RVT,SLVT}_SS_nldm_220123.lib; } \
		> $(BUILD)/checks/paths_libraries.txt
	PATHS_DB=$(abspath $(FLOW_RESULTS)/4_cts.odb) PATHS_SDC=$(abspath $(SDC)) PATHS_LIBS=$(abspath $(BUILD)/checks/paths_libraries.txt) \
		PATHS_OUT=$(abspath $(BUILD)/checks/placed_paths_ss.txt) $(flow) run RUN_SCRIPT=$(abspath scripts/path_classes.tcl) \
		RUN_LOG_NAME_STEM=placed_paths > $(BUILD)/checks/placed_paths.log 2>&1 || { tail -n 20 $(BUILD)/checks/placed_paths.log; exit 1; }
	cat $(BUILD)/checks/placed_paths_ss.txt

# the static drop of the placed design at the workload's power, on the tree's database before routing
.PHONY: placed-drop
placed-drop: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(BUILD)/checks
	$(flow) run RUN_SCRIPT=$(abspath flow/placed_drop.tcl) RUN_LOG_NAME_STEM=placed_drop > $(BUILD)/checks/placed_drop.log 2>&1 \
		|| { tail -n 20 $(BUILD)/checks/placed_drop.log; exit 1; }
	grep -E '^(Net|Total power|Percentage drop)' $(BUILD)/checks/placed_drop.log

# continuous integration
# each step leaves pass or fail in build/ci; a step whose prerequisite failed leaves nothing and counts as failed
# four steps run at a time, so that the others fit beside A0's bench with coverage and mutants, the longest
CI_DIR := build/ci
CI_STEPS := signoff-bench signoff-b0-bench model synth gplace equivalence early targets \
	signoff-1000-design gplace-1000 early-1000 targets-1000 signoff-a1-bench \
	signoff-compact-design gplace-compact early-compact targets-compact \
	signoff-c0-bench gplace-c0 early-c0 targets-c0 equivalence-c0
run_step = start=$$SECONDS; \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo pass > $(CI_DIR)/$(1).result; echo "pass: $(1) ($$((SECONDS - start)) s)"; \
	else echo fail > $(CI_DIR)/$(1).result; echo "FAIL: $(1) ($$((SECONDS - start)) s)"; tail -n 30 $(CI_DIR)/$(1).log; exit 1; fi

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 4 ci-steps || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); [ -e $(CI_DIR)/$$step.result ] || echo "FAIL: $$step did not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci-signoff-bench:
	@$(call run_step,signoff-bench,signoff run signoff/ren.toml -j $(THREADS) --only lock$(,)design$(,)bench$(,)mutants$(,)coverage --out $(CI_DIR)/signoff)

ci-signoff-b0-bench:
	@$(call run_step,signoff-b0-bench,$(MAKE) --no-print-directory b0-source && \
		signoff run signoff/ren_b0.toml -j $(THREADS) --only design$(,)bench --out $(CI_DIR)/signoff-b0)

ci-model:
	@$(call run_step,model,$(MAKE) --no-print-directory model)

ci-synth:
	@$(call run_step,synth,$(MAKE) --no-print-directory synth)

ci-gplace: ci-synth
	@$(call run_step,gplace,$(MAKE) --no-print-directory gplace $(FLOW_RESULTS)/3_3_place_gp.def)

ci-equivalence: ci-gplace
	@$(call run_step,equivalence,$(MAKE) --no-print-directory equiv)

ci-early: ci-gplace
	@$(call run_step,early,signoff run signoff/ren.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(CI_DIR)/early)

ci-targets: ci-gplace
	@$(call run_step,targets,python3 flow/check_targets.py $(FLOW_RESULTS)/3_3_place_gp.def && \
		! python3 flow/check_targets.py $(FLOW_RESULTS)/3_3_place_gp.def --settings tests/cases/bad_outline.mk && \
		! python3 flow/check_targets.py $(FLOW_RESULTS)/3_3_place_gp.def --settings tests/cases/bad_keepout.mk)

# the speed grade: its lock and design description, placement, early sign-off and targets
G1000_PLACED := build/g1000/flow/results/asap7/ren/base/3_3_place_gp.def

ci-signoff-1000-design:
	@$(call run_step,signoff-1000-design,signoff run signoff/ren_1000.toml -j $(THREADS) --only lock$(,)design --out $(CI_DIR)/signoff-1000)

ci-gplace-1000:
	@$(call run_step,gplace-1000,$(MAKE) --no-print-directory GRADE=1000 gplace $(G1000_PLACED))

ci-early-1000: ci-gplace-1000
	@$(call run_step,early-1000,signoff run signoff/ren_1000.toml -j $(THREADS) --early $(G1000_PLACED) --out $(CI_DIR)/early-1000)

ci-targets-1000: ci-gplace-1000
	@$(call run_step,targets-1000,$(MAKE) --no-print-directory GRADE=1000 targets-grade)

# revision A1 of the grade: its lock and design description and the testbench on the patched sources
ci-signoff-a1-bench:
	@$(call run_step,signoff-a1-bench,$(MAKE) --no-print-directory a1-source && \
		signoff run signoff/ren_1000_a1.toml -j $(THREADS) --only lock$(,)design$(,)bench --out $(CI_DIR)/signoff-a1)

# the compact derivative: its lock and design description, placement, early sign-off and targets
COMPACT_PLACED := build/compact/flow/results/asap7/ren/base/3_3_place_gp.def

ci-signoff-compact-design:
	@$(call run_step,signoff-compact-design,signoff run signoff/ren_compact.toml -j $(THREADS) --only lock$(,)design --out $(CI_DIR)/signoff-compact)

ci-gplace-compact: ci-synth
	@$(call run_step,gplace-compact,$(MAKE) --no-print-directory VARIANT=compact gplace $(COMPACT_PLACED))

ci-early-compact: ci-gplace-compact
	@$(call run_step,early-compact,signoff run signoff/ren_compact.toml -j $(THREADS) --early $(COMPACT_PLACED) --out $(CI_DIR)/early-compact)

ci-targets-compact: ci-gplace-compact
	@$(call run_step,targets-compact,$(MAKE) --no-print-directory VARIANT=compact targets-variant)

# revision C0: its lock, design description and bench on its sources, placement, early sign-off, targets and
# the proof of the placed netlist
C0_PLACED := build/c0/flow/results/asap7/ren/base/3_3_place_gp.def

# the sources are made once ahead of the steps that read them
.PHONY: ci-c0-source
ci-c0-source:
	@$(MAKE) --no-print-directory c0-source > $(CI_DIR)/c0-source.log 2>&1 || true

ci-signoff-c0-bench: ci-c0-source
	@$(call run_step,signoff-c0-bench,$(MAKE) --no-print-directory c0-source && \
		signoff run signoff/ren_c0.toml -j $(THREADS) --only lock$(,)design$(,)bench --out $(CI_DIR)/signoff-c0)

ci-gplace-c0: ci-c0-source
	@$(call run_step,gplace-c0,$(MAKE) --no-print-directory VARIANT=c0 gplace $(C0_PLACED))

ci-early-c0: ci-gplace-c0
	@$(call run_step,early-c0,signoff run signoff/ren_c0.toml -j $(THREADS) --early $(C0_PLACED) --out $(CI_DIR)/early-c0)

ci-targets-c0: ci-gplace-c0
	@$(call run_step,targets-c0,$(MAKE) --no-print-directory VARIANT=c0 targets-variant)

ci-equivalence-c0: ci-gplace-c0
	@$(call run_step,equivalence-c0,$(MAKE) --no-print-directory VARIANT=c0 equiv)

, := ,
include eco/source.mk
include eco/a1-source.mk
include eco/layout.mk
include eco/retire.mk
include eco/signoff.mk
include eco/trials.mk
include flow/handoff.mk
include flow/picture.mk
include grade1000/grade.mk
include compact/compact.mk
include c0/c0.mk
include eco/a1.mk
