# ============================================================================
# floorplan_bad_settings.mk : wrong halo, stack gap and top layer
# ============================================================================

PRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PRS_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = prs_top
export DESIGN_NICKNAME  = prs_top
export PLATFORM         = asap7
PRS_RTL_DIR            ?= $(PRS_ROOT)/rtl
export VERILOG_FILES    = $(sort $(wildcard $(PRS_RTL_DIR)/*.sv))
export SDC_FILE         = $(PRS_ROOT)/flow/prs_top.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour gives the flip-flops and the clock buffers.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PRS_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL  = $(PRS_ROOT)/flow/synth_macros.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 590
# The area script maps with 'map -D', which honours the period; the speed
# script left 26-bit adders as ripple chains of 613 ps.
export ABC_AREA                = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard-cell area with scan flip-flops and taps, from the last synthesis
# of the full design. The outline is derived from it and frozen with the RTL.
export PRS_CELL_AREA    = 11609
export PRS_UTILIZATION  = 0.52
export PRS_CHANNEL_ROWS = 14.04
export PRS_MACRO_HALO   = 2.16
export PRS_DIE_MARGIN   = 1.08
export PRS_STACK_GAP    = 0.960

PRS_OUTLINE := $(shell tclsh $(PRS_ROOT)/flow/outline.tcl $(PRS_CELL_AREA) \
  $(PRS_UTILIZATION) $(PRS_CHANNEL_ROWS) $(PRS_MACRO_HALO) $(PRS_DIE_MARGIN) \
  $(FLOW_HOME)/platforms/asap7/lef)
export DIE_AREA         = $(wordlist 1,4,$(PRS_OUTLINE))
export CORE_AREA        = $(wordlist 5,8,$(PRS_OUTLINE))

export POST_FLOORPLAN_TCL  = $(PRS_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PRS_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL         = $(PRS_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PRS_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(PRS_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PRS_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PRS_ROOT)/flow/layer_rc.tcl
