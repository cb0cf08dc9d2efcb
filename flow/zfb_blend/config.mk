# Blend partition flow settings

ZFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = zfb_blend
export DESIGN_NICKNAME  = zfb_blend

# Synthesis of the partition's own modules and the shared ones that it instantiates, from rtl/ unless ZFB_RTL
# names another copy
ZFB_RTL ?= $(ZFB_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(ZFB_RTL)/zfb_blend*.sv)) \
                            $(ZFB_RTL)/zfb_skid_buffer.sv $(ZFB_RTL)/zfb_frame_settings.sv $(ZFB_RTL)/zfb_sram_64x21.sv $(ZFB_RTL)/zfb_clock_gate.sv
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
# Repair setup with 10 ps to spare, because sign-off extracts the layout itself and its slack differed from the
# flow's by several ps (run 015: the blend ended 0.6 ps short at sign-off after a threshold ECO to +10 ps on the
# flow's extraction, and the tile 8.2 ps over)
export SETUP_SLACK_MARGIN = 10

# Repair hold with 10 ps to spare, because hold inside a block reads 4 to 6 ps worse in the flat assembly. At 20 ps
# nearly every scan link took a buffer, since most chain hops have 0 to 20 ps of hold slack before repair.
export HOLD_SLACK_MARGIN = 10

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
# Center the M5 straps across the core: at the default 0.3 um the rows ended 0.24 um past a pair at the left edge
# and 2.07 um at the right; at 1.62 both ends hang 1.56 um
export PDN_M5_OFFSET       = 1.62

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(ZFB_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL    = $(ZFB_ROOT)/flow/common/soften_halos.tcl
export SCAN_CHAINS             = 2

# End each chain on a register with a synchronous reset, so that scan_out is known after reset (in run 016 the
# blend's chain 0 ended on a data register without reset, and scan_out[8] stayed unknown in the four-state check)
export SCAN_CHAIN_END_RESET    = 1

# Estimates, with clock wires as M5
export LAYER_PARASITICS_FILE = $(ZFB_ROOT)/flow/common/parasitics.tcl

# Clock tree on SLVT buffers, which take about 50 ps off the LVT tree's insertion. The gates are split into clones
# of at most 64 registers and made ICGx3 SLVT, so that every gated branch is about as deep as the free ones. The
# macros join the register tree, every leaf is balanced to within CLOCK_BALANCE_WINDOW of the latest at SS, the root
# is padded until the port registers reach the common target at SS, and the constraints are read again before timing
# repair. The target is the tile's balanced mean at its port registers (300.9 ps at SS on the clock tree's estimates,
# run 021), since the tile is the slowest level.
export PRE_CTS_TCL            = $(ZFB_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL           = $(ZFB_ROOT)/flow/common/cts_finish.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx24_ASAP7_75t_SL \
                                -root_buf BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL        = ICGx3_ASAP7_75t_SL
export CLOCK_GATE_MAX_SINKS   = 64
export CLOCK_GATE_MAX_SPAN    = 30
export CLOCK_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
export CLOCK_LATENCY_TARGET   = 301
export CLOCK_BALANCE_WINDOW   = 20
export CLOCK_BALANCE_BUFFER   = BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_ROUNDS   = 6
export PORT_REGISTER_REACH    = 10
export INPUT_HOLD_BUFFER      = BUFx2_ASAP7_75t_SL
export INPUT_HOLD_SETUP_GUARD = 25

# Delay the 460 inputs on the south edge mostly with HB4 cells, each worth about three SLVT buffers, so that their
# hold chains fit beside the pins
export INPUT_HOLD_DELAY_CELL  = HB4xp67_ASAP7_75t_SL
export INPUT_HOLD_DELAY_STEP  = 30
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export CTS_SNAPSHOTS          = 1
export SKIP_REPORT_METRICS    = 1

# Global routing stops before detailed routing when setup at SS misses by more than 30 ps or hold by more than 5 ps
export POST_GLOBAL_ROUTE_TCL = $(ZFB_ROOT)/flow/common/grt_judge.tcl
export GRT_SETUP_LIMIT       = 30
export GRT_HOLD_LIMIT        = 5

# Threshold-swap ECO: swap until setup at SS has 10 ps to spare on the flow's extraction, because sign-off extracts
# the layout itself and its slack differs from the flow's by several ps: after the first ECO (run 014) the flow read
# -6.5 ps at worst, and sign-off missed by 5.0 ps at the rflow2_tdata[0] output and by 0.6 ps at an input register
export ECO_SETUP_MARGIN = 10

# Threshold-swap ECO: hold misses mended to 2 ps of slack by slower thresholds (flow/common/vt_eco.tcl)
export ECO_HOLD_TARGET = 2
