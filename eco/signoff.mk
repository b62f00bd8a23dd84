# sign-off of revision B0 on the layout of the second ECO, with the own checks beside it
B0_FINAL_DEF := $(B0_DIR)/flow/$(TOP)_final.def
B0_FINAL_GDS := $(B0_DIR)/flow/$(TOP).gds
B0_ECO_NETLIST := $(B0_DIR)/eco2/$(TOP).v
B0_RTL_CHANGED := $(shell sed -n 's|^+++ [ab]/\(rtl/[^[:space:]]*\).*|\1|p' eco/b0-reserve.patch eco/b0-zero.patch | sort -u)

$(B0_FINAL_DEF): $(B0_DIR)/eco2/$(TOP).gds
	mkdir -p $(@D)
	cp $(B0_DIR)/eco2/$(TOP).def $@

$(B0_FINAL_GDS): $(B0_DIR)/eco2/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(B0_ECO_NETLIST): $(B0_DIR)/eco2/$(TOP).gds ;

signoff-b0: $(B0_SRC)/.applied $(B0_NETLIST) $(B0_FINAL_DEF) $(B0_FINAL_GDS)
	status=0; $(SIGNOFF_RUN) signoff/ren_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/b0 || status=$$?; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; exit $$status

# the reset check runs on the netlist of the ECO layout, which goes to GDS, and on the resynthesized one beside it
checks-b0: $(B0_SRC)/.applied $(B0_NETLIST) $(B0_ECO_NETLIST) $(B0_FINAL_DEF) $(B0_DIR)/mutant/rejected
	python3 scripts/xprop.py --out build/checks/xprop-b0 $(foreach file,$(B0_RTL_CHANGED),--replace $(file)=$(B0_SRC)/$(file))
	python3 scripts/xprop.py --netlist $(B0_ECO_NETLIST) --out build/checks/xprop-eco2-b0
	python3 scripts/xprop.py --netlist $(B0_ECO_NETLIST) --cut-reset --out build/checks/xprop-cut-reset-b0
	python3 scripts/scan_shift.py $(B0_ECO_NETLIST) --out build/checks/scan-b0
	python3 flow/check_targets.py $(B0_FINAL_DEF)
	mkdir -p build/checks
	python3 flow/eco/compare.py --start-def $(A0_ODB:.odb=.def) --end-def $(B0_DIR)/eco1/$(TOP).def --limit $(ECO_LIMIT) \
		> build/checks/cells-eco1.txt || { head -n 6 build/checks/cells-eco1.txt; exit 1; }
	head -n 6 build/checks/cells-eco1.txt
	python3 flow/eco/compare.py --start-def $(B0_DIR)/eco1/$(TOP).def --end-def $(B0_DIR)/eco2/$(TOP).def --limit $(ECO_LIMIT) \
		> build/checks/cells-eco2.txt || { head -n 6 build/checks/cells-eco2.txt; exit 1; }
	head -n 6 build/checks/cells-eco2.txt
	python3 scripts/xprop.py --netlist $(B0_NETLIST) --out build/checks/xprop-synth-b0

# the proof before layout must reject a gate module with one threshold off by one
$(B0_DIR)/mutant/gates.v: tests/cases/eco1_off_by_one.sv tools/eco_gates.tcl
	mkdir -p $(@D)
	$(call eco_gates,$@,reserve_gate,$<,$(ECO_GATE_PS))

$(B0_DIR)/mutant/eco.v: $(B0_DIR)/mutant/gates.v $(A0_ODB:.odb=.v) eco/eco1.spec flow/eco/splice.py
	python3 flow/eco/splice.py --layout $(A0_ODB:.odb=.v) --gates $< --spec eco/eco1.spec --prefix eco1 \
		--liberty $$(cat $(SYNTH_DIR)/libraries.txt) --netlist $@ --tcl $(@D)/patch.tcl --summary $(@D)/splice.json

$(B0_DIR)/mutant/rejected: $(B0_DIR)/mutant/eco.v $(B0_WORK)/reserve/reference/$(TOP).v
	rm -rf $(@D)/prove $@
	{ $(call equivalence_job,$(@D)/prove,$(B0_WORK)/reserve/reference/$(TOP).v,$<,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/libraries.txt) || true; }
	tail -n 1 $(@D)/prove/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(@D)/prove/run.log
	touch $@
