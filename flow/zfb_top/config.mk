# Zoom fusion block top level

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = zfb_top
export DESIGN_NICKNAME = zfb_top

# Sources
export SYNTH_HDL_FRONTEND = slang
# Leave out the partitions' own modules, which come from their Liberty views; read_slang
# otherwise hands a blackboxed module's genvars to its instance as parameters.
PARTITION_RTL             = $(PROJECT_DIR)/rtl/zfb_tile.sv $(PROJECT_DIR)/rtl/zfb_blend.sv
export VERILOG_FILES      = $(filter-out $(PARTITION_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/zfb_top_flow.sdc

# Partition views, written by write_abstract.tcl from the placed partitions
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/zfb_top/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/zfb_tile.lef $(PARTITION_VIEWS)/zfb_blend.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/zfb_tile_ss.lib $(PARTITION_VIEWS)/zfb_blend_ss.lib

# The partitions' layouts, merged into the top's GDS: the ECO'd final ones unless TILE_GDS or BLEND_GDS names another
TILE_GDS  ?= $(PROJECT_DIR)/build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.gds
BLEND_GDS ?= $(PROJECT_DIR)/build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS) $(BLEND_GDS)

# Read the SRAM views in synthesis too, because the wrappers in rtl/ name the macros.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Synthesis
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA     = 0

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/zfb_tile_ss.lib $(PARTITION_VIEWS)/zfb_blend_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/zfb_tile_ff.lib $(PARTITION_VIEWS)/zfb_blend_ff.lib

# Floorplan
# The die is sized from the partitions' abstracts in floorplan.tcl.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers. The partitions route up to M5, so the top's wires cross them on M6 and M7. The clock nets, the
# H-tree's trunk and branches with them, route on M6 and M7 only, as the plan's clock section asks; the top's own
# leaf nets reach their flops through via stacks.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# Placement
# Timing-driven global placement is off, because its rebuffering aborts in OpenSTA's required-time
# search (RequiredCmp::requiredsSave) on this top with both corners and the partitions' views loaded.
export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 0

# Scan
# The flops become SDFH after the floorplan and are stitched after global placement into one chain on clk and
# one on axil_clk, on scan_in and scan_out bits 10 and 11. The reset synchronizers stay off the chains, because
# shifting through them would reset the core or the AXI4-Lite domain in the middle of a test, and so does the
# divider, which must keep running to shift the axil_clk chain. All of them clear asynchronously, which no ASAP7
# scan flop can. The names are synthesis's, and the swap stops on any asynchronous flop that they miss.
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 2
export SCAN_CHAIN_CLOCKS     = clk axil_clk
export SCAN_PORT_OFFSET      = 10
export SCAN_CHAIN_END_RESET  = 1
export SCAN_IN_BUFFERED      = 1
# Gate each scan_out with scan_en, so that it is low in the functional mode. The axil_clk chain's last flop has a
# synchronous reset on a clock that stands still in reset, and scan_out[11] stayed unknown through reset (run 020).
# flow/zfb_top/scan_stitch.tcl puts a port buffer behind each gate (run 021 failed port_buffers on scan_out[11]).
export SCAN_OUT_GATED        = 1
RESET_SYNCHRONIZERS = u_core_reset_sync u_input_port_reset_sync u_output_port_reset_sync u_axil_run_sync \
                      u_axil_reset_sync
export SCAN_EXCLUDE = $(foreach sync,$(RESET_SYNCHRONIZERS),$(sync).stage$$_DFF_PN0_ $(sync).sync_rst_n$$_DFF_PN0_) \
                      $(foreach flop,running toggle phase,u_clock_divider.$(flop)$$_DFF_PN0_)

# Clock tree
# htree.tcl builds the H-tree from clk to the partitions' clk pins and to the tap of the top's own registers, so
# the tree builder builds only the trees below that tap and below the divider. cts_finish.tcl pads the own tree to
# the partitions' latency at the port registers, balances its tap with wire and repairs timing.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/htree.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_finish.tcl
# The tree's nets are 0.16 um wide on M6 and M7, a fifth of the resistance of the minimum width, so that a BUFx24
# drives a 170 um arm with its taps in about 35 ps at SS: every tap then takes four stages (root, trunk repeater,
# branch and tap buffer) in place of run 020's nine, and the taps' wire lengths differ little. At 130 um the arms
# took a repeater each and the taps came at 216 ps at SS on the estimates; at 170 um, 199 ps (run 021).
export HTREE_BUFFER           = BUFx24_ASAP7_75t_SL
export HTREE_TAP_BUFFER       = BUFx12f_ASAP7_75t_SL
export HTREE_REPEATER_SPACING = 170
export HTREE_NDR_WIDTH        = 0.16
# Estimates of the clock wires: the minimum width as it extracted in run 015 for the own trees, a fifth of its
# resistance for the H-tree's wide nets. Timed at the minimum width's figure, the near taps on run 021's first tree
# took 128 and 168 um of padding wire that routes at a fifth of the delay.
export CLOCK_WIRE_RES         = 0.024
export CLOCK_WIRE_CAP         = 0.22
export HTREE_WIRE_RES         = 0.005
export HTREE_WIRE_CAP         = 0.30
export CTS_ARGS               = -clk_nets {clk_tap_top axil_clk} -sink_clustering_enable -dont_use_dummy_load \
                                -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL

# The own registers on clk are balanced as the partitions' are, and the own port registers padded to the common
# target, the tile's balanced mean at its port registers (300.9 ps at SS on the tree's estimates and 315.8 ps on its
# global route, run 021). The
# divider's register is one of them, and its clock cells stand at the middle of the axil_clk registers on SLVT. The
# divider takes its clock from the branch of its own tree that leads the own port registers by at most 35 ps at SS,
# inside the 40 ps window before the target: on its leaf the axil_clk registers came 200.8 ps after the own port
# registers on the estimates, one branch up 30.7 ps less (run 021).
export CLOCK_LATENCY_TARGET   = 316
export CLOCK_BALANCE_WINDOW   = 20
export CLOCK_BALANCE_BUFFER   = BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_ROUNDS   = 6
export CLOCK_BALANCE_MACROS   = 0
export DIVIDER_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_SL
export DIVIDER_CLOCK_LEAD     = 35
export SKIP_CTS_REPAIR_TIMING = 1

# Repair hold with 15 ps to spare: with none (run 016) the routed top missed hold at FF by up to 11.4 ps at the
# output ports' ready inputs and 9.1 ps at tile 2's boundary
export HOLD_SLACK_MARGIN      = 15

# Pad the divider's toggle-to-phase path, which repair_timing leaves short (cts_finish.tcl)
export DIVIDER_HOLD_CELL      = HB4xp67_ASAP7_75t_R
export DIVIDER_HOLD_MARGIN    = 20
export FLOW_SDC               = $(SDC_FILE)

# Design repair keeps 20% of slew and capacitance to spare, at placement and on the global route: sign-off's
# extraction read long top nets up to 20% slower than the global route's estimate (run 016: 31 pins over the 320 ps
# limit at SS, worst 383.6 ps at _07971_/A2, after repair_design without margin)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export TOP_UPPER_LAYER_ADJUSTMENT = 0.10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_repair.tcl

# H-tree balance on the global route (grt_repair.tcl): taps more than 4 ps early take a weaker or slower buffer,
# with at most 100 ps of slew at their pins
export HTREE_ROUTE_TOLERANCE   = 4
export HTREE_TAP_MAX_SLEW      = 100

# Threshold-swap ECO: hold misses mended to 2 ps of slack by slower thresholds (flow/common/vt_eco.tcl)
export ECO_HOLD_TARGET = 2

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_rc.tcl
