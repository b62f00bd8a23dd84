# sign-off of revision B0 on the layout of the second ECO, with the own checks beside it
B0_FINAL_DEF := $(B0_DIR)/flow/$(TOP)_final.def
B0_FINAL_GDS := $(B0_DIR)/flow/$(TOP).gds
B0_RTL_CHANGED := $(shell sed -n 's|^+++ [ab]/\(rtl/[^[:space:]]*\).*|\1|p' eco/b0-reserve.patch eco/b0-zero.patch | sort -u)

$(B0_FINAL_DEF): $(B0_DIR)/eco2/$(TOP).gds
	mkdir -p $(@D)
	cp $(B0_DIR)/eco2/$(TOP).def $@

$(B0_FINAL_GDS): $(B0_DIR)/eco2/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

signoff-b0: $(B0_SRC)/.applied $(B0_NETLIST) $(B0_FINAL_DEF) $(B0_FINAL_GDS)
	status=0; signoff run signoff/ren_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/b0 || status=$$?; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; exit $$status

checks-b0: $(B0_SRC)/.applied $(B0_NETLIST) $(B0_FINAL_DEF)
	python3 scripts/xprop.py --out build/checks/xprop-b0 $(foreach file,$(B0_RTL_CHANGED),--replace $(file)=$(B0_SRC)/$(file))
	python3 scripts/scan_shift.py $(B0_DIR)/eco2/$(TOP).v --out build/checks/scan-b0
	python3 flow/check_targets.py $(B0_FINAL_DEF)
	python3 scripts/xprop.py --netlist $(B0_NETLIST) --out build/checks/xprop-netlist-b0
