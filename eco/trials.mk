# trials of the zero idiom on every op of a group, each counted against one ECO's 300 cells
# The trial sources patch the reserve sources, as the zero-idiom patch does. The counts are of cells
# before any timing repair; no trial is placed.
TRIALS := $(B0_WORK)/trials
TRIAL_LIBERTY = $$(cat $(SYNTH_DIR)/libraries.txt) $(ECO_SEQ_LIBERTY)
TRIAL_REGISTERS := u_decode.c_need[*] u_rename.r_dst[*] u_rename.r_src[*] u_rename.r_old[*] \
	g_map[*].u_map.g_entry[*].value[*] u_ckpt.g_ckpt[*].g_half[*].g_entry[*].held[*] u_free.free_vec[191]

.PHONY: eco-trials
eco-trials: $(TRIALS)/expand/prove/run.log $(TRIALS)/forcing/gates.v $(TRIALS)/cones/count.txt
	@echo "expanded pick view: $$(sed -n 's/^splice: //p' $(TRIALS)/expand/splice.txt), proof: $$(tail -n 1 $(TRIALS)/expand/prove/run.log)"
	@echo "registered zero sources: $$(grep -c ASAP7 $(TRIALS)/forcing/gates.v) cells and 24 flops"
	@echo "cones of the resynthesized sources: $$(head -n 1 $(TRIALS)/cones/count.txt)"

$(TRIALS)/src/.applied: $(RTL) eco/b0-reserve.patch eco/trials/zero-every-op.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 -s -d $(@D) < eco/b0-reserve.patch
	patch -p1 -s -d $(@D) < eco/trials/zero-every-op.patch
	touch $@

$(TRIALS)/reference/$(TOP).v: $(TRIALS)/src/.applied $(NETLIST)
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),,$(addprefix $(TRIALS)/src/,$(RTL)),$(SYNTH_DIR)/libraries.txt) || { tail -n 20 $@.log; exit 1; }

# expanded pick view in front of renaming
$(TRIALS)/expand/gates.v: eco/trials/expand.sv tools/eco_gates.tcl
	mkdir -p $(@D)
	$(call eco_gates,$@,expand_gate,$<,$(ECO_GATE_PS))

$(TRIALS)/expand/eco.v: $(TRIALS)/expand/gates.v eco/trials/expand.spec $(B0_WORK)/eco1/$(TOP).v flow/eco/splice.py
	python3 flow/eco/splice.py --layout $(B0_WORK)/eco1/$(TOP).v --gates $< --spec eco/trials/expand.spec --prefix eco2 \
		--liberty $(TRIAL_LIBERTY) --netlist $@ --tcl $(@D)/patch.tcl --summary $(@D)/splice.json > $(@D)/splice.txt
	cat $(@D)/splice.txt

$(TRIALS)/expand/prove/run.log: $(TRIALS)/expand/eco.v $(TRIALS)/reference/$(TOP).v
	rm -rf $(@D)
	$(call equivalence_from_reset,$(@D),$(TRIALS)/reference/$(TOP).v,$<,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt)

# registered zero sources, with the zero tag forced at the rename register
$(TRIALS)/forcing/gates.v: eco/trials/forcing.sv tools/eco_gates.tcl
	mkdir -p $(@D)
	$(call eco_gates,$@,forcing_gate,$<,$(ECO_GATE_PS))

# fan-in cones of the changed registers in a resynthesis of the trial sources
$(TRIALS)/cones/$(TOP).v: $(TRIALS)/src/.applied $(SDC) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	$(call synthesize,$(@D),$(SDC),$(TOP),,$(addprefix $(TRIALS)/src/,$(RTL))) || { tail -n 40 $(@D)/synth.log; exit 1; }
	$(call synthesis_summary,$(@D))

$(TRIALS)/cones/count.txt: $(TRIALS)/cones/$(TOP).v eco/trials/cones.py
	python3 eco/trials/cones.py --netlist $< --liberty $(TRIAL_LIBERTY) --register $(TRIAL_REGISTERS) > $@
	cat $@
