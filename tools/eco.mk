# gates of one layout ECO, from a combinational module timed port to port in $(4) ps
# $(1) netlist, $(2) module, $(3) source, $(4) time
eco_gates = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/eco_gates.tcl $(1) $(2) $(3) $(4) > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; exit 1; }
