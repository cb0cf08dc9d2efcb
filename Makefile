# Gossan-ZFB build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all test cases check-cases

# Build every level as far as the flow goes today: the partitions to GDS and the top through placement.
# Each partition stage runs on the database that the stage before saved, so the stages are called in order.
all:
	$(MAKE) tile-place
	$(MAKE) tile-cts
	$(MAKE) tile-route
	$(MAKE) tile-final
	$(MAKE) blend-place
	$(MAKE) blend-cts
	$(MAKE) blend-route
	$(MAKE) blend-final
	$(MAKE) top-place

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

# Run the checks that CI runs
test:
	bash scripts/ci_checks.sh
