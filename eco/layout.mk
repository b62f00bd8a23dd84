# layout ECOs of revision B0 on the routed A0 database
ifndef ECO_LAYOUT_INCLUDED
ECO_LAYOUT_INCLUDED := 1

include tools/eco.mk

# simply expanded, because the ECO stages run the flow with a results folder of their own
A0_ODB ?= build/retire/$(TOP).odb
A0_ODB := $(A0_ODB)
B0_WORK ?= build/b0
ECO_GATE_PS := 150
ECO_LIMIT := 300
ECO_SEQ_LIBERTY = $(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# the first ECO is proved against the reserve alone, the second against both changes
$(B0_WORK)/reserve/src/.applied: $(RTL) eco/b0-reserve.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 -s -d $(@D) < eco/b0-reserve.patch
	touch $@

$(B0_WORK)/reserve/reference/$(TOP).v: $(B0_WORK)/reserve/src/.applied $(NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),,$(addprefix $(B0_WORK)/reserve/src/,$(RTL)),$(SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

# the reference reads the RTL patches alone, so that a change of the testbench redoes no ECO
$(B0_WORK)/rtl/src/.applied: $(RTL) eco/b0-reserve.patch eco/b0-zero.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 -s -d $(@D) < eco/b0-reserve.patch
	patch -p1 -s -d $(@D) < eco/b0-zero.patch
	touch $@

$(B0_WORK)/reference/$(TOP).v: $(B0_WORK)/rtl/src/.applied $(NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),,$(addprefix $(B0_WORK)/rtl/src/,$(RTL)),$(SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

.PHONY: eco1 eco2
eco1: $(B0_WORK)/eco1/$(TOP).gds $(B0_WORK)/eco1/equiv/run.log
eco2: $(B0_WORK)/eco2/$(TOP).gds $(B0_WORK)/eco2/equiv/run.log

# $(1) ECO folder, $(2) start database, with its netlist and constraints beside it, $(3) splice specification,
# $(4) gate module source, $(5) gate module, $(6) reference of the patched sources, $(7) equivalence check,
# $(8) stages of the synthesis that guide the check, if not those of the start netlist, $(9) time for the gates,
# if not ECO_GATE_PS
# each step is redone when the content of its inputs changes
define eco_stage
$(1)/stamps/gates.sum: FORCE
	$$(call content_stamp,$(4) tools/eco_gates.tcl tools/eco.mk,$(5) $(if $(9),$(9),$(ECO_GATE_PS)) $(SYNTH_VERSION))

$(1)/gates.v: $(1)/stamps/gates.sum
	$$(call eco_gates,$$@,$(5),$(4),$(if $(9),$(9),$(ECO_GATE_PS)))

$(1)/stamps/splice.sum: $(1)/gates.v $(2:.odb=.v) FORCE
	$$(call content_stamp,$(2:.odb=.v) $(1)/gates.v $(3) flow/eco/splice.py flow/eco/netlist.py)

$(1)/stamps/layout.sum: $(1)/stamps/splice.sum FORCE
	$$(call content_stamp,$$< flow/eco/apply.tcl flow/eco/route.tcl flow/eco/compare.py,$(FLOW_VERSION))

# the gates go into a copy of the start netlist, which is proved equal to the patched sources before any layout work
$(1)/eco.v $(1)/patch.tcl &: $(1)/stamps/splice.sum
	mkdir -p $(1)/reports
	python3 flow/eco/splice.py --layout $(2:.odb=.v) --gates $(1)/gates.v --spec $(3) --prefix $(notdir $(1)) \
		--liberty $$$$(cat $(SYNTH_DIR)/libraries.txt) $(ECO_SEQ_LIBERTY) --netlist $(1)/eco.v --tcl $(1)/patch.tcl \
		--summary $(1)/reports/splice.json

# a proof that does not pass leaves run.failed.log in place of run.log, so that a later make proves again
$(1)/prove/run.log: $(1)/eco.v $(6)
	rm -rf $(1)/prove
	( $$(call $(7),$(1)/prove,$(6),$(1)/eco.v,$(if $(8),$(8),$(SYNTH_DIR)/stages),$(SYNTH_DIR)/libraries.txt) ) \
		|| { [ ! -e $$@ ] || mv $$@ $(1)/prove/run.failed.log; exit 1; }

$(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb $(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb \
$(1)/$(TOP).gds: private FLOW_WORK = $(1)/flow
# the flow's configuration lays out the floorplan figures of the netlist that it is given, so the ECO runs
# are given the A0 netlist, whose figures the target check reads

# the database edits, placement of the new cells and global route of the touched nets
$(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb: $(1)/stamps/layout.sum $(1)/prove/run.log
	mkdir -p $$(@D)
	for stage in eco_start 5_1_grt 5_route 6_1_fill 6_final; do cp $(2:.odb=.sdc) $$(@D)/$$$$stage.sdc; done
	ln -sf $(abspath $(2)) $$(@D)/eco_start.odb
	ECO_NAME=$(notdir $(1)) PATCH_TCL=$(abspath $(1)/patch.tcl) REPORTS=$(abspath $(1)/reports) \
		END_ODB=$$(abspath $$@) $$(flow) run RUN_SCRIPT=$(abspath flow/eco/apply.tcl) RUN_LOG_NAME_STEM=eco_apply \
		> $(1)/apply.log 2>&1 || { tail -n 30 $(1)/apply.log; exit 1; }

$(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb: $(1)/flow/results/asap7/$(TOP)/base/5_1_grt.odb
	START_ODB=$$(abspath $$<) REPORTS=$(abspath $(1)/reports) END_ODB=$$(abspath $$@) \
		$$(flow) run RUN_SCRIPT=$(abspath flow/eco/route.tcl) RUN_LOG_NAME_STEM=eco_route \
		> $(1)/route.log 2>&1 || { tail -n 30 $(1)/route.log; exit 1; }

$(1)/$(TOP).gds: $(1)/flow/results/asap7/$(TOP)/base/6_1_fill.odb
	$$(call flow_stage,6_report gds)
	for view in odb def v sdc spef gds; do cp $(1)/flow/results/asap7/$(TOP)/base/6_final.$$$$view $(1)/$(TOP).$$$$view; done
	python3 flow/eco/compare.py --start-def $(2:.odb=.def) --end-def $(1)/$(TOP).def --limit $(ECO_LIMIT) \
		> $(1)/reports/cells.txt || { head -n 8 $(1)/reports/cells.txt; exit 1; }
	head -n 8 $(1)/reports/cells.txt
	python3 scripts/scan_shift.py $(1)/$(TOP).v --out $(1)/scan > $(1)/reports/scan.txt 2>&1 || { tail -n 20 $(1)/reports/scan.txt; exit 1; }

$(1)/equiv/run.log: $(1)/$(TOP).gds $(6)
	rm -rf $(1)/equiv
	( $$(call $(7),$(1)/equiv,$(6),$(1)/$(TOP).v,$(if $(8),$(8),$(SYNTH_DIR)/stages),$(SYNTH_DIR)/libraries.txt) ) \
		|| { [ ! -e $$@ ] || mv $$@ $(1)/equiv/run.failed.log; exit 1; }
endef

# the views of each start database come with it
ifneq ($(A0_ODB),$(RETIRE_DIR)/$(TOP).odb)
$(A0_ODB:.odb=.v) $(A0_ODB:.odb=.sdc): $(A0_ODB) ;
endif
$(B0_WORK)/eco1/$(TOP).v $(B0_WORK)/eco1/$(TOP).sdc $(B0_WORK)/eco1/$(TOP).def $(B0_WORK)/eco1/$(TOP).odb: $(B0_WORK)/eco1/$(TOP).gds ;

$(eval $(call eco_stage,$(B0_WORK)/eco1,$(A0_ODB),eco/eco1.spec,eco/gates/reserve.sv,reserve_gate,$(B0_WORK)/reserve/reference/$(TOP).v,equivalence))
# the zero idiom is proved from the reset on: its view of the pick register agrees with the patched sources
# only where the crack register, which has no reset, holds a group
$(eval $(call eco_stage,$(B0_WORK)/eco2,$(B0_WORK)/eco1/$(TOP).odb,eco/eco2.spec,eco/gates/zero.sv,zero_gate,$(B0_WORK)/reference/$(TOP).v,equivalence_from_reset))

endif
