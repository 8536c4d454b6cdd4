# UCI encoder unit test: the reference model writes the cases, Verilator runs the bench.
# `make` builds, runs and ends with "N passed, M failed"; `make negative` must fail one job.

ROOT   := $(abspath ../../..)
BUILD  ?= /var/cache/ultx-build/encoder
PYTHON ?= python3
SEED   ?= 7

RTL := $(ROOT)/rtl/ultx_uci_encoder.v \
       $(sort $(wildcard $(ROOT)/rtl/ultx_enc_*.v)) \
       $(ROOT)/rtl/ultx_sram_64x256.v \
       $(ROOT)/rtl/ultx_clock_gate.v
MODELS := $(ROOT)/tb/models/asap7_cells.v $(ROOT)/tb/models/fakeram7_64x256.v
BENCH  := $(CURDIR)/tb_uci_encoder.v

.PHONY: test negative clean

test: $(BUILD)/obj/tb
	rm -rf $(BUILD)/cases
	$(PYTHON) make_cases.py --out $(BUILD)/cases --root $(ROOT) --seed $(SEED)
	cd $(BUILD)/cases && $(BUILD)/obj/tb +seed=$(SEED) +verilator+quiet > $(BUILD)/run.log
	@grep -E "FAIL|^  |^reset|^sequence" $(BUILD)/run.log || true
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/run.log
	@grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/run.log

# one expected bit of job 0 flipped: the bench has to report exactly that job
negative: $(BUILD)/obj/tb
	rm -rf $(BUILD)/negative
	$(PYTHON) make_cases.py --out $(BUILD)/negative --root $(ROOT) --seed $(SEED) --flip 0
	cd $(BUILD)/negative && $(BUILD)/obj/tb +seed=$(SEED) +verilator+quiet > $(BUILD)/negative.log || true
	@grep -E "^job 0 .*FAIL" $(BUILD)/negative.log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/negative.log
	@grep -qE "^[0-9]+ passed, 2 failed$$" $(BUILD)/negative.log

$(BUILD)/obj/tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_uci_encoder -Mdir $(BUILD)/obj -o tb $(BENCH) $(RTL) $(MODELS) > $(BUILD)/verilator.log 2>&1 \
	    || (tail -n 30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases $(BUILD)/negative
