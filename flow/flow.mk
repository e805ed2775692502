FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK    := $(PROJECT_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/whanganui_ssm/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps

NUM_CORES ?= 4

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the ORFS flow directory)
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

# stage inputs
# each stage depends on a stamp holding a hash of its inputs and of the stamp
# before it, rewritten only when the hash changes, so a touched file redoes nothing
SYNTH_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth.tcl \
               $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) \
               $(sort $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv $(PROJECT_ROOT)/rtl/lib/*.sv $(PROJECT_ROOT)/rtl/*.sv))
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_DIR)/pin_order_east.txt \
                   $(addprefix $(FLOW_DIR)/scripts/,floorplan.tcl scan_replace.tcl pins.tcl macros.tcl pdn.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan $(addprefix $(FLOW_DIR)/scripts/,lane_clusters.tcl scan_stitch.tcl)
PLACE_INPUTS = $(FLOW_STAMPS)/global_place
CTS_INPUTS = $(FLOW_STAMPS)/place $(FLOW_DIR)/cts.mk $(addprefix $(FLOW_DIR)/scripts/,clock_tree.tcl clock_tree_repair.tcl scan_order.tcl hold_mend.tcl)
GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts $(FLOW_DIR)/route.mk $(addprefix $(FLOW_DIR)/scripts/,global_route_hold.tcl eco_repairs.tcl hold_mend.tcl)
ROUTE_INPUTS = $(FLOW_STAMPS)/global_route $(addprefix $(FLOW_DIR)/scripts/,route_eco.tcl eco_repairs.tcl eco_extract.tcl hold_mend.tcl slew_split.tcl)
FILL_INPUTS = $(FLOW_STAMPS)/route $(FLOW_DIR)/fill.mk
ECO_INPUTS = $(FLOW_STAMPS)/fill $(addprefix $(FLOW_DIR)/scripts/,eco_extract.tcl eco.tcl eco_repairs.tcl hold_mend.tcl slew_split.tcl vt_swap.tcl)
LANE_CLOCK_INPUTS = $(FLOW_STAMPS)/eco $(addprefix $(FLOW_DIR)/scripts/,lane_clock_vt.py diag_lane_clock_swap.tcl check_clocks.tcl clock_skew_vt.tcl) \
                    $(PROJECT_ROOT)/constraints/func.sdc
FINAL_INPUTS = $(FLOW_STAMPS)/lane_clock $(FLOW_DIR)/route.mk $(FLOW_DIR)/scripts/pdn.tcl

.PHONY: flow-inputs-changed
flow-inputs-changed:

$(FLOW_STAMPS)/%: flow-inputs-changed
	@mkdir -p $(@D)
	@{ echo $($(shell echo $* | tr a-z A-Z)_INPUTS); cat $($(shell echo $* | tr a-z A-Z)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/global_route
	$(ORFS) do-5_1_grt

# the detailed route ends with repair rounds in its own session
# (route_eco.tcl), set here on the stage's own command line so that the
# variable belongs to this stage alone
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_2_route POST_DETAIL_ROUTE_TCL=$(FLOW_DIR)/scripts/route_eco.tcl

# filler cells of every threshold voltage (fill.mk)
include $(FLOW_DIR)/fill.mk
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/fill
	$(ORFS) do-5_3_fillcell FILL_CELLS="$(FILL_CELLS_ALL)"

# last fixes on the routed database, which the final stage reads as 5_route.
# the script runs from the flow's folder, as the flow's own scripts do, since
# the variables file names the scripts relative to it
$(FLOW_RESULTS)/5_5_vt.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco
	$(ORFS) vars FILL_CELLS="$(FILL_CELLS_ALL)"
	cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
	  ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(FLOW_RESULTS)/5_3_fillcell.spef \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/eco_extract.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_4_eco_extract.log
	cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
	  ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(FLOW_RESULTS)/5_3_fillcell.spef \
	  ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco.odb NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/eco.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_4_eco.log
	$(MAKE) --no-print-directory vt-swap VT_INPUT=5_4_eco.odb

# the threshold voltage of each lane's forwarded clock branch, chosen by the
# lane's window at SS and FF (lane_clock_vt.py), on the database of the
# threshold voltage stage, then the core_clk skew by the threshold voltage
# of leaf drivers (clock_skew_vt.tcl: SS, then FF, a session each, with the
# skew limit of make check-clocks less a margin); the extraction stands, as
# no wire changes. the final stage reads the result as 5_route
LANE_CLOCK_WORK = $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_6_lane_clock
SKEW_MARGIN_PS ?= 4
SKEW_ENV = cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
           SKEW_DB=$(FLOW_RESULTS)/5_6_lane_clock.odb SKEW_SPEF=$(FLOW_RESULTS)/5_5_vt_input.spef \
           SKEW_SDC=$(PROJECT_ROOT)/constraints/func.sdc SKEW_LIMIT_PS=$(CORE_SKEW_LIMIT_PS) \
           SKEW_MARGIN_PS=$(SKEW_MARGIN_PS) SKEW_SWAPS=$(FLOW_RESULTS)/skew_swaps_ss.txt
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_vt.odb $(FLOW_STAMPS)/lane_clock
	$(ORFS) vars
	rm -rf $(LANE_CLOCK_WORK) $(FLOW_RESULTS)/skew_swaps_ss.txt $(FLOW_RESULTS)/skew_swaps.txt $(FLOW_RESULTS)/5_7_skew.odb
	$(PYTHON) $(FLOW_DIR)/scripts/lane_clock_vt.py --db $(FLOW_RESULTS)/5_5_vt.odb \
	  --spef $(FLOW_RESULTS)/5_5_vt_input.spef --sdc $(PROJECT_ROOT)/constraints/func.sdc \
	  --variables $(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl --scripts $(FLOW_DIR)/scripts \
	  --work $(LANE_CLOCK_WORK) --output $(FLOW_RESULTS)/5_6_lane_clock.odb \
	  --table $(FLOW_RESULTS)/lane_clock_vt.txt \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_6_lane_clock.log
	$(SKEW_ENV) SKEW_STEP=slow openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/clock_skew_vt.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_7_skew_slow.log
	test -f $(FLOW_RESULTS)/skew_swaps_ss.txt
	$(SKEW_ENV) SKEW_STEP=fast SKEW_SWAPS_OUTPUT=$(FLOW_RESULTS)/skew_swaps.txt SKEW_OUTPUT=$(FLOW_RESULTS)/5_7_skew.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/clock_skew_vt.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/whanganui_ssm/base/5_7_skew_fast.log
	test -f $(FLOW_RESULTS)/5_7_skew.odb
	cp $(FLOW_RESULTS)/5_7_skew.odb $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

# threshold voltage by slack (vt_swap.tcl) on a routed database of the
# results folder: its extraction, the swap at SS, then the check at FF,
# which writes 5_5_vt.odb and the list of swapped cells (vt_swaps.txt)
VT_INPUT ?= 5_4_eco.odb
VT_LOGS = $(FLOW_WORK)/logs/asap7/whanganui_ssm/base
VT_ENV = cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
         VT_DB=$(FLOW_RESULTS)/$(VT_INPUT) VT_SPEF=$(FLOW_RESULTS)/5_5_vt_input.spef
.PHONY: vt-swap
vt-swap:
	rm -f $(FLOW_RESULTS)/5_5_vt.odb
	$(ORFS) vars
	cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
	  ECO_INPUT=$(VT_INPUT) ECO_SPEF=$(FLOW_RESULTS)/5_5_vt_input.spef \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/eco_extract.tcl \
	  2>&1 | tee $(VT_LOGS)/5_5_vt_extract.log
	$(VT_ENV) VT_STEP=swap VT_SWAPS=$(FLOW_RESULTS)/vt_swaps_ss.txt \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/vt_swap.tcl \
	  2>&1 | tee $(VT_LOGS)/5_5_vt_swap.log
	$(VT_ENV) VT_STEP=hold VT_SWAPS=$(FLOW_RESULTS)/vt_swaps_ss.txt VT_SWAPS_OUTPUT=$(FLOW_RESULTS)/vt_swaps.txt \
	  VT_OUTPUT=$(FLOW_RESULTS)/5_5_vt.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/vt_swap.tcl \
	  2>&1 | tee $(VT_LOGS)/5_5_vt_hold.log
	test -f $(FLOW_RESULTS)/5_5_vt.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ORFS) do-finish do-gds

.PHONY: synth floorplan global-place place cts global-route route eco final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# hold slack shift per endpoint from the tree stage's estimate to the global
# routes and to the extraction, on a build that has reached 5_3_fillcell.
# one session at a time. not part of make signoff.
HOLD_SHIFT_RESULTS ?= $(FLOW_RESULTS)
HOLD_SHIFT_WORK    ?= $(FLOW_WORK)/hold_shift
HOLD_SHIFT_BAND    ?= 30
HOLD_SHIFT_ENV = cd $(FLOW_HOME) && FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
                 HOLD_SHIFT_RESULTS=$(HOLD_SHIFT_RESULTS)
HOLD_SHIFT_RUN = openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/hold_shift.tcl
HOLD_SHIFT_COMPARE = tclsh $(FLOW_DIR)/scripts/hold_shift_compare.tcl $(HOLD_SHIFT_BAND)

.PHONY: hold-shift
hold-shift:
	$(ORFS) vars
	mkdir -p $(HOLD_SHIFT_WORK)
	$(HOLD_SHIFT_ENV) HOLD_SHIFT_DB=4_cts.odb HOLD_SHIFT_PARASITICS=placement \
	  HOLD_SHIFT_TABLE=$(HOLD_SHIFT_WORK)/cts.txt $(HOLD_SHIFT_RUN) > $(HOLD_SHIFT_WORK)/cts.log 2>&1
	$(HOLD_SHIFT_ENV) HOLD_SHIFT_DB=5_1_grt.odb HOLD_SHIFT_PARASITICS=global_routing \
	  HOLD_SHIFT_TABLE=$(HOLD_SHIFT_WORK)/grt.txt $(HOLD_SHIFT_RUN) > $(HOLD_SHIFT_WORK)/grt.log 2>&1
	$(HOLD_SHIFT_ENV) HOLD_SHIFT_DB=5_3_fillcell.odb HOLD_SHIFT_PARASITICS=$(HOLD_SHIFT_RESULTS)/5_3_fillcell.spef \
	  HOLD_SHIFT_TABLE=$(HOLD_SHIFT_WORK)/routed.txt $(HOLD_SHIFT_RUN) > $(HOLD_SHIFT_WORK)/routed.log 2>&1
	{ $(HOLD_SHIFT_COMPARE) $(HOLD_SHIFT_WORK)/cts.txt $(HOLD_SHIFT_WORK)/routed.txt && \
	  $(HOLD_SHIFT_COMPARE) $(HOLD_SHIFT_WORK)/grt.txt $(HOLD_SHIFT_WORK)/routed.txt && \
	  $(HOLD_SHIFT_COMPARE) $(HOLD_SHIFT_WORK)/cts.txt $(HOLD_SHIFT_WORK)/grt.txt; } > $(HOLD_SHIFT_WORK)/shift.txt
	cat $(HOLD_SHIFT_WORK)/shift.txt

# continuous integration
# the floorplan check reads the settings of the run from the file that ORFS writes for them
.PHONY: ci-place
ci-place: NUM_CORES = 8
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl CHECK_DB=$< \
	  openroad -no_init -exit $(FLOW_DIR)/scripts/check_floorplan.tcl
	cd $(PROJECT_ROOT) && signoff run signoff/whanganui_ssm.toml --early $<
