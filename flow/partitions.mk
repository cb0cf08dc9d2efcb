# Partition flows

FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so only make's command line can add DFFHQx4, which has no scan twin
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run an ORFS target for a partition, building under build/flow/NAME, on THREADS threads (4 unless given)
PARTITION_THREADS = $(if $(THREADS),$(THREADS),4)
partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS='$(PARTITION_DONT_USE)'
partition_results = build/flow/$(1)/results/asap7/$(1)/base
partition_reports = build/flow/$(1)/reports/asap7/$(1)/base

# Stages, each saving its database under the partition's results
.PHONY: tile-synth tile-floorplan tile-place blend-synth blend-floorplan blend-place
tile-synth:
	$(call partition_flow,zfb_tile) synth
tile-floorplan:
	$(call partition_flow,zfb_tile) floorplan
tile-place:
	$(call stage_start,$@)
	$(call partition_flow,zfb_tile) place
	$(call stage_done,$@)
blend-synth:
	$(call partition_flow,zfb_blend) synth
blend-floorplan:
	$(call partition_flow,zfb_blend) floorplan
blend-place:
	$(call stage_start,$@)
	$(call partition_flow,zfb_blend) place
	$(call stage_done,$@)

# Placed timing at SS and FF in the functional mode, cells and thresholds
.PHONY: tile-report blend-report
tile-report blend-report: %-report:
	$(call partition_flow,zfb_$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
		REPORT_SDC=$(CURDIR)/constraints/zfb_$*_func.sdc RUN_LOG_NAME_STEM=placed_report
	grep -q "^report: written" build/flow/zfb_$*/logs/asap7/zfb_$*/base/placed_report.log

# Floorplan and scan check of the placed database
.PHONY: tile-check-floorplan blend-check-floorplan
tile-check-floorplan blend-check-floorplan: %-check-floorplan:
	LEVEL=zfb_$* ODB=$(call partition_results,zfb_$*)/3_place.odb CONFIG=flow/zfb_$*/config.mk \
		openroad -exit -no_splash -threads $(PARTITION_THREADS) scripts/check_floorplan.tcl

# Paths for sign-off's early runs: the placed database, and the synthesized netlist after a quiet synthesis
.PHONY: tile-place-odb blend-place-odb tile-synth-netlist blend-synth-netlist
tile-place-odb blend-place-odb: %-place-odb:
	@echo $(CURDIR)/$(call partition_results,zfb_$*)/3_place.odb
tile-synth-netlist blend-synth-netlist: %-synth-netlist:
	@mkdir -p build/flow/zfb_$*
	@$(call partition_flow,zfb_$*) synth > build/flow/zfb_$*/synth.log 2>&1 || \
		{ tail -20 build/flow/zfb_$*/synth.log >&2; exit 1; }
	@echo $(CURDIR)/$(call partition_results,zfb_$*)/1_2_yosys.v

# Layout picture of the placed partition, drawn by KLayout from its DEF
zfb_tile_macro = fakeram_256x128
zfb_blend_macro = fakeram7_64x21
.PHONY: tile-picture blend-picture
tile-picture blend-picture: %-picture:
	mkdir -p runs/pictures
	ODB=$(call partition_results,zfb_$*)/3_place.odb DEF=build/flow/zfb_$*/placed.def \
		openroad -exit -no_splash flow/common/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/$(zfb_$*_macro).lef \
		DEF=build/flow/zfb_$*/placed.def PICTURE=runs/pictures/zfb_$*_placed.png klayout -zz -r flow/common/picture.py

# Clock tree with timing repair, routing, and the final database with its GDS. Each stage runs on the database that
# the stage before saved under the partition's results, and never goes back to synthesis, so a run finishes on its
# own RTL while rtl/ changes. Global routing stops with an error on overflow or on timing far from closure
# (grt_judge.tcl), so detailed routing starts only from a global route that can close.
.PHONY: tile-cts tile-route tile-final blend-cts blend-route blend-final
tile-cts blend-cts: %-cts:
	$(call stage_start,$@)
	$(call partition_flow,zfb_$*) do-cts
	$(call stage_done,$@)
tile-route blend-route: %-route:
	$(call stage_start,$@)
	$(call partition_flow,zfb_$*) do-5_1_grt
	$(call partition_flow,zfb_$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_done,$@)
tile-final blend-final: %-final:
	$(call stage_start,$@)
	$(call partition_flow,zfb_$*) do-finish
	$(call partition_flow,zfb_$*) do-gds
	test -s $(call partition_results,zfb_$*)/6_final.gds
	$(call stage_done,$@)

# Libraries of one corner (SS, TT or FF) for a partition session: every threshold's cells in the releases that the
# platform reads (the kit also holds a later SIMPLE RVT FF file), and the macro
partition_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
partition_libs = $(foreach vt,L R SL,$(partition_lib_dir)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
	$(partition_lib_dir)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
	$(partition_lib_dir)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
	$(partition_lib_dir)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib \
	$(partition_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz) \
	$(partition_lib_dir)/$($(1)_macro).lib

# Clock arrivals and slack of the final database at SS, TT and FF in the functional mode, one corner a session,
# on the extracted parasitics
.PHONY: tile-clock-report blend-clock-report
tile-clock-report blend-clock-report: %-clock-report:
	$(foreach corner,SS TT FF,REPORT_CORNER=$(corner) REPORT_LIBS="$(call partition_libs,zfb_$*,$(corner))" \
		REPORT_DB=$(call partition_results,zfb_$*)/6_final.odb REPORT_SPEF=$(call partition_results,zfb_$*)/6_final.spef \
		REPORT_SDC=constraints/zfb_$*_func.sdc CLOCK_LATENCY_TARGET=320 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		REPORT_FILE=$(call partition_reports,zfb_$*)/6_clock_$(corner).txt \
		openroad -exit -no_splash -threads $(PARTITION_THREADS) flow/common/report_clock.tcl &&) true

# Layout picture of the routed partition, from its ECO'd GDS
.PHONY: tile-route-picture blend-route-picture
tile-route-picture blend-route-picture: %-route-picture:
	mkdir -p runs/pictures
	GDS=build/flow/zfb_$*/results/asap7/zfb_$*/eco/6_final.gds PICTURE=runs/pictures/zfb_$*_routed.png \
		LAYER_PROPERTIES=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp klayout -zz -r flow/common/routed_picture.py

# Any other ORFS target, such as tile-orfs-clean_floorplan or blend-orfs-gui_place
tile-orfs-%:
	$(call partition_flow,zfb_tile) $*
blend-orfs-%:
	$(call partition_flow,zfb_blend) $*

# Start a partition again from synthesis
.PHONY: tile-clean blend-clean
tile-clean blend-clean: %-clean:
	rm -rf build/flow/zfb_$*

# Timing ECO on the routed partition, as a variant of its own: setup misses mended by swapping cells on the failing
# paths to a faster threshold of the same footprint (flow/common/vt_eco.tcl), so that the base's routing stands; then
# the flow's final report and the GDS in the variant's folder
# A partition that names ROUTE_ECO_zfb_NAME = 1 first takes the routed ECO (flow/common/route_eco.tcl) in a variant of
# its own, fix, for misses that need a wire changed: dummy clock loads on nets over their slew limit; the threshold
# ECO then starts from that variant's final database. Edit 5 of route_eco.tcl (ECO_INPUT_SETUP_MARGIN and
# ECO_INPUT_HOLD_KEEP) takes input-hold cells off input paths that miss setup at SS where hold at FF allows it; it was
# written for the blend partition's warp0_tdata[8] (run 025: -8.0 ps at SS with 38.4 ps of hold at FF), but the
# blend's routed ECO stopped with DRT-1231 on untouched scan pins in four tries (run 026), so the blend takes no
# routed ECO and the edit is run by no level. The tile's clock-tree stage read +20.6 ps of setup at SS (run 025), and
# its routed ECO takes no such edit.
ROUTE_ECO_zfb_tile       = 1
ROUTE_ECO_zfb_blend      =
ROUTE_ECO_ARGS_zfb_blend =
# A partition that names CAPTURE_SKEW_zfb_NAME = 1 ends its threshold ECO with the useful-skew step
# (flow/common/capture_skew.tcl): the clock cell of a register that still misses setup goes to a slower threshold
# where setup improves and hold and slew keep. The blend partition takes it for warp0_tdata[8] (run 025).
CAPTURE_SKEW_zfb_blend   = 1
# A routed ECO is tried up to three times: a try whose router stops with DRT-1231 names a pin without an access point,
# and the next try routes that pin's net again too. The pins are kept one a line in the file $(3)
# (ECO_ACCESS_PINS_FILE, flow/common/route_eco.tcl), since their names hold characters that make and the shell
# would expand. The command is $(1), its log $(2). ROUTE_ECO_ACCESS_SEED may name a file of pins that an earlier run
# of the same ECO found, so that its first tries need not be made again.
route_eco_tries = : > $(3); $(if $(ROUTE_ECO_ACCESS_SEED),cat $(ROUTE_ECO_ACCESS_SEED) >> $(3);) \
	for try in 1 2 3; do \
	$(1) ECO_ACCESS_PINS_FILE=$(3) && break; \
	new=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2)); \
	if [ -z "$$new" ] || [ $$try = 3 ]; then exit 1; fi; \
	echo "routed ECO: try $$try stopped with DRT-1231 on $$new; the next try routes its net again"; \
	echo "$$new" >> $(3); \
	done
