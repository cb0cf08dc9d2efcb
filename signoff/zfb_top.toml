# The bumps' feed points as power sources (written by make top-bumps from the floorplan)
include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.bumps.toml"]
design = "designs/zfb_top.json"
patience = 4

# The top's final layout, from flow/top.mk (top-route, top-final, top-eco); its synthesized netlist holds the
# partitions as black boxes
[files]
synth = "build/flow/zfb_top/results/asap7/zfb_top/base/1_2_yosys.v"
odb = "build/flow/zfb_top/results/asap7/zfb_top/eco/6_final.odb"
gds = "build/flow/zfb_top/results/asap7/zfb_top/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# The hardened partitions: the abstract LEF and one Liberty view a corner, each written in a session of its own from
# the ECO'd final database and its extracted parasitics (flow/top.mk), and the partition's GDS
[[macro]]
name = "zfb_tile"
lef = "build/flow/zfb_top/views/zfb_tile.lef"
gds = "build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.gds"
lib = { slow = "build/flow/zfb_top/views/zfb_tile_ss.lib", typical = "build/flow/zfb_top/views/zfb_tile_tt.lib", fast = "build/flow/zfb_top/views/zfb_tile_ff.lib" }

[[macro]]
name = "zfb_blend"
lef = "build/flow/zfb_top/views/zfb_blend.lef"
gds = "build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.gds"
lib = { slow = "build/flow/zfb_top/views/zfb_blend_ss.lib", typical = "build/flow/zfb_top/views/zfb_blend_tt.lib", fast = "build/flow/zfb_top/views/zfb_blend_ff.lib" }

# AXI4-Lite (interface, section "AXI4-Lite"): the low two address bits are ignored, every register holds at most
# nine bits, so write data above bit 8 and the upper two byte strobes reach no register, unused bits read 0, and
# every response is OKAY
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[9]",
         "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
         "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the AXI4-Lite slave ignores the low two address bits, and no register has a bit above bit 8"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[26]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every AXI4-Lite response is OKAY, and these read-data bits belong to no register field, so they read 0"

# The flow-and-weight word's bits 31:29 are 0 (specification, section Outputs), so the top ties them rather than
# repeating the blend partition's constant outputs
[[allow]]
what = "constant_output"
names = ["m_flow_tdata[29]", "m_flow_tdata[30]", "m_flow_tdata[31]"]
reason = "bits 31:29 of the flow-and-weight word are 0 by the specification, section Outputs"

# Crossings into the core clock's reset synchronizers, and inputs that the functional mode holds still
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_core_reset_sync.sync_rst_n", "u_input_port_reset_sync.stage",
      "u_input_port_reset_sync.sync_rst_n", "u_output_port_reset_sync.stage", "u_output_port_reset_sync.sync_rst_n"]
reason = "the core reset asserts at once and is released through two-flop synchronizers (interface, section Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_axil_run_sync.stage", "u_axil_run_sync.sync_rst_n"]
reason = "the AXI4-Lite reset reaches the core clock only through this two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_blend.scan_in", "u_tile*.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 every partition's scan flops take their functional input, so scan_in is not read in this mode"

[[mode]]
name = "func"
sdc = ["constraints/zfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to scan flops and stitches the chains after synthesis"

# The blend partition's power on the workload from its own sign-off run (run 019). The check takes the tiles' own
# figure but gave the blend instance 0 W in run 015, which left 45 mA out of the top's drop.
[power]
macro_mw.zfb_blend = 31.452
