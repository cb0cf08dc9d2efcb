# Project checks beside sign-off

CHECKS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/own
CHECKS_OUT    ?= $(BUILD)/checks
SIGNOFF_OUT   ?= $(BUILD)/signoff
CHECK_LEVELS  := zfb_tile zfb_blend zfb_top
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 4
PYTHON        ?= python3

# Targets of the specification
SLVT_LIMIT_PCT ?= 35
HOLD_LIMIT_PCT ?= 10
UTIL_MIN_PCT   ?= zfb_tile=52 zfb_blend=55

# Level outputs, from sign-off's folders unless given one by one
$(foreach level,$(CHECK_LEVELS),$(eval OUT_$(level) ?= $(SIGNOFF_OUT)/$(level)))
$(foreach level,$(CHECK_LEVELS),$(eval DB_$(level) ?= $(OUT_$(level))/layout/final.odb))
$(foreach level,$(CHECK_LEVELS),$(eval NETLIST_$(level) ?= $(OUT_$(level))/layout/final.v))
$(foreach level,$(CHECK_LEVELS),$(foreach corner,SS FF,$(eval SPEF_$(level)_$(corner) ?= $(OUT_$(level))/parasitics/$(corner).spef)))

# One level by LEVEL and ODB, or else all three and their assembly
ifneq ($(LEVEL),)
CHECK_DATABASES = $(LEVEL)=$(if $(ODB),$(ODB),$(DB_$(LEVEL)))
CHECK_SUFFIX    = -$(LEVEL)
else
CHECK_DATABASES = $(foreach level,$(CHECK_LEVELS),$(level)=$(DB_$(level)))
CHECK_SUFFIX    =
endif

CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads 1

.PHONY: checks check-slvt check-hold-buffers check-utilization check-four-state check-scan check-flat-timing check-clock-tree

# Run every check on the signed-off levels, each to its verdict, and fail if one failed
checks:
	@failed=""; \
	for check in check-slvt check-hold-buffers check-utilization check-scan check-flat-timing check-clock-tree; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-four-state NETLIST=$(NETLIST_zfb_top) || failed="$$failed check-four-state"; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

check-slvt:
	DATABASES="$(CHECK_DATABASES)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	REPORT=$(CHECKS_OUT)/slvt_share$(CHECK_SUFFIX).rpt \
	$(CHECK_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl

check-hold-buffers:
	DATABASES="$(CHECK_DATABASES)" HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) HOLD_PATTERN='$(HOLD_PATTERN)' \
	REPORT=$(CHECKS_OUT)/hold_buffer_share$(CHECK_SUFFIX).rpt \
	$(CHECK_OPENROAD) $(CHECKS_DIR)/hold_buffer_share.tcl

check-utilization:
	DATABASES="$(CHECK_DATABASES)" UTIL_MIN_PCT="$(UTIL_MIN_PCT)" NOTCH="$(NOTCH)" \
	REPORT=$(CHECKS_OUT)/utilization$(CHECK_SUFFIX).rpt \
	$(CHECK_OPENROAD) $(CHECKS_DIR)/utilization.tcl

# Four-state reset simulation of the RTL, and of the netlists when NETLIST names the top's
check-four-state:
	timeout $(CHECK_TIMEOUT) $(PYTHON) $(CHECKS_DIR)/four_state_reset.py --out $(CHECKS_OUT)/four_state_reset \
	  $(if $(NETLIST),--netlist $(NETLIST) $(NETLIST_zfb_tile) $(NETLIST_zfb_blend)) --timeout $(CHECK_TIMEOUT)

# Scan shift through every chain of one level, or of each level in turn
SCAN_LEVELS = $(if $(LEVEL),$(LEVEL),$(CHECK_LEVELS))
scan_netlist = $(if $(and $(LEVEL),$(NETLIST)),$(NETLIST),$(NETLIST_$(1)))
scan_partitions = $(if $(filter zfb_top,$(1)),--partition $(NETLIST_zfb_tile) $(NETLIST_zfb_blend))

check-scan:
	@failed=""; \
	$(foreach level,$(SCAN_LEVELS),timeout $(CHECK_TIMEOUT) $(PYTHON) $(CHECKS_DIR)/scan_shift.py --level $(level) \
	  --netlist $(call scan_netlist,$(level)) $(call scan_partitions,$(level)) \
	  --out $(CHECKS_OUT)/scan_shift/$(level) --timeout $(CHECK_TIMEOUT) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "scan_shift: failed:$$failed"; exit 1; fi

# The H-tree's tap of the top's own tree: the output of its tap buffer, ahead of the root padding that the top's tree
# adds to match the partitions' latency (the shared pin of the top's registers lies below that padding)
TOP_TAP ?= clkbuf_tap_top/Y

# Flat timing and the clock tree of the assembly, one corner a session
FLAT_CORNERS ?= SS FF
FLAT_SDC     ?= constraints/zfb_top_func.sdc
FLAT_ENV      = FLAT_TOP=zfb_top FLAT_SDC="$(FLAT_SDC)" TOP_TAP="$(TOP_TAP)" \
                FLAT_NETLISTS="$(foreach level,$(CHECK_LEVELS),$(level)=$(NETLIST_$(level)))"
flat_spefs    = FLAT_SPEFS="$(foreach level,$(CHECK_LEVELS),$(level)=$(SPEF_$(level)_$(1)))"
CHECK_STA     = timeout $(CHECK_TIMEOUT) sta -exit -no_init -no_splash -threads $(CHECK_THREADS)

check-flat-timing check-clock-tree:
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_ENV) $(call flat_spefs,$(corner)) FLAT_CORNER=$(corner) \
	  REPORT=$(CHECKS_OUT)/$(subst -,_,$(patsubst check-%,%,$@))_$(corner).rpt \
	  $(CHECK_STA) $(CHECKS_DIR)/$(subst -,_,$(patsubst check-%,%,$@)).tcl || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "$(patsubst check-%,%,$@): failed at$$failed"; exit 1; fi