partition_eco = $(call partition_flow,$(1)) FLOW_VARIANT=eco
partition_eco_dirs = $(foreach kind,results logs reports objects,build/flow/$(1)/$(kind)/asap7/$(1)/$(2))
partition_eco_base = $(if $(ROUTE_ECO_$(1)),../fix,../base)
.PHONY: tile-eco blend-eco tile-route-eco blend-route-eco
tile-route-eco blend-route-eco: %-route-eco:
	rm -rf $(call partition_eco_dirs,zfb_$*,fix)
	mkdir -p build/flow/zfb_$*/results/asap7/zfb_$*/fix
	$(call route_eco_tries,$(call partition_flow,zfb_$*) FLOW_VARIANT=fix run \
		RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=6_route_eco ECO_BASE=../base \
		$(ROUTE_ECO_ARGS_zfb_$*),build/flow/zfb_$*/logs/asap7/zfb_$*/fix/6_route_eco.log,$(CURDIR)/build/flow/zfb_$*/results/asap7/zfb_$*/fix/access_pins.txt)
	grep -q "^route_eco: written" build/flow/zfb_$*/logs/asap7/zfb_$*/fix/6_route_eco.log
	$(call partition_flow,zfb_$*) FLOW_VARIANT=fix do-6_report
	test -s build/flow/zfb_$*/results/asap7/zfb_$*/fix/6_final.spef
