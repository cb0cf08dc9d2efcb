# Blend partition flow settings

ZFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = zfb_blend
export DESIGN_NICKNAME  = zfb_blend

# Synthesis of the partition's own modules and the shared ones that it instantiates, from rtl/ unless ZFB_RTL
# names another copy
ZFB_RTL ?= $(ZFB_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(ZFB_RTL)/zfb_blend*.sv)) \
                            $(ZFB_RTL)/zfb_skid_buffer.sv $(ZFB_RTL)/zfb_sram_64x21.sv $(ZFB_RTL)/zfb_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ZFB_ROOT)/constraints/zfb_blend_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Flow row-store macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Timing corners for repair
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0

# Repair hold with 20 ps to spare, because hold inside a block reads a few ps worse in the flat assembly
export HOLD_SLACK_MARGIN = 20

# Floorplan
# Size the core from synthesis: 4,190 um2 of cells, 441 um2 more once the 6,054 flops are SDFH, and 247 um2 of
# macros, at 55% utilization, give 8,869 um2, a square of 94.23 um (349 rows)
export DIE_AREA   = 0 0 96.39 96.39
export CORE_AREA  = 1.08 1.08 95.31 95.31
export FOOTPRINT_TCL       = $(ZFB_ROOT)/flow/zfb_blend/pins.tcl
export POST_FLOORPLAN_TCL  = $(ZFB_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZFB_ROOT)/flow/zfb_blend/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# Power grid
export PDN_TCL             = $(ZFB_ROOT)/flow/common/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(ZFB_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL    = $(ZFB_ROOT)/flow/common/soften_halos.tcl
export SCAN_CHAINS             = 2
