# Gossan-ZFB build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all test cases check-cases handoff

# Build every level to GDS: the tile and the blend side by side, each to its routed, ECO'd GDS, then the top from its
# views of both partitions to its GDS and the bump map. A stage whose inputs and outputs are as its last complete run
# left them is not run again (stage stamps, below).
all:
	@$(MAKE) --no-print-directory -k -j 2 stage-top-bumps

# Threads of each level in make all and make signoff. The partitions build side by side (10 + 4), the top's first
# stages run beside the partitions' sign-off runs (8 + 4 + 3), its route and ECO, which start after those have ended
# (they took 33 and 45 minutes in run 021, the top's abstracts, placement and tree about an hour), on 12, and the
# top's sign-off runs alone (12), so that no part of the run asks for more than the machine's 15 cores.
TILE_THREADS          = 10
BLEND_THREADS         = 4
TOP_THREADS           = 8
TOP_ROUTE_THREADS     = 12
TILE_SIGNOFF_THREADS  = 4
BLEND_SIGNOFF_THREADS = 3
TOP_SIGNOFF_THREADS   = 12
stage_threads = $(if $(filter tile-%,$(1)),$(TILE_THREADS),$(if $(filter blend-%,$(1)),$(BLEND_THREADS),$(if \
	$(filter top-route top-eco,$(1)),$(TOP_ROUTE_THREADS),$(TOP_THREADS))))

# Stage stamps
# A stage's stamp, build/stamps/STAGE.stamp, holds a hash over its input files and its settings in the make files,
# and a hash over its output files, and is written when the stage ends well. A stage's inputs include the outputs of
# the stages before it, so a stage that writes a new database makes the stages after it run again. make all runs a
# stage only when either hash differs from its stamp's. File dates are not read, so a fresh checkout beside a kept
# build folder redoes only what changed. flow/partitions.mk and flow/top.mk list each stage's files; the tools and
# the platform are not hashed.
STAGES = tile-place tile-cts tile-route tile-final tile-eco blend-place blend-cts blend-route blend-final blend-eco \
	top-abstracts top-place top-cts top-route top-final top-eco top-bumps
STAMPS     = $(BUILD)/stamps
STAGE_LOGS = $(BUILD)/logs
stage_files = $(sort $(patsubst $(ROOT)/%,%,$(1)))
stage_hash = set -o pipefail; $(if $($(1)_inputs),,$(error no inputs are listed for the stage $(1))) \
	{ sha256sum $(call stage_files,$($(1)_inputs)) && echo "settings $($(1)_settings)"; } | sha256sum | cut -c1-64
stage_output_hash = set -o pipefail; sha256sum $(call stage_files,$($(1)_outputs)) | sha256sum | cut -c1-64

# First and last lines of a stage's recipe, so that a stage run directly gets a stamp too. The start drops the old
# stamp, so that a stage that fails has none; a stage whose files cannot be hashed runs and gets none. The end
# appends the stage's start, end and seconds to build/stamps/times.txt.
stage_start = @mkdir -p $(STAMPS) && rm -f $(STAMPS)/$(1).stamp && date +%s > $(STAMPS)/$(1).start && \
	{ ( $(call stage_hash,$(1)) ) > $(STAMPS)/$(1).inputs || { rm -f $(STAMPS)/$(1).inputs; \
	  echo "stamps: the inputs of $(1) could not be hashed, so it gets no stamp" >&2; }; }
stage_done = @start=$$(cat $(STAMPS)/$(1).start) && end=$$(date +%s) && \
	echo "$(1) $$(date -d @$$start +%FT%T) $$(date -d @$$end +%FT%T) $$((end - start))" >> $(STAMPS)/times.txt && \
	if outputs=$$($(call stage_output_hash,$(1))) && [ -s $(STAMPS)/$(1).inputs ]; then \
	  printf 'inputs %s\noutputs %s\n' "$$(cat $(STAMPS)/$(1).inputs)" "$$outputs" > $(STAMPS)/$(1).stamp; \
	else \
	  echo "stamps: the inputs or outputs of $(1) could not be hashed, so it gets no stamp" >&2; \
	fi; \
	rm -f $(STAMPS)/$(1).inputs $(STAMPS)/$(1).start

# State of a stage against its stamp, in the shell variable state: unchanged, inputs changed, outputs changed, no
# stamp, or inputs missing
stage_state = if ! inputs=$$( { $(call stage_hash,$(1)); } 2>/dev/null); then state="inputs missing"; \
	elif [ ! -f $(STAMPS)/$(1).stamp ]; then state="no stamp"; \
	elif [ "$$(sed -n 's/^inputs //p' $(STAMPS)/$(1).stamp)" != "$$inputs" ]; then state="inputs changed"; \
	elif [ "$$(sed -n 's/^outputs //p' $(STAMPS)/$(1).stamp)" != "$$( { $(call stage_output_hash,$(1)); } 2>/dev/null)" ]; then \
	  state="outputs changed"; \
	else state=unchanged; fi

# Run a stage for make all unless it is unchanged, with its output in build/logs/STAGE.log. The stage's own make runs
# serially, as the flow's targets must, and stops at its first error. A stage that ORFS would judge by file dates is
# cleaned first (STAGE_fresh). The top's stages take the partitions' views as they stand, because make all has
# brought those up to date by their stamps.
stage_make = $(MAKE) -j1 -S --no-print-directory $(if $(filter top-abstracts,$(1)),,-o top-abstracts) $(1) \
	THREADS=$(call stage_threads,$(1))