tile-eco blend-eco: %-eco:
	$(call stage_start,$@)
	$(if $(ROUTE_ECO_zfb_$*),$(MAKE) --no-print-directory $*-route-eco)
	rm -rf $(call partition_eco_dirs,zfb_$*,eco)
	mkdir -p build/flow/zfb_$*/results/asap7/zfb_$*/eco
	$(call partition_eco,zfb_$*) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco \
		ECO_BASE=$(call partition_eco_base,zfb_$*)
	grep -q "^eco: written" build/flow/zfb_$*/logs/asap7/zfb_$*/eco/6_vt_eco.log
	$(if $(CAPTURE_SKEW_zfb_$*),$(call partition_eco,zfb_$*) run RUN_SCRIPT=$(CURDIR)/flow/common/capture_skew.tcl \
		RUN_LOG_NAME_STEM=6_capture_skew ECO_BASE=$(call partition_eco_base,zfb_$*))
	$(if $(CAPTURE_SKEW_zfb_$*),grep -q "^skew: written" build/flow/zfb_$*/logs/asap7/zfb_$*/eco/6_capture_skew.log)
	$(call partition_eco,zfb_$*) do-6_report
	$(call partition_eco,zfb_$*) do-gds
	test -s build/flow/zfb_$*/results/asap7/zfb_$*/eco/6_final.gds
	$(call stage_done,$@)

