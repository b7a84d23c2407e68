# ============================================================================
# config.mk  OpenROAD-flow-scripts settings for fec_rx
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
export PROJECT_ROOT

export DESIGN_NAME     = fec_rx
export DESIGN_NICKNAME = fec_rx
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
design_files := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
design_inc   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))

export VERILOG_FILES        = $(addprefix $(PROJECT_ROOT)/,$(design_files))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(design_inc))
export SYNTH_HDL_FRONTEND   = slang

# The flow times the functional mode with scan_en and scan_mode left free, so
# that shift paths get hold repair too; sign-off holds them per mode.
export SDC_FILE               = $(PROJECT_ROOT)/flow/fec_rx_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Timing first. LVT is primary, so flops, clock buffers, ties and hold
# buffers are LVT, and mapping and repair may pick RVT or SLVT for each gate.
# RVT first would give slower flops on every path; SLVT first would put the
# whole clock tree and every flop on the leakiest flavour. Vt recovery later
# brings the mix to SLVT at most 28% and RVT at least 30%.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# The macro views are typical only and serve both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Module boundaries are kept so that cells keep their unit's name. The stock
# adder map (FAx1, HAxp5) gives slow carry chains, so adders go through ABC.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The flops are swapped for scan flops before the outline is sized, so the
# 46% includes scan.
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export CORE_UTILIZATION  ?= 46
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 2.16

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_placement.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/routing_layers.tcl

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/reserved_tracks.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair waits for cts_post.tcl, which reads the constraints again
# with the tree built, so that port budgets count from the tree's arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_post.tcl

# BUFx12 with the M5 wire model gives a shallower tree than the stock BUFx24.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Hold is repaired with 15 ps to spare (ps, the Liberty unit), for the gap
# between placement parasitics and extracted ones.
export HOLD_SLACK_MARGIN = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing takes a quarter off every layer (routing_layers.tcl). The M7
# track blockages already remove the SoC's third of M7, and the router counts
# them, so that third is the M7 derate and nothing more is taken for it.
# ASAP7 has no antenna rules, so antenna repair is skipped.
export SKIP_ANTENNA_REPAIR      = 1
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Every empty site gets a filler or decap, since the layout deck wants filled
# rows. The platform's FILL_CELLS hold all three flavours, which the filler
# placer needs: it fills each gap with the implant of its neighbours.
