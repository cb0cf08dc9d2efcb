# Partition flows through placement

FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so only make's command line can add DFFHQx4, which has no scan twin
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run an ORFS target for a partition, building under build/flow/NAME, on THREADS threads (4 unless given)
PARTITION_THREADS = $(if $(THREADS),$(THREADS),4)
partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS='$(PARTITION_DONT_USE)'
partition_results = build/flow/$(1)/results/asap7/$(1)/base

# Stages, each saving its database under the partition's results
.PHONY: tile-synth tile-floorplan tile-place blend-synth blend-floorplan blend-place
tile-synth:
	$(call partition_flow,zfb_tile) synth
tile-floorplan:
	$(call partition_flow,zfb_tile) floorplan
tile-place:
	$(call partition_flow,zfb_tile) place
blend-synth:
	$(call partition_flow,zfb_blend) synth
blend-floorplan:
	$(call partition_flow,zfb_blend) floorplan
blend-place:
	$(call partition_flow,zfb_blend) place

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

# Any other ORFS target, such as tile-orfs-clean_floorplan or blend-orfs-gui_place
tile-orfs-%:
	$(call partition_flow,zfb_tile) $*
blend-orfs-%:
	$(call partition_flow,zfb_blend) $*

# Start a partition again from synthesis
.PHONY: tile-clean blend-clean
tile-clean blend-clean: %-clean:
	rm -rf build/flow/zfb_$*
