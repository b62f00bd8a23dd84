# gates of one layout ECO, from a combinational module timed port to port in $(4) ps
# $(1) netlist, $(2) module, $(3) source, $(4) time
eco_gates = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/eco_gates.tcl $(1) $(2) $(3) $(4) > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; exit 1; }

# the same on the masters of the spare cells alone, for a metal-only change; $(5) the masters
eco_spare_gates = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/eco_spare_gates.tcl $(1) $(2) $(3) $(4) $(5) > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; exit 1; }

# equivalence from the reset of both clock domains on, for an ECO whose logic agrees with the patched sources
# only in states that the reset reaches; the hints of the frozen netlist's synthesis describe other logic
# there and kept the search from finding the relation between the registers within its budget
# $(1) working folder, $(2) reference, $(3) netlist, $(5) file that lists the libraries; a proof that does not
# pass leaves run.failed.log, so that its run.log never stands as done on a later make
equivalence_from_reset = python3 tools/eqcheck_job.py --work $(1) --reference $(2) --netlist $(3) --top $(TOP) \
	$(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --remove-port scan_out --threads $(THREADS) \
	--reset rst_n=0 --reset hresetn=0 --liberty $$(cat $(5)) \
	$(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	&& (cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1) \
	|| { tail -n 5 $(1)/run.log; mv $(1)/run.log $(1)/run.failed.log; exit 1; }; \
	tail -n 1 $(1)/run.log

# the same guided by the stages of a synthesis of the patched sources, whose register names lead the search to
# the relation between the registers: revision A1's proof from reset took 26 s with them, and without them
# ended undecided after 1,400 s in some runs and passed in about a minute in others
# $(4) stages of the synthesis of the patched sources; a proof that does not pass leaves run.failed.log, so that
# its run.log never stands as done
equivalence_from_reset_guided = python3 tools/eqcheck_job.py --work $(1) --reference $(2) --netlist $(3) --top $(TOP) \
	--stages $(4) $(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --remove-port scan_out --threads $(THREADS) \
	--reset rst_n=0 --reset hresetn=0 --liberty $$(cat $(5)) \
	$(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	&& (cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1) \
	|| { tail -n 5 $(1)/run.log; mv $(1)/run.log $(1)/run.failed.log; exit 1; }; \
	tail -n 1 $(1)/run.log
