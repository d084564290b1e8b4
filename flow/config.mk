# ============================================================================
# config.mk : ORFS settings for prs_top, by stage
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
export PRS_CELL_AREA    = 12108
export PRS_UTILIZATION  = 0.52
export PRS_CHANNEL_ROWS = 14.04
export PRS_MACRO_HALO   = 1.08
export PRS_DIE_MARGIN   = 1.08
# Stacked line SRAMs stand five M4 tracks apart, so that the pin access
# of the upper macro clears the obstruction of the lower one.
export PRS_STACK_GAP    = 0.240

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
export POST_GLOBAL_PLACE_TCL  = $(PRS_ROOT)/flow/place_post.tcl
# RVT split gates: the CLK pin of the SLVT gate takes 7% more load and 15%
# more internal energy on every cycle, whether or not the gate opens.
export PRS_GATE_CELL          = ICGx2_ASAP7_75t_R
export PRS_GATE_FANOUT        = 12
export PRS_GATE_SPAN          = 20
# The fakeram clock pin takes 25 fF
export PRS_MACRO_GATE_CELL    = ICGx5_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PRS_ROOT)/flow/cts_pre.tcl
export PRS_BRANCH_LOADS       = 8
export PRS_BRANCH_CELL        = BUFx8_ASAP7_75t_SL
# Branch and leaf buffers take the smallest of these sizes that keeps their
# output slew within 40 ps at the slow corner (flow/cts.tcl).
export PRS_CLOCK_SIZES        = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PRS_CLOCK_SLEW         = 40
export PRS_GATE_SIZES         = ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
# SRAM pins may lead the mean arrival of clk by this much (ps) at SS
export PRS_SRAM_LEAD          = 30
export PRS_CLOCK_MEAN         = 310
export PRS_PORT_CELL          = BUFx12_ASAP7_75t_SL
export PRS_DELAY_CELL         = BUFx2_ASAP7_75t_L

# Trees only on the two root nets: the split clock gates drive their
# flip-flops directly. SLVT buffers keep the skew of the long branches
# inside 80 ps, and the roots are delayed into the window afterwards.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
                                -clk_nets {clk s_axil_aclk} \
                                -macro_clustering_size 10 -macro_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PRS_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The incremental route after repair at global route stopped with GRT-0232
# although the first route had no overflow, and that repair mostly sized
# clock gates for the free scan enable of the flow constraints. Setup met
# after the tree, so repair waits for the routed database (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair on the routed database with extracted parasitics. The global
# routes of untouched nets are kept through the second detailed route, so
# the margin only covers the detour of the repaired nets.
export PRS_REPAIR_SETUP_MARGIN = 25
export PRS_REPAIR_HOLD_MARGIN  = 10

# The sized tree of run 018 spread 276.1 to 340.0 ps at CTS with its mean
# at 309.9 ps, 33.8 ps above its first sink and 30.1 ps below its last, and
# the routed mean came out 4.6 ps above this target in run 013. A target of
# 307 ps puts that spread in the middle of the 270 to 350 ps window.
export PRS_REPAIR_CLOCK_MEAN   = 307

# ----------------------------------------------------------------------------
# Functional change
# ----------------------------------------------------------------------------

# The ECO repairs only what the change made worse, so the base revision's
# cells keep their sizes: its setup margins stay below the base revision's
# worst slack (+30.5 ps in run 013). Before routing, the change's nets are
# placement estimates: on run 014's routed change, estimates of every net
# read the worst setup slack as -17.7 ps, its extraction as -31.4 ps. After
# routing, only the nets that the second round changes are estimates. Hold keeps a small
# margin for the flow's estimate against sign-off.
export PRS_ECO_SETUP_MARGIN        = 20
export PRS_ECO_ROUTED_SETUP_MARGIN = 10
export PRS_ECO_HOLD_MARGIN         = 2

# The metal-only change mends hold on global-route estimates before its one
# detailed route (ps), so that no second route is needed.
export PRS_ECO_PREROUTE_HOLD_MARGIN = 10

# The metal-only change puts a spare buffer within reach of the driver
# (um) on a new net that spans more than the span (um), or 8 um with eight
# loads or more.
export PRS_SPARE_BUFFER_SPAN       = 30
export PRS_SPARE_BUFFER_REACH      = 6

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PRS_ROOT)/flow/layer_rc.tcl
