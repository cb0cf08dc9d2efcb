# Hand-off views

# Every level's views go under HANDOFF/LEVEL, from the ECO'd final layout and sign-off's run on it: the assembled GDS
# at the top, and at every level an abstract LEF, Liberty at SS, TT and FF, the netlist with scan, sign-off's SS and
# FF extraction and the sign-off SDC of each mode. The SDCs are copied from HANDOFF_CONSTRAINTS into LEVEL/constraints,
# where they source each other by that path from LEVEL, so the Liberty sessions run in that folder on the copies.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints
HANDOFF_THREADS ?= $(if $(THREADS),$(THREADS),4)
handoff_dir = $(abspath $(HANDOFF))/$(1)
handoff_results = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/eco
handoff_signoff = $(CURDIR)/build/signoff/$(1)

# Keep the hand-off out of the top's own views, which the top's flow reads
define handoff_guard
	@test -n "$(strip $(HANDOFF))" || { echo "handoff: HANDOFF is empty"; exit 1; }
	@case "$$(realpath -m $(HANDOFF))/" in "$$(realpath -m $(TOP_VIEWS))"/*) \
	  echo "handoff: $(HANDOFF) lies in the top's views, $(TOP_VIEWS)"; exit 1;; esac
endef

# Copy the sign-off SDC, then stop unless sign-off ran on this layout with these mode files, because the netlist and
# the parasitics come from that run
handoff_inputs = $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.gds \
	$(call handoff_dir,$(1))/constraints/$(1)_func.sdc $(call handoff_dir,$(1))/constraints/$(1)_shift.sdc
define handoff_start
	rm -rf $(call handoff_dir,$(1))
	mkdir -p $(call handoff_dir,$(1))/constraints
	cd $(HANDOFF_CONSTRAINTS) && cp $(1)_func.sdc $(1)_shift.sdc $(1).sdc zfb_environment.sdc \
		$(call handoff_dir,$(1))/constraints/
	@for file in $(call handoff_inputs,$(1)); do \
	  grep -q "\"$$(sha256sum < $$file | cut -c1-64)\"" $(call handoff_signoff,$(1))/report.json || \
	    { echo "handoff: $(1): sign-off did not read $$file as it stands"; exit 1; }; \
	done
	@echo "handoff: $(1): sign-off read this layout, verdict $$(grep -o '"verdict": *"[A-Z]*"' \
		$(call handoff_signoff,$(1))/report.json | grep -o '[A-Z]*')"
endef

# Netlist with scan and sign-off's extraction at SS and FF
define handoff_copy
	cp $(call handoff_signoff,$(1))/layout/final.v $(call handoff_dir,$(1))/$(1).v
	cp $(call handoff_signoff,$(1))/parasitics/SS.spef $(call handoff_dir,$(1))/$(1)_ss.spef
	cp $(call handoff_signoff,$(1))/parasitics/FF.spef $(call handoff_dir,$(1))/$(1)_ff.spef
endef

# Liberty of one corner in a session of its own, and the LEF from the slow one, on sign-off's database and
# extraction, with the functional SDC less its driving cells (flow/common/write_handoff_view.tcl)
handoff_view = cd $(call handoff_dir,$(1)) && VIEW_DB=$(call handoff_signoff,$(1))/layout/final.odb \
	VIEW_SPEF=$(call handoff_signoff,$(1))/parasitics/$(2).spef VIEW_SDC=constraints/$(1)_func.sdc \
	VIEW_CORNER=$(3) VIEW_LIBS="$(call cell_libs,$(2)) $(macro_libs) $(call handoff_level_libs,$(1),$(3))" \
	VIEW_DIR=$(call handoff_dir,$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads $(HANDOFF_THREADS) \
	$(CURDIR)/flow/common/write_handoff_view.tcl
handoff_level_libs = $(if $(filter zfb_top,$(1)),$(call handoff_dir,zfb_tile)/zfb_tile_$(2).lib \
	$(call handoff_dir,zfb_blend)/zfb_blend_$(2).lib)
define handoff_views
	$(call handoff_view,$(1),SS,ss)
	$(call handoff_view,$(1),TT,tt)
	$(call handoff_view,$(1),FF,ff)
	$(foreach file,$(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib,test -s $(call handoff_dir,$(1))/$(file) &&) true
endef

# Partitions, then the top on the partitions' new Liberty, with the assembled GDS, which holds the partitions' layouts
.PHONY: handoff handoff-tile handoff-blend handoff-top
handoff-tile handoff-blend: handoff-%:
	$(handoff_guard)
	$(call handoff_start,zfb_$*)
	$(call handoff_copy,zfb_$*)
	$(call handoff_views,zfb_$*)
handoff-top: handoff-tile handoff-blend
	$(handoff_guard)
	$(call handoff_start,zfb_top)
	$(call handoff_copy,zfb_top)
	cp $(call handoff_results,zfb_top)/6_final.gds $(call handoff_dir,zfb_top)/zfb_top.gds
	$(call handoff_views,zfb_top)
handoff: handoff-top
	ls -lR $(abspath $(HANDOFF))
