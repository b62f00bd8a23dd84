# revision A1 of the speed grade 1000, the A0 sources with fire rule 8 alone in its registered form, applied in a copy under build/a1
A1_DIR := build/a1
A1_SRC := $(A1_DIR)/src
A1_STAMPS := $(A1_DIR)/stamps
A1_DESIGN := grade1000/design.json
A1_SDC := grade1000/constraints/func.sdc
A1_RTL_PATCHES := eco/a1-reserve.patch
A1_PATCHES := $(A1_RTL_PATCHES) eco/a1-bench.patch
A1_NETLIST := $(A1_DIR)/synth/$(TOP).v

.PHONY: a1-source a1-synth a1-bench a1-coverage
a1-source: $(A1_SRC)/.applied

# the copy is made again when a source or a patch changes its content, never for a newer date alone
$(A1_STAMPS)/source.sum: FORCE
	$(call content_stamp,$(RTL) $(BENCH_FILES) $(wildcard sim/*) $(A1_DESIGN) $(A1_PATCHES))

$(A1_SRC)/.applied: $(A1_STAMPS)/source.sum
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb sim $(A1_SRC)/
	cp $(A1_DESIGN) $(A1_SRC)/design.json
	$(foreach patch,$(A1_PATCHES),patch -p1 -s -d $(A1_SRC) < $(patch) &&) true
	touch $@

# the netlist that the sign-off compares with the A1 layout, from the RTL patch alone, so that a change
# of the testbench redoes no synthesis
a1-synth: $(A1_NETLIST)

$(A1_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(RTL) $(A1_RTL_PATCHES) $(A1_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(A1_NETLIST): $(A1_STAMPS)/synth.sum | $(A1_SRC)/.applied
	rm -rf $(A1_DIR)/synth
	mkdir -p $(A1_DIR)/synth/reports
	$(call synthesize,$(A1_DIR)/synth,$(A1_SDC),$(TOP),,$(addprefix $(A1_SRC)/,$(RTL))) || { tail -n 40 $(A1_DIR)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(A1_DIR)/synth)

a1-bench: $(A1_SRC)/.applied
	signoff run signoff/ren_1000_a1.toml -j $(THREADS) --only design,bench --out $(A1_DIR)/signoff/bench

a1-coverage: $(A1_SRC)/.applied
	signoff run signoff/ren_1000_a1.toml -j $(THREADS) --only coverage,mutants --out $(A1_DIR)/signoff/coverage

# proof of the registered rule 8 on the rename stage and the free list, and three thresholds one off
# that the same proof must fail
A1_PROOF := $(A1_DIR)/proof
A1_PROOF_MUTANTS := fire27 fire19 idle19

.PHONY: a1-proof
a1-proof: $(A1_SRC)/.applied
	rm -rf $(A1_PROOF)
	mkdir -p $(addprefix $(A1_PROOF)/,$(A1_PROOF_MUTANTS))
	sed '/assign reserve_fired/s/8.d28/8'"'"'d27/' $(A1_SRC)/rtl/ren_rename.sv > $(A1_PROOF)/fire27/ren_rename.sv
	sed '/assign reserve_fired/s/8.d20/8'"'"'d19/' $(A1_SRC)/rtl/ren_rename.sv > $(A1_PROOF)/fire19/ren_rename.sv
	sed '/assign reserve_idle/s/8.d20/8'"'"'d19/' $(A1_SRC)/rtl/ren_rename.sv > $(A1_PROOF)/idle19/ren_rename.sv
	$(foreach mutant,$(A1_PROOF_MUTANTS),! cmp -s $(A1_SRC)/rtl/ren_rename.sv $(A1_PROOF)/$(mutant)/ren_rename.sv &&) true
	/usr/bin/time -f '%e s' -o $(A1_PROOF)/prove.time sby -f --prefix $(A1_PROOF)/rule8 tests/formal/a1_rule8.sby prove
	grep -q "^PASS" $(A1_PROOF)/rule8_prove/status
	$(foreach mutant,$(A1_PROOF_MUTANTS),/usr/bin/time -f '%e s' -o $(A1_PROOF)/$(mutant).time \
		sby -f --prefix $(A1_PROOF)/rule8 tests/formal/a1_rule8.sby $(mutant) || true;)
	$(foreach mutant,$(A1_PROOF_MUTANTS),grep -q '^FAIL' $(A1_PROOF)/rule8_$(mutant)/status &&) true
	@$(foreach task,prove $(A1_PROOF_MUTANTS),echo "$(task): $$(cat $(A1_PROOF)/rule8_$(task)/status), $$(cat $(A1_PROOF)/$(task).time)";)

# the same proof with the rule's register loaded by the gate module as mapped on the spare masters (each
# cell taken as its Liberty function) in place of the sources' expression: it must pass with the gates of
# the metal-only stage and fail with those of tests/cases/a1_off_by_one.sv, mapped the same way
A1_GATES_PROOF := $(A1_DIR)/gates_proof
A1_GATE_LIBS = $(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 \
	OA_SLVT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

.PHONY: a1-gates-proof
a1-gates-proof: $(A1_SRC)/.applied $(A1_DIR)/eco/gates.v $(A1_DIR)/mutant/gates.v tests/formal/a1_gates.sby tests/formal/a1_gates_flat.tcl
	rm -rf $(A1_GATES_PROOF)
	mkdir -p $(A1_GATES_PROOF)/good $(A1_GATES_PROOF)/mutant
	sed -e '/assign reserve_idle = /a\
	  logic reserve_gate_next;\
	  reserve_registered u_gates (.free_count_n(~free_count), .r_valid_n(~r_valid), .head_n(~rows), .tail_n(5'"'"'h1f),\
	                              .fire(fire \& ~rst), .reserve_next(reserve_gate_next));' \
		-e 's/^    reserve_ok <= (fire & ~rst) ? reserve_fired : reserve_idle;/    reserve_ok <= reserve_gate_next;/' \
		$(A1_SRC)/rtl/ren_rename.sv > $(A1_GATES_PROOF)/ren_rename.sv
	grep -q 'reserve_ok <= reserve_gate_next;' $(A1_GATES_PROOF)/ren_rename.sv && grep -q 'u_gates' $(A1_GATES_PROOF)/ren_rename.sv
	GATES=$(A1_DIR)/eco/gates.v OUT=$(A1_GATES_PROOF)/good/gates_flat.v LIBS='$(A1_GATE_LIBS)' \
		yosys -q -c tests/formal/a1_gates_flat.tcl > $(A1_GATES_PROOF)/good/flat.log 2>&1
	GATES=$(A1_DIR)/mutant/gates.v OUT=$(A1_GATES_PROOF)/mutant/gates_flat.v LIBS='$(A1_GATE_LIBS)' \
		yosys -q -c tests/formal/a1_gates_flat.tcl > $(A1_GATES_PROOF)/mutant/flat.log 2>&1
	/usr/bin/time -f '%e s' -o $(A1_GATES_PROOF)/good.time sby -f --prefix $(A1_GATES_PROOF)/gates tests/formal/a1_gates.sby good
	grep -q "^PASS" $(A1_GATES_PROOF)/gates_good/status
	/usr/bin/time -f '%e s' -o $(A1_GATES_PROOF)/mutant.time sby -f --prefix $(A1_GATES_PROOF)/gates tests/formal/a1_gates.sby mutant || true
	grep -q '^FAIL' $(A1_GATES_PROOF)/gates_mutant/status
	@$(foreach task,good mutant,echo "$(task): $$(cat $(A1_GATES_PROOF)/gates_$(task)/status), $$(cat $(A1_GATES_PROOF)/$(task).time)";)
