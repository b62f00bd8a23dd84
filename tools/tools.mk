export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 4

# versions, part of the content stamps of the stages
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
FLOW_VERSION := $(shell /usr/local/bin/laypnr -version 2>&1)

# synthesis
# $(1) output folder, $(2) constraints, $(3) top, $(4) parameters NAME=VALUE, $(5) sources
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) /usr/bin/time -f '%e s %M kB' -o $(1)/reports/time.txt \
	gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) '$(4)' $(5) > $(1)/synth.log 2>&1

# cells, area and slack by the estimate of the placed design
synthesis_summary = grep -h '\[FLOW-040\]' $(1)/synth.log

# reference for the equivalence check, with the scan outputs taken off
# $(1) reference file, $(2) top, $(3) parameters, $(4) sources, $(5) file that lists the libraries
reference = gatesyn ref --top $(2) $(addprefix -G ,$(3)) $$(sed 's/^/--lib /' $(5)) \
	--remove-port scan_out --findings $(1).findings --threads $(THREADS) -o $(1) $(4) > $(1).log 2>&1

# equivalence check
# $(1) working folder, $(2) reference, $(3) netlist, $(4) stages of synthesis, $(5) file that lists the libraries
# placement may trade the LVT flops for other flavours, so the check reads every flavour of the flops
# the check refuses links and inputs in its working folder, so it runs in the real folder with the inputs below it
equivalence_job = python3 tools/eqcheck_job.py --work $(1) --reference $(2) --netlist $(3) --stages $(4) --top $(TOP) \
	$(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --remove-port scan_out --threads $(THREADS) \
	--liberty $$(cat $(5)) $(foreach flavour,RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(6) && (cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1)
equivalence = $(call equivalence_job,$(1),$(2),$(3),$(4),$(5)) || { tail -n 5 $(1)/run.log; exit 1; }; tail -n 1 $(1)/run.log

# the same with one AND2 of the netlist turned into an OR2, which passes only if the check proves a difference
equivalence_mutant = { $(call equivalence_job,$(1),$(2),$(3),$(4),$(5),--mutate) || true; }; tail -n 1 $(1)/run.log; \
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/run.log

# place and route
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc
# the steps of a stage run one at a time, also under make -j
flow_stage = $(foreach step,$(1),$(flow) -j 1 do-$(step) &&) true

# simulator
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs
simulate = poppy sim --threads 1 -f $(1) --top $(2) --seed $(3) $(4)

# the kit models its sequential cells in RVT alone, so the LVT clock gate of the RTL takes the RVT model
# under the LVT name, in a copy made at run time
# $(1) model file
cell_models = sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)

# views of a database
# $(1) database, $(2) DEF or Verilog file
laypnr = /usr/local/bin/laypnr -no_splash -threads $(THREADS) -exit
write_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(laypnr) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
write_netlist = ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) $(laypnr) $(FLOW_HOME)/scripts/write_verilog.tcl > $(2).log 2>&1
