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

# The bench at LANES = 8, which sign-off does not build. Its test covers a
# slot whose last symbol is one multiplexer cycle, with the next grant
# offered right behind it. The C++ is compiled at -O0: at -Os the build
# takes minutes and the run saves only two seconds.
LANES8_BUILD ?= build/bench_lanes8
LANES8_VECTORS := tb/vectors/lanes_tail_pair/sizes.hex tb/vectors/lanes_tail_random/sizes.hex

.PHONY: bench-lanes8
bench-lanes8: $(LANES8_VECTORS)
	rm -rf $(LANES8_BUILD)
	mkdir -p $(LANES8_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-DULTX_TB_LANES=8 --x-initial unique --x-assign unique --top-module ultx_tb -Mdir $(LANES8_BUILD)/obj \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		tb/models/*.v tb/ultx_tb.sv > $(LANES8_BUILD)/build.log 2>&1 \
		|| { echo "bench-lanes8: FAIL, the bench does not build (see $(LANES8_BUILD)/build.log)"; exit 1; }
	@# Verilator's own closing lines begin with "- " and are not the bench's
	timeout 300 $(LANES8_BUILD)/obj/Vultx_tb +test=lanes_tail +period_ns=0.943 > $(LANES8_BUILD)/run.log 2>&1; \
	if [ "$$(grep -v '^- ' $(LANES8_BUILD)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "bench-lanes8: PASS"; \
	else \
		grep -B 1 '^BENCH FAIL' $(LANES8_BUILD)/run.log; \
		echo "bench-lanes8: FAIL (see $(LANES8_BUILD)/run.log)"; exit 1; \
	fi
