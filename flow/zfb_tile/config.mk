# Search tile flow settings

ZFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = zfb_tile
export DESIGN_NICKNAME  = zfb_tile

# Synthesis of the partition's own modules and the shared ones that it instantiates, from rtl/ unless ZFB_RTL
# names another copy
ZFB_RTL ?= $(ZFB_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(ZFB_RTL)/zfb_tile*.sv)) \
                            $(ZFB_RTL)/zfb_skid_buffer.sv $(ZFB_RTL)/zfb_frame_settings.sv $(ZFB_RTL)/zfb_sram_256x128.sv $(ZFB_RTL)/zfb_clock_gate.sv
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
# Repair setup with 10 ps to spare, because sign-off extracts the layout itself and its slack differed from the
# flow's by several ps (run 015: the blend ended 0.6 ps short at sign-off after a threshold ECO to +10 ps on the
# flow's extraction, and the tile 8.2 ps over)
export SETUP_SLACK_MARGIN = 10

# Repair hold with 10 ps to spare, because hold inside a block reads 4 to 6 ps worse in the flat assembly. At 20 ps
# nearly every scan link took a buffer, since most chain hops have 0 to 20 ps of hold slack before repair.
export HOLD_SLACK_MARGIN = 10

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

# End each chain on a register with a synchronous reset, so that scan_out is known after reset (in run 016 the
# blend's chain 0 ended on a data register without reset, and scan_out[8] stayed unknown in the four-state check)
export SCAN_CHAIN_END_RESET    = 1

# Estimates, with clock wires as M5
export LAYER_PARASITICS_FILE = $(ZFB_ROOT)/flow/common/parasitics.tcl

# Clock tree on SLVT buffers, which take about 50 ps off the LVT tree's insertion. The gates are split into clones
# of at most 64 registers and made ICGx3 SLVT, so that every gated branch is about as deep as the free ones. The
# macros join the register tree, every leaf is balanced to within CLOCK_BALANCE_WINDOW of the latest at SS, and the
# constraints are read again before timing repair. The tile is the slowest level, so its balanced mean sets the
# common target and its root is not padded: run 020's two root buffers put the port registers at 320 ps and the
# latest register 417 ps after the tap.
export PRE_CTS_TCL            = $(ZFB_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL           = $(ZFB_ROOT)/flow/common/cts_finish.tcl
# The clock gates take a tree of their own, whose sinks the builder clusters by up to four within 168 um unless told
# otherwise. One of its nets then spanned 86 x 56 um from a single BUFx24, and its gates came 116 ps later on the
# global route than on the placement's estimate (run 021's first tree). Pairs within 25 um and a buffer every 60 um
# of trunk kept the registers' spread at 44 ps on the global route, against 95 ps as before.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 2 \
                                -macro_clustering_max_diameter 25 -distance_between_buffers 60 \
                                -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL        = ICGx3_ASAP7_75t_SL
export CLOCK_GATE_MAX_SINKS   = 64
export CLOCK_GATE_MAX_SPAN    = 30
export CLOCK_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
export CLOCK_LATENCY_TARGET   = 0
export CLOCK_BALANCE_WINDOW   = 20
export CLOCK_BALANCE_BUFFER   = BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_ROUNDS   = 6
export PORT_REGISTER_REACH    = 10
export INPUT_HOLD_BUFFER      = BUFx2_ASAP7_75t_SL
export INPUT_HOLD_SETUP_GUARD = 25
export INPUT_HOLD_DELAY_CELL  = BUFx2_ASAP7_75t_SL
export INPUT_HOLD_DELAY_STEP  = 30
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export CTS_SNAPSHOTS          = 1
export SKIP_REPORT_METRICS    = 1

# Global routing stops before detailed routing when setup at SS misses by more than 30 ps or hold by more than 5 ps
export POST_GLOBAL_ROUTE_TCL = $(ZFB_ROOT)/flow/common/grt_judge.tcl
export GRT_SETUP_LIMIT       = 30
export GRT_HOLD_LIMIT        = 5

# Threshold-swap ECO: hold misses mended to 2 ps of slack by slower thresholds (flow/common/vt_eco.tcl)
export ECO_HOLD_TARGET = 2
