# idle-to-full-load standard-cell power ratio on the final layout
POWER_DB ?= $(BUILD)/flow/results/asap7/whanganui_ssm/base/6_final.odb
POWER_NETLIST ?= $(POWER_DB:.odb=.v)
POWER_SDC ?= $(POWER_DB:.odb=.sdc)
POWER_SPEF ?= $(POWER_DB:.odb=.spef)
POWER_LIMIT_PCT := 15
POWER_MIN_ANNOTATED_PCT := 95

POWER_BUILD := $(BUILD)/power
POWER_WORKLOAD_SAIF ?= $(POWER_BUILD)/workload.saif
POWER_IDLE_SAIF ?= $(POWER_BUILD)/idle.saif

.PHONY: idle-power power-netlist-changed

# the ratio is read at SS (idle_power_ss.log), the targets' corner, and at TT
# (idle_power.log), the reading that the breakdown reproduces; both are held
# to the limit.
POWER_ENV = POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
  POWER_WORKLOAD_SAIF=$(POWER_WORKLOAD_SAIF) POWER_IDLE_SAIF=$(POWER_IDLE_SAIF) \
  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT)

idle-power: $(POWER_WORKLOAD_SAIF) $(POWER_IDLE_SAIF)
	status=0; \
	$(POWER_ENV) POWER_CORNER=SS openroad -no_init -exit power/idle_power.tcl > $(POWER_BUILD)/idle_power_ss.log 2>&1 || status=1; \
	$(POWER_ENV) POWER_CORNER=TT openroad -no_init -exit power/idle_power.tcl > $(POWER_BUILD)/idle_power.log 2>&1 || status=1; \
	cat $(POWER_BUILD)/idle_power_ss.log $(POWER_BUILD)/idle_power.log; \
	grep -qx "IDLE POWER PASS" $(POWER_BUILD)/idle_power_ss.log || status=1; \
	grep -qx "IDLE POWER PASS" $(POWER_BUILD)/idle_power.log || status=1; \
	exit $$status

# cell models
# the kit's combinational models are used as they are for R, renamed for L and SL.
# its sequential models rest on UDP tables, which Verilator does not read, so
# power/cells.v stands in for them. cell internals stay out of the trace, which
# halves the build time.
POWER_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(POWER_BUILD)/cells_%.v: power/cells.v
	mkdir -p $(@D)
	for family in AO INVBUF OA SIMPLE; do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' \
	      -e 's|^\t// Function|\t// verilator tracing_off|' -e 's|^endmodule|// verilator tracing_on\nendmodule|' \
	      $(POWER_KIT_MODELS)/asap7sc7p5t_$${family}_RVT_TT_*.v; \
	done > $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(POWER_KIT_MODELS)/empty.v >> $@
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_$*/g' power/cells.v >> $@

