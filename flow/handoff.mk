# hand-off views of each revision
# The databases are taken as built and never made here, so that a missing
# one stops the hand-off rather than starting the layout flow.
HANDOFF_A0_DB ?= build/retire/ren.odb
HANDOFF_A0_GDS ?= $(FINAL_GDS)
HANDOFF_B0_DB ?= build/b0/eco2/ren.odb
HANDOFF_B0_GDS ?= build/b0/eco2/ren.gds
HANDOFF_G1000_DB ?= build/g1000/retire/ren.odb
HANDOFF_G1000_GDS ?= build/g1000/flow/ren.gds
HANDOFF_A1_DB ?= build/a1/eco/ren.odb
HANDOFF_A1_GDS ?= build/a1/flow/ren.gds
HANDOFF_COMPACT_DB ?= build/compact/retire/ren.odb
HANDOFF_COMPACT_GDS ?= build/compact/flow/ren.gds
HANDOFF_C0_DB ?= build/c0/retire/ren.odb
HANDOFF_C0_GDS ?= build/c0/flow/ren.gds

# constraints of each revision and mode
HANDOFF_A0_SDC_func ?= constraints/func.sdc
HANDOFF_A0_SDC_shift ?= constraints/shift.sdc
HANDOFF_B0_SDC_func ?= constraints/func.sdc
HANDOFF_B0_SDC_shift ?= constraints/shift.sdc
HANDOFF_G1000_SDC_func ?= grade1000/constraints/func.sdc
HANDOFF_G1000_SDC_shift ?= grade1000/constraints/shift.sdc
HANDOFF_A1_SDC_func ?= grade1000/constraints/func.sdc
HANDOFF_A1_SDC_shift ?= grade1000/constraints/shift.sdc
# the derivative's constraints read A0's files, which the hand-off edits line by line, so its views are
# written from those files themselves
HANDOFF_COMPACT_SDC_func ?= constraints/func.sdc
HANDOFF_COMPACT_SDC_shift ?= constraints/shift.sdc
HANDOFF_C0_SDC_func ?= constraints/func.sdc
HANDOFF_C0_SDC_shift ?= constraints/shift.sdc

HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := build/handoff
HANDOFF_CHECKS := build/h

# one script of flow/handoff in a session of its own
# $(1) revision, $(2) script, $(3) corner, $(4) log name, $(5) optional folder that stands for both the
# views and the check folder (the joint-input probe)
# the netlist named here does not exist, so the flow's configuration leaves the floorplan outputs alone
handoff_command = HANDOFF_DB=$(abspath $(HANDOFF_VIEWS)/$(1)/ren.odb) HANDOFF_DIR=$(abspath $(or $(5),$(HANDOFF_VIEWS)/$(1))) \
	HANDOFF_CHECK_DIR=$(abspath $(or $(5),$(HANDOFF_CHECKS)/$(1))) HANDOFF_CORNER=$(3) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	HANDOFF_MODES='$(HANDOFF_MODES)' $(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_$(mode)=$(abspath $(call handoff_sdc,$(1),$(mode)))) \
	$(flow) run RUN_SCRIPT=$(abspath $(if $(findstring /,$(2)),$(2),flow/handoff/$(2).tcl)) WORK_HOME=$(abspath $(HANDOFF_CHECKS)/$(1)/work) \
	SYNTH_NETLIST_FILES=$(abspath $(HANDOFF_CHECKS)/$(1)/none.v) NUM_CORES=$(HANDOFF_THREADS) RUN_LOG_NAME_STEM=$(4) \
	> $(HANDOFF_CHECKS)/$(1)/$(4).log 2>&1
handoff_session = $(call handoff_command,$(1),$(2),$(3),$(4)) || { rm -f $@; tail -n 20 $(HANDOFF_CHECKS)/$(1)/$(4).log; exit 1; }
upper = $(if $(filter compact,$(1)),COMPACT,$(subst a,A,$(subst b,B,$(subst c,C,$(subst g,G,$(1))))))
handoff_sdc = $(HANDOFF_$(call upper,$(1))_SDC_$(2))

