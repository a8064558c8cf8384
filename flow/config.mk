#==============================================================================
# config.mk    OpenROAD-flow-scripts settings of occ
#==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
design_list   = $(if $(1),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1)))

export DESIGN_NAME     = occ
export DESIGN_NICKNAME = occ
export PLATFORM        = asap7

#------------------------------------------------------------------------------
# Sources and constraints
#------------------------------------------------------------------------------
export VERILOG_FILES        := $(addprefix $(PROJECT_ROOT)/,$(call design_list,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call design_list,inc))
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_ROOT)/constraints/func.sdc
export PROJECT_SDC          = $(SDC_FILE)
export POST_SYNTH_TCL       = $(PROJECT_ROOT)/flow/post_synth.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/keep_sdc.tcl

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------
# RVT is loaded for the ICGx1_ASAP7_75t_R clock gates of the wrapper alone;
# the make command line puts every other RVT cell in DONT_USE_CELLS.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeram7_64x28.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
# The generic ABC pass of synth is skipped, because a trial of both gave the
# better placed worst slack at SS without it.
export SYNTH_SCRIPT         = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export CLOCK_GATE_MIN_FLOPS = 8

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
export CORE_UTILIZATION_TARGET  = 46
export CORE_ASPECT_RATIO_TARGET = 1.4

# Outline fixed at RTL freeze, as outline.tcl computed it from 6,837.5 um2
# of cells and 11,938.1 um2 of macros at the targets above (45.99%).
export FROZEN_DIE_AREA  = 0 0 246.402 176.040
export FROZEN_CORE_AREA = 3.024 2.160 243.378 173.880
export PRE_FLOORPLAN_TCL        = $(PROJECT_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL            = $(PROJECT_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL              = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL                  = $(PROJECT_ROOT)/flow/pdn.tcl
# The packed floorplan of the specification, section 10.2: the bank pairs
# of each row packed in two halves about a 16 um centre gap, and the
# crossbar slot registers kept in a region at the centroid of the bank
# channels (floorplan.tcl). Left free, the placer put them 24 um east and
# 12 um north of it, because the read nets of the symmetric bank rows have
# the same total length anywhere between the inner channels. The global
# placer counts 585 um2 of fixed area in any region, so the slot registers
# alone stopped it at 32 x 28 um (GPL-0301, 120%) and were placed at
# 36 x 32 um. A region that also held the reduction registers lost 70 ps at
# global route. BANK_CENTRE_GAP= CROSSBAR_REGION=0 builds the floorplan of
# release 1.0 (runs/closure_1_1.rst).
export CROSSBAR_REGION        ?= 1
export CROSSBAR_REGION_WIDTH  ?= 36
export CROSSBAR_REGION_HEIGHT ?= 32
export CROSSBAR_REGION_CELLS  ?= u_crossbar.quad*
# The read multiplexer of quad column 0 (the west pairs) joins the region,
# which then reaches west to the rows beside the tag memories (floorplan.tcl).
export CROSSBAR_REGION_COLUMNS ?= 0
# Pairs 0 and 1 and pairs 2 and 3 abut about a 16 um centre gap; empty
# spreads the pairs over the core width, as in release 1.0.
export BANK_CENTRE_GAP        ?= 16
export MACRO_ROWS_HALO_X        = 2
export MACRO_ROWS_HALO_Y        = 2
export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/global_connect.tcl

include $(PROJECT_ROOT)/flow/backend.mk
