# the retire mend, an ECO on each routed database: a retire that names the last retired record again no longer
# clears the flag of commit's step beyond the retire pointer
$(RETIRE_DIR)/$(TOP).odb $(RETIRE_DIR)/$(TOP).def $(RETIRE_DIR)/$(TOP).v $(RETIRE_DIR)/$(TOP).sdc \
$(RETIRE_DIR)/$(TOP).spef: $(RETIRE_DIR)/$(TOP).gds ;

# The proofs are guided by the synthesis of the RTL as it stands, whose registers carry the same names. The
# gates sit between rob_ret_idx, which arrives at 645 ps, and the flag, so they are synthesized for 90 ps, which
# takes the low-threshold cells: at 150 ps they left the grade 15 ps short at 1 GHz.
RETIRE_GATE_PS := 90

$(eval $(call eco_stage,$(RETIRE_DIR),$(FLOW_RESULTS)/6_final.odb,eco/retire.spec,eco/gates/retire.sv,retire_gate,$(RTL_REFERENCE),equivalence,$(RTL_SYNTH_DIR)/stages,$(RETIRE_GATE_PS)))

.PHONY: retire-eco
retire-eco: $(RETIRE_DIR)/$(TOP).gds $(RETIRE_DIR)/equiv/run.log

# the proof before layout must reject gates that leave bit 7 of the index out of the compare
$(RETIRE_DIR)/mutant/gates.v: tests/cases/retire_seven_bits.sv tools/eco_gates.tcl
	mkdir -p $(@D)
	$(call eco_gates,$@,retire_gate,$<,$(RETIRE_GATE_PS))

$(RETIRE_DIR)/mutant/eco.v: $(RETIRE_DIR)/mutant/gates.v $(FLOW_RESULTS)/6_final.v eco/retire.spec flow/eco/splice.py
	python3 flow/eco/splice.py --layout $(FLOW_RESULTS)/6_final.v --gates $< --spec eco/retire.spec --prefix retire \
		--liberty $$(cat $(SYNTH_DIR)/libraries.txt) $(ECO_SEQ_LIBERTY) --netlist $@ --tcl $(@D)/patch.tcl \
		--summary $(@D)/splice.json

$(RETIRE_DIR)/mutant/rejected: $(RETIRE_DIR)/mutant/eco.v $(RTL_REFERENCE)
	rm -rf $(@D)/prove $@
	{ $(call equivalence_job,$(@D)/prove,$(RTL_REFERENCE),$<,$(RTL_SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt) || true; }
	tail -n 1 $(@D)/prove/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/prove/run.log
	touch $@

.PHONY: retire-mutant
retire-mutant: $(RETIRE_DIR)/mutant/rejected