# The constraints are prerequisites by wildcard, so that a revision whose files are still to come can be
# planned with make -n. A missing file stops the rule here.
need_sdc = $(foreach file,$(1),test -f $(file) || { echo "no constraints $(file)"; exit 1; };)

define handoff_revision
$(1)_views := $(HANDOFF_VIEWS)/$(1)
$(1)_sdc := $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))

$$($(1)_views)/ren.odb: $$(wildcard $$(HANDOFF_$(call upper,$(1))_DB))
	test -f $$(HANDOFF_$(call upper,$(1))_DB) || { echo "no database $$(HANDOFF_$(call upper,$(1))_DB)"; exit 1; }
	mkdir -p $$(@D) $(HANDOFF_CHECKS)/$(1)
	cp $$(HANDOFF_$(call upper,$(1))_DB) $$@

$$($(1)_views)/ren.gds: $$(wildcard $$(HANDOFF_$(call upper,$(1))_GDS))
	test -f $$(HANDOFF_$(call upper,$(1))_GDS) || { echo "no GDS $$(HANDOFF_$(call upper,$(1))_GDS)"; exit 1; }
	mkdir -p $$(@D)
	cp $$(HANDOFF_$(call upper,$(1))_GDS) $$@

$$($(1)_views)/ren_ss.spef: $$($(1)_views)/ren.odb flow/handoff/load.tcl flow/handoff/spef.tcl
	$$(call handoff_session,$(1),spef,ss,spef)

$$($(1)_views)/ren_tt.spef $$($(1)_views)/ren_ff.spef: $$($(1)_views)/ren_ss.spef

$$($(1)_views)/ren.v: $$($(1)_views)/ren_ss.spef flow/handoff/netlist.tcl $$(wildcard $$($(1)_sdc))
	$$(call need_sdc,$$($(1)_sdc))
	$$(call handoff_session,$(1),netlist,ss,netlist)

$$($(1)_views)/ren_func.sdc $$($(1)_views)/ren_shift.sdc: $$($(1)_views)/ren.v

$$($(1)_views)/ren.lef: $$($(1)_views)/ren.odb flow/handoff/load.tcl flow/handoff/abstract.tcl
	$$(call handoff_session,$(1),abstract,ss,abstract)

# the model as written, then rounds of margin until no port figure reads above the flat block
$$($(1)_views)/ren_%.lib: $$($(1)_views)/ren_%.spef $$($(1)_views)/ren.v flow/handoff/liberty.tcl flow/handoff/port_slack.tcl \
		flow/handoff/margin.tcl flow/handoff/model_top.tcl flow/handoff/arcs.tcl $$(wildcard $$(call handoff_sdc,$(1),func))
	$$(call need_sdc,$$(call handoff_sdc,$(1),func))
	rm -f $$@ $(HANDOFF_CHECKS)/$(1)/margin_$$*.txt
	$$(call handoff_session,$(1),liberty,$$*,liberty_$$*)
	$$(foreach round,1 2 3,test -f $$@ || $$(call handoff_session,$(1),margin,$$*,margin_$$*_$$(round));)
	test -f $$@ || { echo "the $$* model still reads above the flat block after three rounds of margin"; exit 1; }

$(HANDOFF_CHECKS)/$(1)/lef.pass: $$($(1)_views)/ren.lef $$($(1)_views)/ren.v flow/handoff/check_lef.tcl
	$$(call handoff_session,$(1),check_lef,ss,check_lef)
	touch $$@

$(HANDOFF_CHECKS)/$(1)/liberty_%.pass: $$($(1)_views)/ren_%.lib $$($(1)_views)/ren.v flow/handoff/check_liberty.tcl \
		flow/handoff/model_top.tcl flow/handoff/port_slack.tcl
	$$(call handoff_session,$(1),check_liberty,$$*,check_liberty_$$*)
	touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $$(addprefix $$($(1)_views)/,ren.odb ren.gds ren.lef ren.v \
		$$(foreach corner,$(HANDOFF_CORNERS),ren_$$(corner).lib ren_$$(corner).spef) \
		$$(foreach mode,$(HANDOFF_MODES),ren_$$(mode).sdc)) \
	$(HANDOFF_CHECKS)/$(1)/lef.pass $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1)/liberty_$$(corner).pass)
	ls -l $$($(1)_views)

