# ============================================================================
# config.mk : ORFS settings for ldec and ldec_narrow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

FLOW_DIR            := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR         := $(abspath $(FLOW_DIR)/..)
LEVEL               ?= ldec

export PLATFORM        = asap7
export DESIGN_NAME     = ldec
export DESIGN_NICKNAME = $(LEVEL)

# The RTL file list is design.json's, so synthesis and sign-off read the same sources.
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
endif
export VERILOG_FILES
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc
export LEVEL_SDC       = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   ?= LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export ADDER_MAP_FILE        ?=
export ABC_CLOCK_PERIOD_IN_PS = 1066.6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Synthesis gave 27,679 um2 of cells and macros after the scan swap, so 50%
# needs a core of 55,358 um2: 385 rows of 0.27 um (103.95 um) by 9,862 sites of
# 0.054 um (532.548 um), about 5:1. The narrowed revision keeps 350 of those
# rows, 10/11 of the height. The core starts 2.16 um inside the die, a multiple
# of both the row and the M4 track pitch, so that macros flush with the south
# core edge keep their M4 pins on track.
DIE_AREA_ldec          = 0    0    536.868 108.27
CORE_AREA_ldec         = 2.16 2.16 534.708 106.11
DIE_AREA_ldec_narrow   = 0    0    536.868 98.82
CORE_AREA_ldec_narrow  = 2.16 2.16 534.708 96.66

export DIE_AREA        = $(DIE_AREA_$(LEVEL))
export CORE_AREA       = $(CORE_AREA_$(LEVEL))

export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export PIN_LIST_DIR         = $(FLOW_DIR)/pins
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With a lower-bound add-on of 0.20 (target 0.474) global placement packed the
# logic between x = 70 and 240 um and left the west 70 um nearly empty; the
# first detailed-route pass then found 33,500 violations, 23,000 of them on
# M2 and M3 (run 05). The logic region west of the macro field is 238.9 um
# (2.16 to 241.07, the field's halo) by 103.95 um, 24,835 um2; at 0.40 the
# 11,225 um2 of movable cells fill about 28,000 um2, that region plus the
# channels and the strip north of the field that they use now. ldec_narrow
# has 350 rows, 22,576 um2 west of the field, hence 0.44.
PLACE_DENSITY_ldec             = 0.40
PLACE_DENSITY_ldec_narrow      = 0.44
export PLACE_DENSITY           = $(PLACE_DENSITY_$(LEVEL))
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export TNS_END_PERCENT         = 100
# Run 04 lost 45 ps of setup and 12 ps of hold from global route to the
# extracted sign-off figures, so repair aims past zero by those amounts.
export SETUP_SLACK_MARGIN      = 20
export HOLD_SLACK_MARGIN       = 15
# Run 04 left 33 pins up to 422 ps against the 320 ps slew limit at SS once
# extracted (wires of placement buffers longer than estimated), so repair_design
# aims 25% inside the slew and capacitance limits at every stage.
export SLEW_MARGIN             = 25
export CAP_MARGIN              = 25

# The chains are stitched by location once the flops are placed. ldec writes
# its order, and ldec_narrow replays it so that both revisions have one netlist.
export POST_GLOBAL_PLACE_TCL               = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE                     = $(PROJECT_DIR)/build/flow/scan_chains.txt
SCAN_CHAIN_MODE_ldec                       = write
SCAN_CHAIN_MODE_ldec_narrow                = replay
export SCAN_CHAIN_MODE                     = $(SCAN_CHAIN_MODE_$(LEVEL))
export PRE_DETAIL_PLACE_TCL                = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL               = $(FLOW_DIR)/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL   = $(FLOW_DIR)/global_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so the SDC is read again after CTS
# and timing repair runs from the hook.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_connect.tcl
# The violation report is written after every pass (the default is every
# fifth), so that the first pass's violations can be mapped by class.
export DETAILED_ROUTE_ARGS     = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_report_pre.tcl
