CHECK_CLOCKS_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/check_clocks.tcl

# inputs
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints
CLOCK_REPORTS ?= $(PROJECT_ROOT)/build/check_clocks

# limits of the requirements
CORE_SKEW_LIMIT_PS ?= 80
CORE_INSERTION_LIMIT_PS ?= 350
LANE_INSERTION_LIMIT_PS ?= 350
LANE_WINDOW_LIMIT_PS ?= 40
LANE_SPREAD_LIMIT_PS ?= 150

# one corner per session, because a generated clock's latency mixes corners
# when several are loaded. every session runs before the status is returned.
.PHONY: check-clocks
check-clocks:
	mkdir -p $(CLOCK_REPORTS)
	$(ORFS) vars
	set -o pipefail; status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    FLOW_VARIABLES=$(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_SDC=$(CLOCK_CONSTRAINTS_DIR)/$$mode.sdc \
	    CORE_SKEW_LIMIT_PS=$(CORE_SKEW_LIMIT_PS) CORE_INSERTION_LIMIT_PS=$(CORE_INSERTION_LIMIT_PS) \
	    LANE_INSERTION_LIMIT_PS=$(LANE_INSERTION_LIMIT_PS) LANE_WINDOW_LIMIT_PS=$(LANE_WINDOW_LIMIT_PS) \
	    LANE_SPREAD_LIMIT_PS=$(LANE_SPREAD_LIMIT_PS) \
	      openroad -no_init -exit $(CHECK_CLOCKS_SCRIPT) 2>&1 | tee $(CLOCK_REPORTS)/$$corner-$$mode.log || status=1; \
	  done; \
	done; \
	grep -h "^clocks " $(CLOCK_REPORTS)/{slow,fast}-{func,shift}.log; \
	exit $$status
