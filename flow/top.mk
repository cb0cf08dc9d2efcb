# Top level flow

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR   = $(PLATFORM_DIR)/lib/NLDM

# The platform sets DONT_USE_CELLS itself, so only make's command line can add DFFHQx4, which has no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run an ORFS target for the top under build/flow/zfb_top, from the project folder that the SDC counts from
TOP_WORK    = $(CURDIR)/build/flow/zfb_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/zfb_top/base
TOP_VIEWS   = $(TOP_WORK)/views
top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/zfb_top/config.mk WORK_HOME=$(TOP_WORK) PARTITION_VIEWS=$(TOP_VIEWS) \
	NUM_CORES=$(if $(THREADS),$(THREADS),4) DONT_USE_CELLS='$(TOP_DONT_USE)'

# Partition views
# Each corner's Liberty is written in a session of its own, because with both corners loaded the fast view gets the
# slow clock-to-output. The views come from the partition's flow SDC, whose scan_en is free, so that they keep the
# shift arcs as well. Every threshold's cells are read, whichever the partition used.
# Each partition's views come from its ECO'd final database and extracted parasitics unless TILE_VIEW_DB or
# BLEND_VIEW_DB names another stage's database, whose wires are then estimated from the placement.
TILE_VIEW_DB  ?= $(CURDIR)/build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.odb
BLEND_VIEW_DB ?= $(CURDIR)/build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.odb
cell_libs = $(foreach vt,L R SL,$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
macro_libs = $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram7_64x21.lib
view_spef = $(if $(filter 6_final.odb,$(notdir $(1))),$(1:.odb=.spef))
write_abstract = ABSTRACT_DB=$(2) ABSTRACT_SPEF=$(call view_spef,$(2)) ABSTRACT_SDC=constraints/$(1)_flow.sdc \
	ABSTRACT_CORNER=$(3) ABSTRACT_LIBS="$(call cell_libs,$(4)) $(macro_libs)" ABSTRACT_DIR=$(TOP_VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 4 flow/common/write_abstract.tcl
write_views = $(call write_abstract,$(1),$(2),ss,SS) && $(call write_abstract,$(1),$(2),tt,TT) && \
	$(call write_abstract,$(1),$(2),ff,FF)

$(TOP_VIEWS)/zfb_tile.lef: $(TILE_VIEW_DB) constraints/zfb_tile_flow.sdc flow/common/write_abstract.tcl
	$(call write_views,zfb_tile,$(TILE_VIEW_DB))

$(TOP_VIEWS)/zfb_blend.lef: $(BLEND_VIEW_DB) constraints/zfb_blend_flow.sdc flow/common/write_abstract.tcl
	$(call write_views,zfb_blend,$(BLEND_VIEW_DB))

.PHONY: top-abstracts
top-abstracts:
	$(call stage_start,$@)
	$(MAKE) --no-print-directory $(TOP_VIEWS)/zfb_tile.lef $(TOP_VIEWS)/zfb_blend.lef
	$(call stage_done,$@)

# Stages, each saving its database under the top's results
.PHONY: top-synth top-floorplan top-place
top-synth top-floorplan: top-%: top-abstracts
	$(top_flow) $*
top-place: top-abstracts
	$(call stage_start,$@)
	$(top_flow) place
	$(call stage_done,$@)

# Bump map for the power sources of sign-off, committed as signoff/zfb_top.bumps.toml, which the top's sign-off
# configuration includes
.PHONY: top-bumps
top-bumps:
	$(call stage_start,$@)
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/zfb_top.bumps.toml \
		openroad -exit -no_splash -threads 4 flow/zfb_top/bumps.tcl
	$(call stage_done,$@)

# Placed timing at one corner, SS unless TIMING_CORNER=FF
TIMING_CORNER ?= SS
timing_view = $(if $(filter FF,$(TIMING_CORNER)),ff,ss)
.PHONY: top-timing
top-timing:
	TIMING_DB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=constraints/zfb_top_func.sdc \
		TIMING_LIBS="$(call cell_libs,$(TIMING_CORNER)) $(TOP_VIEWS)/zfb_tile_$(timing_view).lib \
		$(TOP_VIEWS)/zfb_blend_$(timing_view).lib" \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 4 flow/zfb_top/timing.tcl

# Clock tree on the placed top: the H-tree, the own trees and timing repair, on views that carry the partitions'
# clock latency; then the H-tree's own route on M6 and M7 (flow/zfb_top/htree_route.tcl), ahead of the signal route
.PHONY: top-cts
top-cts: top-abstracts
	$(call stage_start,$@)
	$(top_flow) do-cts
	$(top_flow) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/zfb_top/axil_hold.tcl RUN_LOG_NAME_STEM=4_2_axil_hold
	grep -q "^axil_hold: written" $(TOP_WORK)/logs/asap7/zfb_top/base/4_2_axil_hold.log
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/zfb_top/htree_route.tcl RUN_LOG_NAME_STEM=4_3_htree_route
	grep -q "^htree_route: written" $(TOP_WORK)/logs/asap7/zfb_top/base/4_3_htree_route.log
	$(call stage_done,$@)

# Routing, then the final database
.PHONY: top-route top-final
top-route:
	$(call stage_start,$@)
	$(top_flow) do-5_1_grt
	$(top_flow) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/zfb_top/htree_shield.tcl do-5_2_route
	grep -q "^htree_shield: .* tree nets back with their pins and wires" $(TOP_WORK)/logs/asap7/zfb_top/base/5_2_route.log
	$(top_flow) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_done,$@)
top-final:
	$(call stage_start,$@)
	$(top_flow) do-finish
	test -s $(TOP_RESULTS)/6_final.odb
	$(call stage_done,$@)

# Timing ECO on the routed top with the partitions' final views (flow/common/vt_eco.tcl): the H-tree's taps
# balanced and setup mended by threshold swaps of the same footprint, so that the routing stands; then the final
# report and the GDS, with the partitions' GDS merged in, in the ECO variant's folder. Both ECO sessions load the two
# corners and give axil_clk each corner's own latency (flow/common/corner_timing.tcl), without which its paths read
# up to 174 ps of false setup misses at SS and 233 ps of false hold misses at FF (run 020's top).
# The routed ECO (flow/common/route_eco.tcl) comes first, in the variant fix: a register clock pin over the sign-off
# clock pin slew limit (60 ps) moves to a nearer leaf buffer, a slew miss on a net that a partition drives gets a
# BUFx4f halfway along it, and hold misses at FF get buffers to 15 ps of slack, which the threshold swaps cannot give
# an input path; the wires of the changed nets are routed again. The margin is the top's HOLD_SLACK_MARGIN: at 5 ps,
# run 021's flow read +3.1 ps of hold at FF on the partitions' views, and the flat assembly -8.05 ps on 54 endpoints
# from u_tile0 and u_tile1 into the top's warp repeaters. The H-tree's nets keep the wires of their own route
# (flow/zfb_top/htree_route.tcl) and are not routed again: routed among all the other nets, as ECO_REROUTE_NDR did in
# run 022, they leave M6 round the crowd of the spine. In run 021 the router routed new nets into the kept 0.16 um
# wires (sign-off found 15 shorts and 24 spacing markers on M6), and so did run 023b's signal route, because the
# router reads a kept wire at the layer's default width; its own checker saw none of them. So the signal route
# (top-route) shields the tree (flow/zfb_top/htree_shield.tcl): while the router runs, the tree's nets are taken off
# and their wires stand as blockages at their true width. The routed ECO (flow/zfb_top/route_eco.tcl) does not: with
# the shield its router stopped with DRT-1231 on an unchanged register's pin (run 024). Before its
# hold repair, the routed ECO makes every hold buffer on a path that misses setup at SS the smallest buffer of its
# threshold (flow/zfb_top/hold_trim.tcl): run 024's clock-tree stage had put 134.5 ps of HB4xp67 at SS on
# s_axil_awvalid, where the AXI4-Lite port-to-port paths start.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/zfb_top/eco
TOP_ROUTE_ECO_ARGS = ECO_BASE=../base ECO_CLOCK_PIN_SLEW=60 ECO_SLEW_BUFFER=BUFx4f_ASAP7_75t_SL ECO_HOLD_MARGIN=15 \
	ECO_CORNER_TIMING=1
# The routed ECO is off for now (TOP_ROUTED_ECO = 0): on run 024's routed base its router stops with DRT-1231 (no
# access point on the SE pin of an unchanged warp-repeater register) with the shield and without it, with the access
# points kept, dropped or computed again with the wires set aside, and also when only one net is routed again
# (scratch sessions). The threshold ECO then starts from the routed base.
TOP_ROUTED_ECO    ?= 0
TOP_ECO_ARGS       = ECO_BASE=$(if $(filter 1,$(TOP_ROUTED_ECO)),../fix,../base) ECO_BALANCE_TAPS=1 ECO_CORNER_TIMING=1
top_variant_dirs = $(foreach kind,results logs reports objects,$(TOP_WORK)/$(kind)/asap7/zfb_top/$(1))
.PHONY: top-eco top-route-eco
top-route-eco: top-abstracts
	rm -rf $(call top_variant_dirs,fix)
	mkdir -p $(TOP_WORK)/results/asap7/zfb_top/fix
	$(call route_eco_tries,$(top_flow) FLOW_VARIANT=fix run RUN_SCRIPT=$(CURDIR)/flow/zfb_top/route_eco.tcl \
		RUN_LOG_NAME_STEM=6_route_eco $(TOP_ROUTE_ECO_ARGS),$(TOP_WORK)/logs/asap7/zfb_top/fix/6_route_eco.log,$(TOP_WORK)/results/asap7/zfb_top/fix/access_pins.txt)
	grep -q "^route_eco: written" $(TOP_WORK)/logs/asap7/zfb_top/fix/6_route_eco.log
	$(top_flow) FLOW_VARIANT=fix do-6_report
	test -s $(TOP_WORK)/results/asap7/zfb_top/fix/6_final.spef
top-eco: top-abstracts
	$(call stage_start,$@)
	$(if $(filter 1,$(TOP_ROUTED_ECO)),$(MAKE) --no-print-directory -o top-abstracts top-route-eco)
	rm -rf $(call top_variant_dirs,eco)
	mkdir -p $(TOP_ECO_RESULTS)
	$(top_flow) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco \
		$(TOP_ECO_ARGS)
	grep -q "^eco: written" $(TOP_WORK)/logs/asap7/zfb_top/eco/6_vt_eco.log
	$(top_flow) FLOW_VARIANT=eco do-6_report
	$(top_flow) FLOW_VARIANT=eco do-gds
	test -s $(TOP_ECO_RESULTS)/6_final.gds
	$(call stage_done,$@)

# The top's own views for hand-off, from its final database and extracted parasitics, one corner a session, with the
# partitions' views of that corner
top_view = ABSTRACT_DB=$(TOP_ECO_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	ABSTRACT_SDC=constraints/zfb_top_flow.sdc ABSTRACT_CORNER=$(1) \
	ABSTRACT_LIBS="$(call cell_libs,$(2)) $(macro_libs) $(TOP_VIEWS)/zfb_tile_$(1).lib $(TOP_VIEWS)/zfb_blend_$(1).lib" \
	ABSTRACT_DIR=$(TOP_VIEWS)/top PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 4 \
	flow/common/write_abstract.tcl
.PHONY: top-views
top-views:
	$(call top_view,ss,SS)
	$(call top_view,tt,TT)
	$(call top_view,ff,FF)
	$(foreach file,zfb_top.lef zfb_top_ss.lib zfb_top_tt.lib zfb_top_ff.lib,test -s $(TOP_VIEWS)/top/$(file) &&) true

# Tap report of the clock tree at SS and FF, each corner in a session of its own, with the spread at SS held to
# 20 ps: on the ECO'd final database and its extracted parasitics, or with TAP_STAGE=4_cts on the clock tree's
# database and estimated wires
tap_view_SS = ss
tap_view_FF = ff
TAP_STAGE ?= final
tap_db = $(if $(filter final,$(TAP_STAGE)),$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_RESULTS)/$(TAP_STAGE).odb)
tap_spef = $(if $(filter final,$(TAP_STAGE)),$(TOP_ECO_RESULTS)/6_final.spef)
.PHONY: top-taps
top-taps:
	$(foreach corner,SS FF,TAP_CORNER=$(corner) TAP_DB=$(tap_db) TAP_SPEF=$(tap_spef) \
		TAP_SDC=constraints/zfb_top_func.sdc \
		TAP_LIBS="$(call cell_libs,$(corner)) $(TOP_VIEWS)/zfb_tile_$(tap_view_$(corner)).lib \
		$(TOP_VIEWS)/zfb_blend_$(tap_view_$(corner)).lib" TAP_SPREAD_LIMIT=$(if $(filter SS,$(corner)),20) \
		TAP_REPORT=$(TOP_WORK)/reports/asap7/zfb_top/base/htree_taps_$(TAP_STAGE)_$(corner).txt \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 4 flow/zfb_top/tap_report.tcl &&) true

# Layout picture of the placed top
.PHONY: top-picture
top-picture:
	mkdir -p runs/pictures
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_SHAPES=$(TOP_WORK)/picture.txt \
		openroad -exit -no_splash -threads 4 flow/zfb_top/picture.tcl
	klayout -b -r flow/zfb_top/picture.py -rd shapes=$(TOP_WORK)/picture.txt \
		-rd picture=runs/pictures/zfb_top_placed.png -rd width=640 -rd height=460

# Layout picture of the routed top from its GDS, with the partitions in it: M4 to M7, where the top's own wires and
# the H-tree run over the partitions' upper layers
.PHONY: top-route-picture
top-route-picture:
	mkdir -p runs/pictures
	GDS=$(TOP_ECO_RESULTS)/6_final.gds PICTURE=runs/pictures/zfb_top_routed.png SHOWN="M4 M5 M6 M7 V5 V6" \
		PICTURE_WIDTH=960 PICTURE_HEIGHT=660 LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		klayout -zz -r flow/common/routed_picture.py

# Start the top again from synthesis, keeping the partition views
.PHONY: top-clean
top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results

# Stage files for the stamps (Makefile): each stage reads the outputs of the stage before it, the top's settings,
# constraints and partition views, and the Tcl scripts that the stage sources. The views and the top's synthesis
# through placement, which ORFS and make judge by file dates, are cleaned before make all runs them again. The bump
# map comes after the ECO only to keep its session out of the top's busier stages.
top_views_files    = $(foreach level,zfb_tile zfb_blend,$(addprefix $(TOP_VIEWS)/$(level),.lef _ss.lib _tt.lib _ff.lib))
top_settings       = flow/zfb_top/config.mk $(addprefix constraints/,zfb_top_flow.sdc zfb_top.sdc zfb_environment.sdc) \
	$(top_views_files)
top_files          = $(addprefix $(TOP_WORK)/results/asap7/zfb_top/$(1)/,$(2))
top-abstracts_after    = tile-eco blend-eco
top-abstracts_inputs   = $(TILE_VIEW_DB) $(call view_spef,$(TILE_VIEW_DB)) $(BLEND_VIEW_DB) $(call view_spef,$(BLEND_VIEW_DB)) \
	$(addprefix constraints/,zfb_tile_flow.sdc zfb_tile.sdc zfb_blend_flow.sdc zfb_blend.sdc zfb_environment.sdc) \
	flow/common/write_abstract.tcl flow/common/parasitics.tcl
top-abstracts_outputs  = $(top_views_files)
top-abstracts_fresh    = rm -f $(TOP_VIEWS)/zfb_tile.lef $(TOP_VIEWS)/zfb_blend.lef
top-place_after        = top-abstracts
top-place_inputs       = $(filter-out rtl/zfb_tile.sv rtl/zfb_blend.sv,$(wildcard rtl/*.sv)) \
	$(addprefix flow/zfb_top/,floorplan.tcl outline.tcl pins.tcl partitions.tcl pdn.tcl scan_stitch.tcl) \
	flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(top_settings)
top-place_settings     = $(TOP_DONT_USE)
top-place_outputs      = $(call top_files,base,2_floorplan.odb 3_place.odb 3_place.sdc)
top-place_fresh        = $(top_flow) clean_synth clean_floorplan clean_place
top-cts_after          = top-place
top-cts_inputs         = $(top-place_outputs) flow/zfb_top/htree.tcl flow/zfb_top/cts_finish.tcl \
	flow/zfb_top/axil_hold.tcl flow/zfb_top/htree_route.tcl flow/zfb_top/htree_wires.tcl flow/common/clock_balance.tcl flow/common/corner_timing.tcl flow/common/clock_latency.tcl $(top_settings)
top-cts_outputs        = $(call top_files,base,4_cts.odb 4_cts.sdc)
top-route_after        = top-cts
top-route_inputs       = $(top-cts_outputs) flow/zfb_top/route_layers.tcl flow/zfb_top/htree_wires.tcl flow/zfb_top/grt_repair.tcl \
	flow/zfb_top/htree_shield.tcl \
	flow/common/clock_latency.tcl $(top_settings)
top-route_outputs      = $(call top_files,base,5_route.odb 5_route.sdc)
top-final_after        = top-route
top-final_inputs       = $(top-route_outputs) flow/zfb_top/final_report_rc.tcl $(top_settings)
top-final_outputs      = $(call top_files,base,6_final.odb 6_final.sdc 6_final.spef)
top-eco_after          = top-final
top-eco_inputs         = $(top-final_outputs) $(addprefix flow/common/,route_eco.tcl trim_wire.tcl vt_eco.tcl clock_latency.tcl corner_timing.tcl) \
	flow/zfb_top/route_eco.tcl flow/zfb_top/htree_shield.tcl flow/zfb_top/hold_trim.tcl \
	$(foreach level,zfb_tile zfb_blend,build/flow/$(level)/results/asap7/$(level)/eco/6_final.gds) $(top_settings)
top-eco_settings       = $(if $(filter 1,$(TOP_ROUTED_ECO)),$(TOP_ROUTE_ECO_ARGS)) $(TOP_ECO_ARGS)
top-eco_outputs        = $(call top_files,eco,6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds)
top-bumps_after        = top-eco
top-bumps_inputs       = $(call top_files,base,2_floorplan.odb) flow/zfb_top/bumps.tcl
top-bumps_outputs      = signoff/zfb_top.bumps.toml