# gate-level bench
# the stamp holds the netlist's path, so that another netlist rebuilds the bench
$(POWER_BUILD)/netlist.txt: power-netlist-changed
	@mkdir -p $(@D)
	@echo $(abspath $(POWER_NETLIST)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

POWER_BENCH := tb/whanganui_ssm_tb.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v

$(POWER_BUILD)/sim/activity: $(POWER_BUILD)/netlist.txt $(wildcard $(POWER_NETLIST)) $(POWER_BENCH) $(wildcard tb/*.svh) \
                             $(POWER_BUILD)/cells_L.v $(POWER_BUILD)/cells_SL.v $(POWER_BUILD)/cells_R.v power/activity.cpp power/activity.vlt
	@test -f $(POWER_NETLIST) || { echo "missing input POWER_NETLIST: $(POWER_NETLIST)"; echo "IDLE POWER FAIL"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/obj
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -j 4 \
	  --top-module whanganui_ssm_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Itb -Mdir $(@D)/obj -o ../activity \
	  power/activity.vlt $(POWER_BENCH) $(POWER_NETLIST) $(POWER_BUILD)/cells_L.v $(POWER_BUILD)/cells_SL.v $(POWER_BUILD)/cells_R.v \
	  power/activity.cpp > $(POWER_BUILD)/verilator.log 2>&1

# activity windows
# the workload window is the second frame, four lines from its first line
# strobe. the idle window is eight lines from the second strobe, clear of the
# register accesses before and after.
POWER_LINE_CYCLES := 2214

$(POWER_BUILD)/workload.saif: $(POWER_BUILD)/sim/activity
	$< +test=workload +period_ns=1.176 +power_strobe=5 +power_cycles=$$((4 * $(POWER_LINE_CYCLES))) \
	  +power_saif=$@.part > $(POWER_BUILD)/workload.log
	grep -qx "BENCH PASS" $(POWER_BUILD)/workload.log
	tail -n 1 $(POWER_BUILD)/workload.log
	mv $@.part $@

$(POWER_BUILD)/idle.saif: $(POWER_BUILD)/sim/activity
	$< +test=idle +period_ns=1.176 +power_strobe=2 +power_cycles=$$((8 * $(POWER_LINE_CYCLES))) \
	  +power_saif=$@.part > $(POWER_BUILD)/idle.log
	grep -qx "BENCH PASS" $(POWER_BUILD)/idle.log
	tail -n 1 $(POWER_BUILD)/idle.log
	mv $@.part $@

# power breakdown
# standard-cell power by class, threshold voltage and unit, and the registers
# that idle still clocks, on the same reading as idle-power, whose log it must
# reproduce. the excerpt is written only when POWER_BREAKDOWN_EXCERPT and
# POWER_BREAKDOWN_RUN are given.
POWER_REFERENCE_LOG ?= $(POWER_BUILD)/idle_power.log
POWER_BREAKDOWN_EXCERPT ?=
POWER_BREAKDOWN_RUN ?=

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/breakdown.tsv
	set -o pipefail; POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  POWER_WORKLOAD_SAIF=$(POWER_WORKLOAD_SAIF) POWER_IDLE_SAIF=$(POWER_IDLE_SAIF) \
	  POWER_REFERENCE_LOG=$(POWER_REFERENCE_LOG) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  POWER_BREAKDOWN_DATA=$(POWER_BUILD)/breakdown.tsv \
	  openroad -no_init -exit power/power_breakdown.tcl 2>&1 | tee $(POWER_BUILD)/breakdown.log
ifneq ($(POWER_BREAKDOWN_EXCERPT),)
	$(PYTHON) power/power_breakdown.py --data $(POWER_BUILD)/breakdown.tsv --run "$(POWER_BREAKDOWN_RUN)" \
	  --output $(POWER_BREAKDOWN_EXCERPT)
endif

# power estimate of a stage's database, to judge a change at the tree stage
# or global route (power/stage_groups.tcl): the idle power check's libraries
# and the stage's constraints, wires estimated from placement, and the
# activities of a finished build's bench runs (STAGE_POWER_SAIFS, a power
# folder), whose register and port names the stage shares. a gauge, not the
# check: no limit is applied, and the share of annotated pins is printed,
# since cells that later stages rename or add take the activity that OpenSTA
# propagates.
STAGE_POWER_STAGE ?= 4_cts
STAGE_POWER_SAIFS ?= $(POWER_BUILD)
.PHONY: stage-power
stage-power:
	mkdir -p $(BUILD)/stage_power
	set -o pipefail; POWER_DB=$(FLOW_RESULTS)/$(STAGE_POWER_STAGE).odb POWER_SDC=$(FLOW_RESULTS)/$(STAGE_POWER_STAGE).sdc \
	  POWER_WORKLOAD_SAIF=$(STAGE_POWER_SAIFS)/workload.saif POWER_IDLE_SAIF=$(STAGE_POWER_SAIFS)/idle.saif \
	  openroad -no_init -exit power/stage_groups.tcl 2>&1 | tee $(BUILD)/stage_power/$(STAGE_POWER_STAGE).log
	grep -q "stage power idle     total" $(BUILD)/stage_power/$(STAGE_POWER_STAGE).log
