SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

CONFIG := signoff/whanganui_ssm.toml
BUILD := build
NUM_CORES ?= 8
PYTHON ?= python3

-include flow/flow.mk
-include flow/check_clocks.mk
-include power/power.mk
-include model/murphi/model.mk
-include sim/scan_shift/scan_shift.mk

.PHONY: help ci ci-function ci-scan scan-chains check-slvt own-checks reset-x bench model-test picture signoff views view-files pin-table views-excerpt check-outline release-excerpts views-commit check-manifest compare-builds

help:
	@echo "make ci         checks that run on every landing"
	@echo "make bench      testbench runs on the RTL through signoff"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make model      the Murphi models (needs rumur)"
	@echo "make views      hand-off views of the final layout and their checks"
	@echo "make check-outline   the final die against the outline fixed at RTL freeze"
	@echo "make release-excerpts   runs/ excerpts of the lane skew, idle power and outline reports"

# function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

model-test:
	$(PYTHON) model/test_ssm_model.py

# placed design against the floorplan and scan targets, and the early sign-off
SCAN_SETTINGS = SCAN_DOMAINS="core_clk 8 lane_clk 1 apb_clk 1" \
                SCAN_UNCHAINED="u_core_reset_sync.stage* u_lane_reset_sync.stage* u_apb_reset_sync.stage*"
ci-scan: ci-place
	cd $(FLOW_RESULTS) && $(SCAN_SETTINGS) \
	  openroad -no_init -exit -db 3_3_place_gp.odb $(CURDIR)/flow/scripts/check_scan.tcl

# chains of a database from the tree stage on, which orders them again,
# against the chain file that the shift simulation reads
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAIN_FILE ?= $(FLOW_RESULTS)/scan_chains.txt
scan-chains:
	test -f $(SCAN_DB) || { echo "scan-chains: no database $(SCAN_DB)"; exit 1; }
	$(SCAN_SETTINGS) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) \
	  openroad -no_init -exit -db $(SCAN_DB) flow/scripts/check_scan.tcl

# SLVT share of the standard cells, on the latest database given
SLVT_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
check-slvt:
	CHECK_DB=$(SLVT_DB) openroad -no_init -exit flow/scripts/check_slvt.tcl

