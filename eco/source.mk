# revision B0, the A0 sources with the ECO patches applied in a copy under build/b0
B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src
B0_PATCHES := eco/b0-reserve.patch eco/b0-zero.patch $(wildcard eco/b0-bench.patch)
B0_NETLIST := $(B0_DIR)/synth/$(TOP).v

.PHONY: b0-source b0-synth b0-bench b0-coverage
b0-source: $(B0_SRC)/.applied

$(B0_SRC)/.applied: $(RTL) $(BENCH_FILES) design.json $(B0_PATCHES)
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb sim design.json $(B0_SRC)/
	$(foreach patch,$(B0_PATCHES),patch -p1 -s -d $(B0_SRC) < $(patch) &&) true
	touch $@

# the resynthesized B0 netlist, which the sign-off compares with the ECO layout, from the RTL patches alone
b0-synth: $(B0_NETLIST)

$(B0_NETLIST): $(B0_DIR)/rtl/src/.applied $(SDC) tools/synth.tcl
	rm -rf $(B0_DIR)/synth
	mkdir -p $(B0_DIR)/synth/reports
	$(call synthesize,$(B0_DIR)/synth,$(SDC),$(TOP),,$(addprefix $(B0_DIR)/rtl/src/,$(RTL))) || { tail -n 40 $(B0_DIR)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(B0_DIR)/synth)

b0-bench: $(B0_SRC)/.applied
	signoff run signoff/ren_b0.toml -j $(THREADS) --only design,bench --out $(B0_DIR)/signoff/bench

b0-coverage: $(B0_SRC)/.applied
	signoff run signoff/ren_b0.toml -j $(THREADS) --only coverage,mutants --out $(B0_DIR)/signoff/coverage