.PHONY: $(addprefix stage-,$(STAGES))
$(addprefix stage-,$(STAGES)): stage-%:
	@$(call stage_state,$*); \
	if [ "$$state" = unchanged ]; then \
	  echo "stage: $* unchanged"; \
	elif [ "$$state" = "inputs missing" ]; then \
	  echo "stage: $* FAILED: its inputs could not be hashed"; exit 1; \
	else \
	  mkdir -p $(STAGE_LOGS); \
	  echo "stage: $* started ($$state) on $(call stage_threads,$*) threads, log $(STAGE_LOGS)/$*.log"; \
	  start=$$SECONDS; \
	  if { $(if $($*_fresh),$($*_fresh) &&) $(call stage_make,$*); } > $(STAGE_LOGS)/$*.log 2>&1; then \
	    if [ -f $(STAMPS)/$*.stamp ]; then \
	      echo "stage: $* done in $$((SECONDS - start)) s"; \
	    else \
	      echo "stage: $* FAILED: it ended after $$((SECONDS - start)) s without a stamp (see its log)"; exit 1; \
	    fi; \
	  else \
	    echo "stage: $* FAILED after $$((SECONDS - start)) s; the end of its log:"; \
	    tail -n 30 $(STAGE_LOGS)/$*.log | sed 's/^/  /'; \
	    exit 1; \
	  fi; \
	fi

# Every stage's state against its stamp, without running anything. A stage after one that runs is judged again when
# that one ends, on its new outputs.
.PHONY: stages
stages:
	@$(foreach stage,$(STAGES),$(call stage_state,$(stage)); printf '%-14s %s\n' $(stage) "$$state";)

# Build everything, then run sign-off on every level, the project's own checks on sign-off's outputs, and the
# hand-off views from that run. Each partition's sign-off starts when its build ends and runs beside the top's build.
# The top's sign-off waits for the top's build and both partitions' runs, since its levels check reads them. Every
# level runs to its verdict. The target fails if a stage fails, a level's verdict is FAIL or ERROR, an own check
# fails or the hand-off fails. Each run's output goes to build/logs, its times to build/stamps/times.txt.
SIGNOFF_LEVELS = zfb_tile zfb_blend zfb_top
zfb_tile_signoff_threads  = $(TILE_SIGNOFF_THREADS)
zfb_blend_signoff_threads = $(BLEND_SIGNOFF_THREADS)
zfb_top_signoff_threads   = $(TOP_SIGNOFF_THREADS)
SIGNOFF_RUNS = $(addprefix signoff-,$(SIGNOFF_LEVELS)) checks handoff

# make -n runs the lines below that call make, so they skip their own writes in a dry run
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
.PHONY: signoff signoff-checks signoff-handoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	@mkdir -p $(STAMPS) && rm -f $(foreach run,$(SIGNOFF_RUNS),$(STAMPS)/$(run).status)
	@$(MAKE) --no-print-directory -k -j 3 signoff-handoff; built=$$?; \
	if [ -z "$(DRY_RUN)" ]; then \
	  failed=""; \
	  if [ $$built -ne 0 ]; then failed=" build"; fi; \
	  for run in $(SIGNOFF_RUNS); do \
	    status=$$(cat $(STAMPS)/$$run.status 2>/dev/null || echo "not run"); \
	    if [ "$$status" != 0 ]; then failed="$$failed $${run#signoff-} ($$status)"; fi; \
	  done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every level ran to a verdict without FAIL or ERROR, and the checks and the hand-off passed"; \
	fi

# A level's sign-off run ends well whatever its verdict, and leaves the command's exit status in
# build/stamps/signoff-LEVEL.status, so that the other levels still run to theirs
signoff-zfb_tile: stage-tile-eco
signoff-zfb_blend: stage-blend-eco
signoff-zfb_top: stage-top-bumps signoff-zfb_tile signoff-zfb_blend
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(STAGE_LOGS)
	@echo "signoff: $* started on $($*_signoff_threads) threads, log $(STAGE_LOGS)/signoff-$*.log"
	@start=$$(date +%s); \
	signoff run signoff/$*.toml -j $($*_signoff_threads) --record > $(STAGE_LOGS)/signoff-$*.log 2>&1; \
	echo $$? > $(STAMPS)/signoff-$*.status; \
	end=$$(date +%s); \
	echo "signoff-$* $$(date -d @$$start +%FT%T) $$(date -d @$$end +%FT%T) $$((end - start))" >> $(STAMPS)/times.txt; \
	echo "signoff: $*: $$(tail -n 1 $(STAGE_LOGS)/signoff-$*.log) ($$((end - start)) s)"

# The project's own checks after every level's sign-off, then the hand-off views, each with its exit status in
# build/stamps
signoff-checks: $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff-handoff: signoff-checks
signoff-checks signoff-handoff: signoff-%:
	@if [ -n "$(DRY_RUN)" ]; then \
	  $(MAKE) --no-print-directory -j1 -S $*; \
	else \
	  $(MAKE) --no-print-directory -j1 -S $*; echo $$? > $(STAMPS)/$*.status; \
	fi

# Regenerate the committed test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --case all --out tests/cases

# Check that the committed cases match the model
check-cases:
	$(PYTHON) model/make_cases.py --case all --out $(BUILD)/cases-check
	diff -r -x '*tile*' -x costs.txt $(BUILD)/cases-check tests/cases

-include flow/partitions.mk
-include flow/top.mk
-include flow/picture.mk
-include scripts/checks.mk
-include scripts/ci.mk
-include flow/handoff.mk

# Stage order for make all and make signoff, from each stage's STAGE_after
$(foreach stage,$(STAGES),$(eval stage-$(stage): $(addprefix stage-,$($(stage)_after))))

# Run the checks that CI runs
test:
	bash scripts/ci_checks.sh
