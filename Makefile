# ULTX build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/ultx.toml

-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/sims.mk

.PHONY: ci model-check function-ci unit signoff flow-unit

# make signoff builds the bench vectors with the model after the layout:
# find out before the layout starts that the model's packages are missing
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
python_packages := $(shell $(PYTHON) -c 'import numpy, py3gpp' >/dev/null 2>&1 && echo ok)
ifneq ($(python_packages),ok)
$(error $(PYTHON) cannot import numpy and py3gpp, which make signoff needs for the bench vectors after the layout; make a virtual environment with them and pass PYTHON=, as README "Using it" says)
endif
endif

# model against independent implementations
model-check:
	$(PYTHON) model/check_independent.py

# lock, design, bench, coverage and mutants
function-ci: vectors
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS)

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

unit:
	$(MAKE) -C tests/unit/encoder
	$(MAKE) -C tests/unit/mux
	$(MAKE) -C tests/unit/grid
	$(MAKE) -C tests/unit/control
	$(MAKE) gate-idle

# the slew ECO rounds' resume rule, with a stand-in for openroad
flow-unit:
	tests/flow/resize_rounds_test.sh

ci: model-check function-ci bench-lanes8 flow-unit ci-flow early floorplan-check

# Whole sign-off from a clean checkout: layout to GDS, the sign-off command
# in both modes at every corner, then the project's own checks. Each part
# runs even when one before it fails. SIGNOFF_ARGS=--record writes the
# run's figures to runs/signoff.csv, to be committed.
SIGNOFF_ARGS ?=
signoff: gds views vectors
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(ULTX_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory gate-idle || status=1; \
	exit $$status
