# revision A1 of the speed grade: fire rule 8 on the spare cells of the grade's routed base, metal only
A1_DIR := build/a1
A1_ECO := $(A1_DIR)/eco
A1_FINAL_DEF := $(A1_DIR)/flow/$(TOP)_final.def
A1_FINAL_GDS := $(A1_DIR)/flow/$(TOP).gds
# the gate module's clock: the fire decision arrives late in the cycle, the register outputs early
A1_GATE_PS := 300
A1_LATE_INPUTS := fire=220
A1_SPARE_MASTERS := $(addsuffix _ASAP7_75t_SL,INVx1 BUFx2 NAND2xp5 NOR2xp33 NAND3xp33 NOR3xp33 AOI21xp5 OAI21xp5 \
	AOI211xp5 OAI211xp5 AOI22xp5 XNOR2xp5)

.PHONY: a1-eco
ifeq ($(GRADE),1000)
# simply expanded, because the layout stages run the flow with a results folder of their own
A1_START := $(RETIRE_DIR)/$(TOP).odb
A1_FLOW := $(A1_ECO)/flow/results/asap7/$(TOP)/base
A1_SEQ_LIBERTY = $(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

a1-eco: $(A1_FINAL_DEF) $(A1_FINAL_GDS)

# the reference of the A1 sources (the A0 sources with the registered rule 8, eco/a1-source.mk)
$(A1_DIR)/reserve/reference/$(TOP).v: $(A1_SRC)/.applied $(NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),,$(addprefix $(A1_SRC)/,$(RTL)),$(SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

# the gate module on the spare masters
$(A1_ECO)/stamps/gates.sum: FORCE
	$(call content_stamp,eco/gates/reserve_registered.sv tools/eco_spare_gates.tcl tools/eco.mk,$(A1_GATE_PS) $(A1_LATE_INPUTS) $(A1_SPARE_MASTERS) $(SYNTH_VERSION))

$(A1_ECO)/gates.v: $(A1_ECO)/stamps/gates.sum
	ECO_LATE_INPUTS='$(A1_LATE_INPUTS)' $(call eco_spare_gates,$@,reserve_registered,eco/gates/reserve_registered.sv,$(A1_GATE_PS),$(A1_SPARE_MASTERS))

# each gate on a free spare, proved equal to the patched sources before any layout work

$(A1_ECO)/stamps/splice.sum: $(A1_ECO)/gates.v $(A1_START:.odb=.v) $(A1_START:.odb=.def) FORCE
	$(call content_stamp,$(A1_START:.odb=.v) $(A1_START:.odb=.def) $(A1_ECO)/gates.v eco/a1.spec \
		flow/eco/spare_splice.py flow/eco/splice.py flow/eco/netlist.py flow/eco/name_flops.py)

$(A1_ECO)/eco.v $(A1_ECO)/patch.tcl &: $(A1_ECO)/stamps/splice.sum
	mkdir -p $(A1_ECO)/reports
	python3 flow/eco/spare_splice.py --layout $(A1_START:.odb=.v) --def $(A1_START:.odb=.def) --gates $(A1_ECO)/gates.v \
		--spec eco/a1.spec --prefix a1 --liberty $$(cat $(SYNTH_DIR)/libraries.txt) $(A1_SEQ_LIBERTY) \
		--netlist $(A1_ECO)/eco.v --tcl $(A1_ECO)/patch.tcl --summary $(A1_ECO)/reports/splice.json

# the proofs read copies in which the spare flop carries the name of the register that it stands for
# (flow/eco/name_flops.py), so that they pair the two by name
$(A1_ECO)/eco_named.v: $(A1_ECO)/eco.v flow/eco/name_flops.py
	python3 flow/eco/name_flops.py $< --summary $(A1_ECO)/reports/splice.json --out $@

$(A1_ECO)/prove/run.log: $(A1_ECO)/eco_named.v $(A1_DIR)/reserve/reference/$(TOP).v $(A1_NETLIST)
	rm -rf $(A1_ECO)/prove
	$(call equivalence_from_reset_guided,$(A1_ECO)/prove,$(A1_DIR)/reserve/reference/$(TOP).v,$<,$(A1_DIR)/synth/stages,$(SYNTH_DIR)/libraries.txt)

$(A1_ECO)/stamps/layout.sum: $(A1_ECO)/stamps/splice.sum FORCE
	$(call content_stamp,$< flow/eco/spare_apply.tcl flow/eco/spare_route.tcl,$(FLOW_VERSION))

$(A1_FLOW)/5_1_grt.odb $(A1_FLOW)/6_1_fill.odb $(A1_ECO)/$(TOP).gds: private FLOW_WORK = $(A1_ECO)/flow

# the rewiring and global route of the touched nets, then their detailed route
$(A1_FLOW)/5_1_grt.odb: $(A1_ECO)/stamps/layout.sum $(A1_ECO)/prove/run.log
	mkdir -p $(@D)
	for stage in eco_start 5_1_grt 5_route 6_1_fill 6_final; do cp $(A1_START:.odb=.sdc) $(@D)/$$stage.sdc; done
	ln -sf $(abspath $(A1_START)) $(@D)/eco_start.odb
	PATCH_TCL=$(abspath $(A1_ECO)/patch.tcl) REPORTS=$(abspath $(A1_ECO)/reports) END_ODB=$(abspath $@) \
		$(flow) run RUN_SCRIPT=$(abspath flow/eco/spare_apply.tcl) RUN_LOG_NAME_STEM=eco_apply \
		> $(A1_ECO)/apply.log 2>&1 || { tail -n 30 $(A1_ECO)/apply.log; exit 1; }

$(A1_FLOW)/6_1_fill.odb: $(A1_FLOW)/5_1_grt.odb
	START_ODB=$(abspath $<) REPORTS=$(abspath $(A1_ECO)/reports) END_ODB=$(abspath $@) \
		$(flow) run RUN_SCRIPT=$(abspath flow/eco/spare_route.tcl) RUN_LOG_NAME_STEM=eco_route \
		> $(A1_ECO)/route.log 2>&1 || { tail -n 30 $(A1_ECO)/route.log; exit 1; }

$(A1_ECO)/$(TOP).gds: $(A1_FLOW)/6_1_fill.odb
	$(call flow_stage,6_report gds)
	for view in odb def v sdc spef gds; do cp $(A1_FLOW)/6_final.$$view $(A1_ECO)/$(TOP).$$view; done
	python3 scripts/scan_shift.py $(A1_ECO)/$(TOP).v --out $(A1_ECO)/scan > $(A1_ECO)/reports/scan.txt 2>&1 \
		|| { tail -n 20 $(A1_ECO)/reports/scan.txt; exit 1; }

$(A1_ECO)/$(TOP).v $(A1_ECO)/$(TOP).def: $(A1_ECO)/$(TOP).gds ;

# the routed netlist against the patched sources
$(A1_ECO)/$(TOP)_named.v: $(A1_ECO)/$(TOP).gds flow/eco/name_flops.py
	python3 flow/eco/name_flops.py $(A1_ECO)/$(TOP).v --summary $(A1_ECO)/reports/splice.json --out $@

$(A1_ECO)/equiv/run.log: $(A1_ECO)/$(TOP)_named.v $(A1_DIR)/reserve/reference/$(TOP).v $(A1_NETLIST)
	rm -rf $(A1_ECO)/equiv
	$(call equivalence_from_reset_guided,$(A1_ECO)/equiv,$(A1_DIR)/reserve/reference/$(TOP).v,$<,$(A1_DIR)/synth/stages,$(SYNTH_DIR)/libraries.txt)

# the files that sign-off reads
$(A1_FINAL_DEF): $(A1_ECO)/$(TOP).gds $(A1_ECO)/equiv/run.log
	mkdir -p $(@D)
	cp $(A1_ECO)/$(TOP).def $@

$(A1_FINAL_GDS): $(A1_ECO)/$(TOP).gds $(A1_ECO)/equiv/run.log
	mkdir -p $(@D)
	cp $< $@

# the proof before layout must reject the registered rule with one threshold off by one, spliced the same way
$(A1_DIR)/mutant/gates.v: tests/cases/a1_off_by_one.sv tools/eco_spare_gates.tcl
	mkdir -p $(@D)
	ECO_LATE_INPUTS='$(A1_LATE_INPUTS)' $(call eco_spare_gates,$@,reserve_registered,$<,$(A1_GATE_PS),$(A1_SPARE_MASTERS))

$(A1_DIR)/mutant/eco.v: $(A1_DIR)/mutant/gates.v $(A1_START:.odb=.v) $(A1_START:.odb=.def) eco/a1.spec flow/eco/spare_splice.py
	python3 flow/eco/spare_splice.py --layout $(A1_START:.odb=.v) --def $(A1_START:.odb=.def) --gates $< \
		--spec eco/a1.spec --prefix a1 --liberty $$(cat $(SYNTH_DIR)/libraries.txt) $(A1_SEQ_LIBERTY) \
		--netlist $@ --tcl $(@D)/patch.tcl --summary $(@D)/splice.json

$(A1_DIR)/mutant/eco_named.v: $(A1_DIR)/mutant/eco.v flow/eco/name_flops.py
	python3 flow/eco/name_flops.py $< --summary $(@D)/splice.json --out $@

$(A1_DIR)/mutant/rejected: $(A1_DIR)/mutant/eco_named.v $(A1_DIR)/reserve/reference/$(TOP).v $(A1_NETLIST)
	rm -rf $(@D)/prove $@
	( $(call equivalence_from_reset_guided,$(@D)/prove,$(A1_DIR)/reserve/reference/$(TOP).v,$<,$(A1_DIR)/synth/stages,$(SYNTH_DIR)/libraries.txt) ) \
		|| true
	test -f $(@D)/prove/run.failed.log || { echo "no failed proof: the spliced threshold one off passed or the proof did not run"; exit 1; }
	tail -n 1 $(@D)/prove/run.failed.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/prove/run.failed.log
	touch $@

# sign-off of A1 with its own checks: four-state reset on the netlist of the A1 layout, scan shift through every
# chain, the targets of the floorplan on its final layout, the proof of the registered rule with its three
# thresholds one off (make a1-proof), the same proof with the mapped gates of the change and of a threshold one
# off (make a1-gates-proof), and the proof of the spliced netlist with a threshold one off, which must be
# rejected (a1-mutant); each check runs whatever another gives
.PHONY: signoff-a1-grade checks-a1-grade a1-check-xprop a1-check-scan a1-check-targets a1-mutant
signoff-a1-grade: $(A1_SRC)/.applied $(A1_NETLIST) $(A1_FINAL_DEF) $(A1_FINAL_GDS)
	status=0; $(SIGNOFF_RUN) signoff/ren_1000_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/a1 || status=$$?; \
	$(MAKE) --no-print-directory -k GRADE=1000 checks-a1-grade || status=1; exit $$status

checks-a1-grade: a1-check-xprop a1-check-scan a1-check-targets a1-proof a1-gates-proof a1-mutant

a1-check-xprop: $(A1_ECO)/$(TOP).v
	python3 scripts/xprop.py --netlist $< --out $(A1_DIR)/checks/xprop-final

a1-check-scan: $(A1_ECO)/$(TOP).v
	python3 scripts/scan_shift.py $< --out $(A1_DIR)/checks/scan

a1-check-targets: $(A1_FINAL_DEF)
	$(call grade_targets,$<)

a1-mutant: $(A1_DIR)/mutant/rejected

else
a1-eco signoff-a1-grade checks-a1-grade:
	$(MAKE) --no-print-directory GRADE=1000 $@
endif

.PHONY: signoff-a1
signoff-a1:
	$(MAKE) --no-print-directory GRADE=1000 signoff-a1-grade
