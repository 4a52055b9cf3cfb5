# Adour-PCX flow settings

export PLATFORM         = asap7
export DESIGN_NAME      = adour_pcx
export DESIGN_NICKNAME  = adour_pcx

export PCX_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PCX_FLOW_DIR)/..)

# Design sources
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export WINDOW            ?= 8
export VERILOG_TOP_PARAMS = WINDOW $(WINDOW)
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/adour_pcx.sdc
export PCX_SDC_FILE       = $(SDC_FILE)

# Queue macro
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY  = fake.*

# Threshold voltages. The first one named gives the flops and the clock
# buffers; the SLVT share is held at 32% or less by scripts/slvt_share.tcl.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# DFFHQx4 has no scan twin, so it goes into DONT_USE_CELLS on make's command
# line (the platform overwrites the variable here).
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# Corners for repair and timing
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline comes from scripts/outline.tcl on the WINDOW 8 netlist (53%
# with the hold buffers, 1.6:1) and stays fixed from RTL freeze on. A new
# WINDOW or a larger RTL needs a new outline.
export DIE_AREA   = 0 0 208.116 131.760
export CORE_AREA  = 2.160 2.160 205.956 129.600
export PRE_FLOORPLAN_TCL    = $(PCX_FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL        = $(PCX_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(PCX_FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL  = $(PCX_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 0.54
export PRE_TAPCELL_TCL      = $(PCX_FLOW_DIR)/clock_switch.tcl
export TAPCELL_TCL          = $(PCX_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(PCX_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# Placement
export PLACE_DENSITY_LB_ADDON     = 0.20
export PRE_GLOBAL_PLACE_TCL       = $(PCX_FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL      = $(PCX_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL             = $(PCX_FLOW_DIR)/wire_rc.tcl
export POST_RESIZE_TCL            = $(PCX_FLOW_DIR)/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL       = $(PCX_FLOW_DIR)/wire_rc.tcl
export POST_DETAIL_PLACE_TCL      = $(PCX_FLOW_DIR)/connect_supplies.tcl

# Clock tree
export PRE_CTS_TCL             = $(PCX_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(PCX_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_BUF_DISTANCE        = 60
# The hold margin covers the gap between estimated and extracted wires until
# the sign-off ECO, which repairs with the extracted parasitics at 5 ps. At
# 20 ps nearly every scan link took a buffer (runs/scan-order.rst).
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# Reports
export SKIP_REPORT_METRICS = 1

# Final report
# M8 and M9 need a resistance for the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(PCX_FLOW_DIR)/wire_rc.tcl