# probe, no check of the views: the readback of a model written with the inputs of a gate timed one by
# one (tools/joint_probe.tcl, an option of the router's own); its readback may fail, and its comparison is kept either way
$(HANDOFF_CHECKS)/$(1)/joint/compare_%.txt: $$($(1)_views)/ren_%.lib tools/joint_probe.tcl flow/handoff/check_liberty.tcl \
		flow/handoff/model_top.tcl
	$$(call handoff_session,$(1),tools/joint_probe.tcl,$$*,joint_probe_$$*)
	$$(call handoff_command,$(1),check_liberty,$$*,joint_check_$$*,$(HANDOFF_CHECKS)/$(1)/joint) || true
	test -s $$@ || { tail -n 20 $(HANDOFF_CHECKS)/$(1)/joint_check_$$*.log; exit 1; }

# readback of a view with one arc made optimistic, which must fail on that figure
$(HANDOFF_CHECKS)/$(1)/bad/compare_ss.txt: $$($(1)_views)/ren_ss.lib tests/cases/bad_liberty_arc.tcl flow/handoff/arcs.tcl \
		flow/handoff/edit_arcs.tcl flow/handoff/check_liberty.tcl flow/handoff/model_top.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(HANDOFF_CHECKS)/$(1)/flat_ss.txt $(HANDOFF_CHECKS)/$(1)/func_no_driver.sdc $$($(1)_views)/ren.v $$(@D)
	tclsh flow/handoff/edit_arcs.tcl tests/cases/bad_liberty_arc.tcl $$($(1)_views)/ren_ss.lib $$(@D)/ren_ss.lib
	if $$(call handoff_command,$(1),check_liberty,ss,bad_check_ss,$(HANDOFF_CHECKS)/$(1)/bad); then \
		echo "the readback passed the view of tests/cases/bad_liberty_arc.tcl"; rm -f $$@; exit 1; fi
	grep -E '^FAIL  dec_valid\[0\] +setup clk' $$@ || { rm -f $$@; exit 1; }

.PHONY: handoff-bad-$(1)
handoff-bad-$(1): $(HANDOFF_CHECKS)/$(1)/bad/compare_ss.txt

.PHONY: handoff-joint-$(1)
handoff-joint-$(1): $(HANDOFF_CHECKS)/$(1)/joint/compare_ss.txt $(HANDOFF_CHECKS)/$(1)/joint/compare_ff.txt
	grep -h -E '^(largest|[0-9]+ port figures)' $(HANDOFF_CHECKS)/$(1)/joint_check_ss.log $(HANDOFF_CHECKS)/$(1)/joint_check_ff.log
	grep -h ahb_hreadyout $(HANDOFF_CHECKS)/$(1)/joint/compare_ss.txt $(HANDOFF_CHECKS)/$(1)/joint/compare_ff.txt
endef

$(eval $(call handoff_revision,a0))
$(eval $(call handoff_revision,b0))
$(eval $(call handoff_revision,g1000))
$(eval $(call handoff_revision,a1))
# the derivative's and C0's views need their own flow settings (the derivative's keep-out above all), so they
# are made with VARIANT set
ifeq ($(VARIANT),compact)
$(eval $(call handoff_revision,compact))
else
.PHONY: handoff-compact
handoff-compact:
	$(MAKE) --no-print-directory VARIANT=compact $@
endif
ifeq ($(VARIANT),c0)
$(eval $(call handoff_revision,c0))
else
.PHONY: handoff-c0
handoff-c0:
	$(MAKE) --no-print-directory VARIANT=c0 $@
endif

.PHONY: handoff
handoff: handoff-a0 handoff-b0 handoff-g1000 handoff-a1 handoff-compact handoff-c0
