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
