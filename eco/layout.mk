# layout ECOs of revision B0 on the routed A0 database
ifndef ECO_LAYOUT_INCLUDED
ECO_LAYOUT_INCLUDED := 1

# simply expanded, because the ECO stages run the flow with a results folder of their own
A0_ODB ?= $(FLOW_RESULTS)/6_final.odb
A0_ODB := $(A0_ODB)
A0_SDC := $(A0_ODB:.odb=.sdc)
B0_WORK ?= build/b0
ECO1_NETLIST ?= $(B0_WORK)/reserve/synth/$(TOP).v
ECO2_NETLIST ?= $(B0_WORK)/synth/$(TOP).v
ECO_LIBERTY = $$$$(cat $(SYNTH_DIR)/libraries.txt) \
	$(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# the first ECO takes the reserve alone, the second both changes as in b0-synth
$(B0_WORK)/reserve/src/.applied: $(RTL) eco/b0-reserve.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 -s -d $(@D) < eco/b0-reserve.patch
	touch $@

$(B0_WORK)/synth/$(TOP).v:
	$(MAKE) --no-print-directory -f Makefile b0-synth

# probe copies bring the signals that the change reads or replaces out to ports
$(B0_WORK)/probe/a0/src/.applied: $(RTL) flow/eco/probe.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	python3 flow/eco/probe.py $(@D)/rtl
	touch $@

$(B0_WORK)/probe/reserve/src/.applied: $(B0_WORK)/reserve/src/.applied flow/eco/probe.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(<D)/rtl $(@D)/
	python3 flow/eco/probe.py $(@D)/rtl
	touch $@

$(B0_WORK)/%/synth/$(TOP).v: $(B0_WORK)/%/src/.applied
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	$(call synthesize,$(@D),$(SDC),$(TOP),,$(addprefix $(<D)/,$(RTL))) || { tail -n 40 $(@D)/synth.log; exit 1; }

$(B0_WORK)/%/synth/reference/$(TOP).v: $(B0_WORK)/%/synth/$(TOP).v
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),,$(addprefix $(B0_WORK)/$*/src/,$(RTL)),$(<D)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

.PHONY: eco1 eco2
eco1: $(B0_WORK)/eco1/$(TOP).gds $(B0_WORK)/eco1/equiv/run.log
eco2: $(B0_WORK)/eco2/$(TOP).gds $(B0_WORK)/eco2/equiv/run.log

# $(1) ECO folder, $(2) start database, $(3) start SDC, $(4) netlist of the changed sources,
# $(5) probe netlist of the old sources, $(6) probe netlist of the changed sources, $(7) replaced signals,
# $(8) synthesis folder of the changed sources, $(9) gates SIGNAL=TERM (the new signal is the old one and TERM)
define eco_stage
$(1)/start.v: $(2)
	mkdir -p $(1)/reports
	$$(call write_netlist,$(2),$$@)

$(1)/patch.tcl: $(1)/start.v $(4) $(5) $(6) flow/eco/patch.py
	python3 flow/eco/patch.py --layout $(1)/start.v --probe-old $(5) --probe-new $(6) --target $(4) \
		--liberty $(ECO_LIBERTY) $(addprefix --signal ,$(7)) $(addprefix --gate ,$(9)) --prefix $(notdir $(1)) \
		--tcl $$@ --summary $(1)/reports/patch.json

$(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb $(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb \
$(1)/$(TOP).gds: FLOW_WORK = $(1)/flow
$(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb $(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb \
$(1)/$(TOP).gds: NETLIST = $(4)

# patch, placement of the new cells and global route of the touched nets
$(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb: $(1)/patch.tcl flow/eco/apply.tcl
	mkdir -p $$(@D)
	for stage in eco_start 5_1_grt 5_route 6_1_fill 6_final; do cp $(3) $$(@D)/$$$$stage.sdc; done
	ln -sf $(abspath $(2)) $$(@D)/eco_start.odb
	PATCH_TCL=$(abspath $(1)/patch.tcl) REPORTS=$(abspath $(1)/reports) \
		END_ODB=$$(abspath $$@) $$(flow) run RUN_SCRIPT=$(abspath flow/eco/apply.tcl) RUN_LOG_NAME_STEM=eco_apply \
		> $(1)/apply.log 2>&1 || { tail -n 30 $(1)/apply.log; exit 1; }

$(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb: $(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb flow/eco/route.tcl
	START_ODB=$$(abspath $$<) REPORTS=$(abspath $(1)/reports) END_ODB=$$(abspath $$@) \
		$$(flow) run RUN_SCRIPT=$(abspath flow/eco/route.tcl) RUN_LOG_NAME_STEM=eco_route \
		> $(1)/route.log 2>&1 || { tail -n 30 $(1)/route.log; exit 1; }

$(1)/$(TOP).gds: $(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb
	$$(call flow_stage,6_report gds)
	for view in odb def v spef gds; do cp $(1)/flow/results/asap7/$(TOP)/base/6_final.$$$$view $(1)/$(TOP).$$$$view; done
	python3 flow/eco/compare.py --start-def $(2:.odb=.def) --end-def $(1)/$(TOP).def > $(1)/reports/cells.txt
	python3 scripts/scan_shift.py $(1)/$(TOP).v --out $(1)/scan > $(1)/reports/scan.txt 2>&1 || { tail -n 20 $(1)/reports/scan.txt; exit 1; }

$(1)/equiv/run.log: $(1)/$(TOP).gds $(8)/reference/$(TOP).v
	rm -rf $(1)/equiv
	$$(call equivalence,$(1)/equiv,$(8)/reference/$(TOP).v,$(1)/$(TOP).v,$(8)/stages,$(8)/libraries.txt)
endef

$(eval $(call eco_stage,$(B0_WORK)/eco1,$(A0_ODB),$(A0_SDC),$(ECO1_NETLIST),$(B0_WORK)/probe/a0/synth/$(TOP).v,$(B0_WORK)/probe/reserve/synth/$(TOP).v,fire,$(B0_WORK)/reserve/synth,fire=reserve_ok))

endif
