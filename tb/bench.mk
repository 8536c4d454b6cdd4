# Testbench vectors: the reference model turns each case into tb/vectors/NAME/
PYTHON ?= python3

BENCH_CASES := $(wildcard tests/cases/*.json)
BENCH_VECTORS := $(patsubst tests/cases/%.json,tb/vectors/%/sizes.hex,$(BENCH_CASES))

.PHONY: vectors
vectors: $(BENCH_VECTORS)

# sizes.hex is written last, so a failed case leaves no stale target behind
tb/vectors/%/sizes.hex: tests/cases/%.json $(wildcard model/*.py)
	rm -f $@
	$(PYTHON) model/vectors.py $< tb/vectors/$* > /dev/null

# Clock gates during idle time: every bench run on the RTL with a monitor bound in
.PHONY: gate-idle
gate-idle: vectors
	PYTHON=$(PYTHON) scripts/run_gate_idle.sh build/sims/gate_idle
