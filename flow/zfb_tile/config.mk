# Search tile flow settings

ZFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = zfb_tile
export DESIGN_NICKNAME  = zfb_tile

# Synthesis of the partition's own modules and the shared ones that it instantiates, from rtl/ unless ZFB_RTL
# names another copy
ZFB_RTL ?= $(ZFB_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(ZFB_RTL)/zfb_tile*.sv)) \
                            $(ZFB_RTL)/zfb_skid_buffer.sv $(ZFB_RTL)/zfb_sram_256x128.sv $(ZFB_RTL)/zfb_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ZFB_ROOT)/constraints/zfb_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Row-cache macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing corners for repair
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0

# Repair hold with 20 ps to spare, because hold inside a block reads a few ps worse in the flat assembly
export HOLD_SLACK_MARGIN = 20

# Floorplan
# Size the core from synthesis: 6,319 um2 of cells, 651 um2 more once the 8,935 flops are SDFH, and 5,618 um2
# of macros, at 52% utilization, give 24,208 um2, a square of 155.52 um (576 rows)
export DIE_AREA   = 0 0 157.68 157.68
export CORE_AREA  = 1.08 1.08 156.60 156.60
export FOOTPRINT_TCL       = $(ZFB_ROOT)/flow/zfb_tile/pins.tcl
export POST_FLOORPLAN_TCL  = $(ZFB_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZFB_ROOT)/flow/zfb_tile/macros.tcl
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
