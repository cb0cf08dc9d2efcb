# Gossan-ZFB build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all test cases check-cases handoff

# Build every level to GDS and the hand-off views. Each partition stage runs on the database that the stage before
# saved, so the stages are called in order: the partitions to their routed, ECO'd GDS, their views for the top, then
# the top from synthesis to its GDS.
all:
	$(MAKE) tile-place
	$(MAKE) tile-cts
	$(MAKE) tile-route
	$(MAKE) tile-final
	$(MAKE) tile-eco
	$(MAKE) blend-place
	$(MAKE) blend-cts
	$(MAKE) blend-route
	$(MAKE) blend-final
	$(MAKE) blend-eco
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-eco
	$(MAKE) top-bumps
	$(MAKE) handoff

# Build everything, then run sign-off on every level in order (partitions first, since the top's levels check reads
# their runs) and the project's own checks on sign-off's outputs. Every level runs to its verdict; the target fails
# if any level's verdict is FAIL or ERROR or any own check fails.
SIGNOFF_LEVELS = zfb_tile zfb_blend zfb_top
.PHONY: signoff
signoff: all
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --record || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Regenerate the committed test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --case all --out tests/cases

# Check that the committed cases match the model
check-cases:
	$(PYTHON) model/make_cases.py --case all --out $(BUILD)/cases-check
	diff -r -x '*tile*' -x costs.txt $(BUILD)/cases-check tests/cases

-include flow/partitions.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/ci.mk

# Hand-off views of every level under build/handoff/LEVEL: GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
# extracted parasitics, and the sign-off SDC of each mode under constraints/, which the SDCs source by that path from
# the folder above it (they also source the sign-off tool's sdc.tcl for the mean clock arrival)
HANDOFF = $(BUILD)/handoff
handoff_final = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(2)
handoff:
	rm -rf $(HANDOFF)
	$(foreach level,zfb_tile zfb_blend,mkdir -p $(HANDOFF)/$(level) && \
	  cp $(call handoff_final,$(level),eco)/6_final.gds $(call handoff_final,$(level),eco)/6_final.v \
	    $(call handoff_final,$(level),eco)/6_final.spef $(HANDOFF)/$(level)/ && \
	  cp $(TOP_VIEWS)/$(level).lef $(TOP_VIEWS)/$(level)_ss.lib $(TOP_VIEWS)/$(level)_tt.lib \
	    $(TOP_VIEWS)/$(level)_ff.lib $(HANDOFF)/$(level)/ && \
	  mkdir -p $(HANDOFF)/$(level)/constraints && cp constraints/$(level)_func.sdc constraints/$(level)_shift.sdc \
	    constraints/$(level).sdc constraints/zfb_environment.sdc $(HANDOFF)/$(level)/constraints/ &&) true
	$(MAKE) top-views
	mkdir -p $(HANDOFF)/zfb_top
	cp $(call handoff_final,zfb_top,eco)/6_final.gds $(call handoff_final,zfb_top,eco)/6_final.v \
	  $(call handoff_final,zfb_top,eco)/6_final.spef $(TOP_VIEWS)/top/zfb_top.lef \
	  $(TOP_VIEWS)/top/zfb_top_ss.lib $(TOP_VIEWS)/top/zfb_top_tt.lib $(TOP_VIEWS)/top/zfb_top_ff.lib $(HANDOFF)/zfb_top/
	mkdir -p $(HANDOFF)/zfb_top/constraints
	cp constraints/zfb_top_func.sdc constraints/zfb_top_shift.sdc constraints/zfb_top.sdc \
	  constraints/zfb_environment.sdc $(HANDOFF)/zfb_top/constraints/
	ls -l $(HANDOFF)/*

# Run the checks that CI runs
test:
	bash scripts/ci_checks.sh