# four-state reset simulation in Icarus: no control output unknown after the
# minimum-length resets, enc_ready 0 through the core reset
STDCELL_RVT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
reset-x:
	mkdir -p $(BUILD)/reset_x
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(STDCELL_RVT)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BUILD)/reset_x/seq_lvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(STDCELL_RVT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(BUILD)/reset_x/invbuf_lvt.v
	iverilog -g2012 -o $(BUILD)/reset_x/tb.out -s ssm_reset_x_tb tb/four_state/ssm_reset_x_tb.sv \
	  rtl/lib/*.sv rtl/*.sv tb/models/*.v $(BUILD)/reset_x/seq_lvt.v $(BUILD)/reset_x/invbuf_lvt.v > $(BUILD)/reset_x/compile.log 2>&1
	timeout 600 vvp -n $(BUILD)/reset_x/tb.out | tee $(BUILD)/reset_x/run.log
	grep -qx "RESET-X PASS" $(BUILD)/reset_x/run.log

ci: model-test reset-x ci-function ci-place ci-scan
	$(MAKE) --no-print-directory check-slvt

# layout picture of the placed design for the README and runs/
PICTURE_STAGE ?= 3_place
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture:
	mkdir -p $(BUILD)/picture
	echo 'read_db $$::env(PICTURE_DB); write_def $$::env(PICTURE_DEF)' > $(BUILD)/picture/def.tcl
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(BUILD)/picture/layout.def \
	  openroad -no_init -exit $(BUILD)/picture/def.tcl > $(BUILD)/picture/def.log
	PICTURE_LEFS="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)" \
	  PICTURE_DEF=$(BUILD)/picture/layout.def PICTURE_FILE=runs/$(PICTURE_STAGE).png \
	  klayout -zz -r flow/scripts/layout_picture.py

# the whole level: every stage to GDS, the hand-off views, signoff (whose
# rebuilt check compares the committed views with those just built), then
# the own checks on the final layout and the views' manifest. each check
# runs even when one before it fails, and the target fails if any of them
# did.
SIGNOFF_OUT := $(BUILD)/signoff/full
# SIGNOFF_ARGS=--record writes runs/signoff.csv from this run
SIGNOFF_ARGS ?=
signoff: final
	status=0; \
	$(MAKE) --no-print-directory view-files || { echo "view-files FAILED"; status=1; }; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff_run.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff_run.log || status=1; \
	exit $$status

# the own checks on the final layout, side by side, each into its own log
# (build/own_checks), shown in order once all have ended; the target fails if
# any of them did, or left no status (the recipe's shell stops at a failing
# command, so the status is written from an if)
OWN_CHECKS := check-clocks idle-power scan-chains scan-shift reset-x check-manifest check-slvt
own-checks:
	rm -rf $(BUILD)/own_checks
	mkdir -p $(BUILD)/own_checks
	for check in $(OWN_CHECKS); do \
	  { if $(MAKE) --no-print-directory $$check SLVT_DB=$(FLOW_RESULTS)/6_final.odb > $(BUILD)/own_checks/$$check.log 2>&1; \
	    then echo 0; else echo 1; fi > $(BUILD)/own_checks/$$check.status; } & \
	done; \
	wait; \
	status=0; \
	for check in $(OWN_CHECKS); do \
	  cat $(BUILD)/own_checks/$$check.log; \
	  test "$$(cat $(BUILD)/own_checks/$$check.status 2>/dev/null)" = 0 || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# the released die against the outline fixed at RTL freeze (d8c885f)
OUTLINE_DB ?= $(FLOW_RESULTS)/6_final.odb
OUTLINE_WIDTH_UM := 150.336
OUTLINE_HEIGHT_UM := 225.720
check-outline:
	mkdir -p $(BUILD)/outline
	set -o pipefail; OUTLINE_DB=$(OUTLINE_DB) OUTLINE_WIDTH_UM=$(OUTLINE_WIDTH_UM) OUTLINE_HEIGHT_UM=$(OUTLINE_HEIGHT_UM) \
	  openroad -no_init -exit flow/scripts/check_outline.tcl 2>&1 | tee $(BUILD)/outline/check.log
	grep -qx "OUTLINE PASS" $(BUILD)/outline/check.log

# hand-off views for integration: GDS, netlist, SPEF, constraints of both
# modes for each corner, an abstract LEF, and a Liberty timing model for each
# corner, then their checks. view-files builds them from the results folder
# given (VIEW_RESULTS) without running the flow.
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_DB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_SPEF ?= $(VIEW_RESULTS)/6_final.spef
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
# the layout as the generated files name it, in place of its path. it names
# no commit or run, so that a rebuild of the same layout writes the same
# files; views/manifest.txt names the run and commit of the committed views
VIEW_SOURCE ?= the final layout
VIEW_VARIABLES = $(FLOW_WORK)/objects/asap7/whanganui_ssm/base/vars.tcl
VIEW_ENV = FLOW_VARIABLES=$(VIEW_VARIABLES) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SOURCE="$(VIEW_SOURCE)"
PIN_TABLE_ENV = VIEW_DB=$(VIEW_DB) VIEW_SOURCE="$(VIEW_SOURCE)" VIEW_PIN_ORDER=flow/pin_order_east.txt \
  VIEW_PIN_TABLE=$(abspath $(VIEW_WORK))/pin_table.rst

views: final
	$(MAKE) --no-print-directory view-files

view-files:
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	echo "$(VIEW_SOURCE)" > $(VIEW_WORK)/source
	$(ORFS) vars
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/whanganui_ssm.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/whanganui_ssm.v
	$(SCAN_SETTINGS) $(PYTHON) flow/scripts/chain_view.py --chains $(VIEW_RESULTS)/scan_chains.txt \
	  --source "$(VIEW_SOURCE)" --output $(VIEW_DIR)/whanganui_ssm_scan_chains.txt
	cp $(VIEW_SPEF) $(VIEW_DIR)/whanganui_ssm.spef
	# the two corners are built side by side (a session each, as before), each
	# into its own log, and the logs are shown in order once both have ended
	pids=""; \
	for corner in slow fast; do \
	  { $(VIEW_ENV) CONSTRAINTS_DIR=$(CURDIR)/constraints VIEW_CORNER=$$corner \
	      VIEW_SDC=$(CURDIR)/constraints/func.sdc VIEW_DIR=$(abspath $(VIEW_DIR)) \
	      openroad -no_init -exit flow/scripts/views.tcl > $(VIEW_WORK)/views_$$corner.log 2>&1 \
	      || { tail -n 20 $(VIEW_WORK)/views_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	      log=$(VIEW_WORK)/handoff_$${mode}_$$corner.log; \
	      $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc \
	        VIEW_HANDOFF_SDC=$(VIEW_DIR)/whanganui_ssm_$${mode}_$$corner.sdc \
	        VIEW_SLACKS=$(VIEW_WORK)/$${mode}_$$corner.slacks \
	        openroad -no_init -exit flow/scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	      tail -n 1 $$log; \
	    done; } > $(VIEW_WORK)/corner_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(VIEW_WORK)/corner_slow.log $(VIEW_WORK)/corner_fast.log; \
	test $$status -eq 0 || { echo "view-files: a corner's views failed"; exit 1; }
	# the checks of the views, side by side, each into its own log
	pids=""; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    FLOW_VARIABLES=$(VIEW_VARIABLES) VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEW_DIR)/whanganui_ssm.v \
	      VIEW_SPEF=$(VIEW_DIR)/whanganui_ssm.spef VIEW_HANDOFF_SDC=$(VIEW_DIR)/whanganui_ssm_$${mode}_$$corner.sdc \
	      VIEW_SLACKS=$(VIEW_WORK)/$${mode}_$$corner.slacks \
	      sta -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl > $(VIEW_WORK)/check_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	$(SCAN_SETTINGS) SCAN_CHAIN_FILE=$(abspath $(VIEW_DIR))/whanganui_ssm_scan_chains.txt \
	  openroad -no_init -exit -db $(VIEW_DB) flow/scripts/check_scan.tcl > $(VIEW_WORK)/check_chains.log 2>&1 & \
	pids="$$pids $$!"; \
	$(PIN_TABLE_ENV) openroad -no_init -exit flow/scripts/pin_table.tcl > $(VIEW_WORK)/pin_table.log 2>&1 & \
	pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    tail -n 8 $(VIEW_WORK)/check_$${mode}_$$corner.log; \
	  done; \
	done; \
	grep "^check_scan: " $(VIEW_WORK)/check_chains.log || { tail -n 5 $(VIEW_WORK)/check_chains.log; status=1; }; \
	grep -E "^(PIN ORDER|pin_table:)" $(VIEW_WORK)/pin_table.log || { tail -n 5 $(VIEW_WORK)/pin_table.log; status=1; }; \
	$(PYTHON) flow/scripts/check_views.py --lef $(VIEW_DIR)/whanganui_ssm.lef \
	  --liberty $(VIEW_DIR)/whanganui_ssm_slow.lib --liberty $(VIEW_DIR)/whanganui_ssm_fast.lib \
	  --netlist $(VIEW_DIR)/whanganui_ssm.v | tee $(VIEW_WORK)/check_views.log || status=1; \
	exit $$status

# the committed views (views/) and their manifest, from the views built.
# VIEWS_RELEASE names the release, VIEWS_FROM the run and commit that built
# them; the manifest lists every view, the GDS and SPEF included
VIEWS_COMMITTED := views
views-commit:
	test -n "$(VIEWS_RELEASE)" && test -n "$(VIEWS_FROM)" || { echo "views-commit: set VIEWS_RELEASE and VIEWS_FROM"; exit 1; }
	$(PYTHON) flow/scripts/view_manifest.py write --views $(VIEW_DIR) --committed $(VIEWS_COMMITTED) \
	  --manifest $(VIEWS_COMMITTED)/manifest.txt --release "$(VIEWS_RELEASE)" --source "$(VIEWS_FROM)"

# the committed views and the views just built against the manifest, byte
# for byte; MANIFEST_BUILT= checks the committed copies only
MANIFEST_BUILT ?= $(VIEW_DIR)
check-manifest:
	$(PYTHON) flow/scripts/view_manifest.py check $(if $(MANIFEST_BUILT),--views $(MANIFEST_BUILT)) \
	  --committed $(VIEWS_COMMITTED) --manifest $(VIEWS_COMMITTED)/manifest.txt

# two builds compared stage by stage
COMPARE_WORK := $(BUILD)/compare_builds
compare-builds:
	test -n "$(COMPARE_FIRST)" && test -n "$(COMPARE_SECOND)" || { echo "compare-builds: set COMPARE_FIRST and COMPARE_SECOND"; exit 1; }
	rm -rf $(COMPARE_WORK)
	$(PYTHON) flow/scripts/compare_builds.py $(COMPARE_FIRST) $(COMPARE_SECOND) --work $(COMPARE_WORK) --jobs 2 \
	  | tee $(BUILD)/compare_builds.log

# east-edge pin table of the integration notes, from the final layout
pin-table:
	mkdir -p $(VIEW_WORK)
	$(PIN_TABLE_ENV) VIEW_PIN_DOC=doc/integration.rst openroad -no_init -exit flow/scripts/pin_table.tcl

# the committed excerpt of the last views built
# VIEWS_RUN names the run that built them, since the views themselves name none
VIEWS_RUN ?=
views-excerpt:
	$(PYTHON) flow/scripts/views_excerpt.py --views $(VIEW_DIR) --work $(VIEW_WORK) --output runs/views_excerpt.rst \
	  --run "$(VIEWS_RUN)"

# short excerpts of the release reports for runs/ (per-lane skew, idle to
# full-load power, outline), from the logs of check-clocks, idle-power and
# check-outline on this build. RELEASE_RUN names the run that made them.
RELEASE_RUN ?= the final layout of $(shell git rev-parse --short HEAD)
release-excerpts:
	$(PYTHON) flow/scripts/release_excerpts.py --build $(BUILD) --run "$(RELEASE_RUN)" --output-dir runs
