SYNTH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# the platform assigns DONT_USE_CELLS with '=' after this file is read, so
# the list is set with override, which also keeps the platform's own entries.
# DFFHQx4 and DFFLQx4 are barred because they have Q and no scan twin.
# the R cells are barred until the threshold voltage stage after the ECO
# stage (vt_swap.tcl), which gives them to the cells whose paths have room.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R
export DONT_USE_CELLS

# R libraries
# every R library is read at both corners, with the R cells' LEF and GDS, for
# the threshold voltage stage, and the inputs' driving cell (BUFx2_ASAP7_75t_R)
# comes from them. synthesis maps to the L and SL libraries of the slow
# corner alone (LIB_FILES), as before.
R_LIBRARIES = AO_RVT_%_nldm_211120.lib.gz INVBUF_RVT_%_nldm_220122.lib.gz OA_RVT_%_nldm_211120.lib.gz \
              SEQ_RVT_%_nldm_220123.lib SIMPLE_RVT_%_nldm_211120.lib.gz
export SLOW_LIB_FILES += $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,SS,$(R_LIBRARIES)))
export FAST_LIB_FILES += $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,FF,$(R_LIBRARIES)))
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# constraints
# flow.sdc reads func.sdc from here, because the flow copies SDC_FILE away.
export CONSTRAINTS_DIR = $(abspath $(SYNTH_DIR)/../constraints)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# frontend
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SYNTH_DIR)/synth.tcl

# mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# clock gating
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# scan
export SCAN_FLOP_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
export SCAN_DOMAINS = core_clk 8 lane_clk 1 apb_clk 1
export SCAN_UNCHAINED = u_core_reset_sync.stage* u_lane_reset_sync.stage* u_apb_reset_sync.stage*
