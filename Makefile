# ULTX build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/ultx.toml

-include tb/bench.mk
-include flow/flow.mk

.PHONY: ci model-check function-ci unit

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

ci: model-check function-ci ci-flow early floorplan-check
