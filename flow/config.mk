export PLATFORM        = asap7
export DESIGN_NAME     = whanganui_ssm
export DESIGN_NICKNAME = whanganui_ssm

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/pkg/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc

# later hooks read the constraints under this name, since ORFS unsets SDC_FILE after synthesis
export FLOW_SDC_FILE = $(SDC_FILE)

export NUM_CORES ?= 4

# macros
MACROS = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the fakeregfiles have an abstract and no layout
export GDS_ALLOW_EMPTY = fake.*

# corners
# synthesis maps at the slow corner, and the register files' one typical view serves both corners
export CORNER         ?= WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
include $(PROJECT_DIR)/flow/synth.mk

# floorplan
export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION  = 53
export FLOORPLAN_ASPECT_RATIO = 1.5
# the die fixed at RTL freeze (d8c885f), which the locked goal bounds: the
# utilization and aspect ratio above gave it from the frozen RTL's area and
# now only set the report of what they would give
export FLOORPLAN_DIE_WIDTH    = 150.336
export FLOORPLAN_DIE_HEIGHT   = 225.720
export NORTH_STRIP_HEIGHT     = 7
export EAST_STRIP_WIDTH       = 8
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS         = $(FLOW_SCRIPTS)/pins.tcl
export PIN_LAYER_SIDES        = $(IO_PLACER_H)
export PIN_LAYER_NORTH        = $(IO_PLACER_V)
export PIN_ORDER_EAST         = $(PROJECT_DIR)/flow/pin_order_east.txt

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PIN_CHANNEL   = 10
export MACRO_HALO          = 1
# rows are cut 1 um around each macro, which leaves 8 um of rows in each pin channel
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/lane_clusters.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree, routing and final report
# kept in their own files, so that a change there redoes only those stages
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