# Stage files for the stamps (Makefile): each stage reads the outputs of the stage before it, the partition's
# settings and constraints, and the Tcl scripts that the stage sources. The stages that ORFS judges by file dates
# are cleaned before make all runs them again.
zfb_tile_rtl        = $(wildcard rtl/zfb_tile*.sv) rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_256x128.sv rtl/zfb_clock_gate.sv
zfb_blend_rtl       = $(wildcard rtl/zfb_blend*.sv) rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_64x21.sv rtl/zfb_clock_gate.sv
partition_settings  = flow/$(1)/config.mk $(addprefix constraints/,$(1)_flow.sdc $(1).sdc zfb_environment.sdc)
partition_files     = $(addprefix build/flow/$(1)/results/asap7/$(1)/$(2)/,$(3))
partition_place_tcl = flow/$(1)/pins.tcl flow/$(1)/macros.tcl \
	$(addprefix flow/common/,pins.tcl scan_swap.tcl pdn.tcl scan_stitch.tcl soften_halos.tcl parasitics.tcl)
partition_cts_tcl   = $(addprefix flow/common/,cts_prepare.tcl cts_finish.tcl clock_latency.tcl parasitics.tcl) \
	$(wildcard flow/common/clock_balance.tcl)
partition_route_tcl = $(addprefix flow/common/,grt_judge.tcl clock_latency.tcl parasitics.tcl)
partition_eco_tcl   = $(addprefix flow/common/,vt_eco.tcl clock_latency.tcl $(if $(ROUTE_ECO_$(1)),route_eco.tcl trim_wire.tcl) \
	$(if $(CAPTURE_SKEW_$(1)),capture_skew.tcl))
define partition_stages
$(1)-place_inputs   = $$(zfb_$(1)_rtl) $$(call partition_place_tcl,zfb_$(1)) $$(call partition_settings,zfb_$(1))
$(1)-place_settings = $$(PARTITION_DONT_USE)
$(1)-place_outputs  = $$(call partition_files,zfb_$(1),base,3_place.odb 3_place.sdc)
$(1)-place_fresh    = $$(call partition_flow,zfb_$(1)) clean_synth clean_floorplan clean_place
$(1)-cts_after      = $(1)-place
$(1)-cts_inputs     = $$($(1)-place_outputs) $$(partition_cts_tcl) $$(call partition_settings,zfb_$(1))
$(1)-cts_outputs    = $$(call partition_files,zfb_$(1),base,4_cts.odb 4_cts.sdc)
$(1)-route_after    = $(1)-cts
$(1)-route_inputs   = $$($(1)-cts_outputs) $$(partition_route_tcl) $$(call partition_settings,zfb_$(1))
$(1)-route_outputs  = $$(call partition_files,zfb_$(1),base,5_route.odb 5_route.sdc)
$(1)-final_after    = $(1)-route
$(1)-final_inputs   = $$($(1)-route_outputs) flow/common/parasitics.tcl $$(call partition_settings,zfb_$(1))
$(1)-final_outputs  = $$(call partition_files,zfb_$(1),base,6_final.odb 6_final.sdc 6_final.spef 6_final.gds)
$(1)-eco_after      = $(1)-final
$(1)-eco_inputs     = $$($(1)-final_outputs) $$(call partition_eco_tcl,zfb_$(1)) $$(call partition_settings,zfb_$(1))
$(1)-eco_settings   = $$(strip routed ECO $$(ROUTE_ECO_zfb_$(1)) $$(ROUTE_ECO_ARGS_zfb_$(1)))
$(1)-eco_outputs    = $$(call partition_files,zfb_$(1),eco,6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds)
endef
$(foreach part,tile blend,$(eval $(call partition_stages,$(part))))
