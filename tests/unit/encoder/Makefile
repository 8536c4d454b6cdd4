# UCI encoder unit test: the reference model writes the cases, Verilator runs the bench
# once with four selectors and once with eight. `make` ends with "N passed, M failed",
# and `make negative` must see exactly the job whose expected bit was flipped fail.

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
SUMMARY := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: test negative unknown clean

test: $(BUILD)/obj4/tb $(BUILD)/obj8/tb
	rm -rf $(BUILD)/cases
	$(PYTHON) make_cases.py --out $(BUILD)/cases --root $(ROOT) --seed $(SEED)
	cd $(BUILD)/cases && $(BUILD)/obj4/tb +seed=$(SEED) +verilator+quiet > $(BUILD)/run4.log
	cd $(BUILD)/cases && $(BUILD)/obj8/tb +seed=$(SEED) +verilator+quiet > $(BUILD)/run8.log
	@grep -hE "FAIL|^  |^reset|^sequence|^ready" $(BUILD)/run4.log $(BUILD)/run8.log || true
	@grep -hE "$(SUMMARY)" $(BUILD)/run4.log $(BUILD)/run8.log \
	    | awk '{passed += $$1; failed += $$3; runs += 1} END {print passed " passed, " failed " failed"; exit (runs != 2 || failed != 0)}'

negative: $(BUILD)/obj4/tb
	rm -rf $(BUILD)/negative
	$(PYTHON) make_cases.py --out $(BUILD)/negative --root $(ROOT) --seed $(SEED) --flip 0
	cd $(BUILD)/negative && $(BUILD)/obj4/tb +seed=$(SEED) +verilator+quiet > $(BUILD)/negative.log || true
	@grep -E "^job 0 .*FAIL" $(BUILD)/negative.log
	@grep -E "$(SUMMARY)" $(BUILD)/negative.log
	@grep -qE "^[0-9]+ passed, 2 failed$$" $(BUILD)/negative.log

# four-state run of the first jobs in Icarus: no handshake output may be unknown after reset
unknown: $(BUILD)/cases/jobs.hex
	mkdir -p $(BUILD)/icarus
	iverilog -g2005 -o $(BUILD)/icarus/tb.vvp -s tb_uci_encoder $(BENCH) $(RTL) $(MODELS)
	cd $(BUILD)/cases && vvp -n $(BUILD)/icarus/tb.vvp +seed=$(SEED) +jobs=12 > $(BUILD)/unknown.log
	@grep -E "FAIL|unknown|^  " $(BUILD)/unknown.log || true
	@grep -E "$(SUMMARY)" $(BUILD)/unknown.log
	@grep -qE "^12 passed, 0 failed$$" $(BUILD)/unknown.log

$(BUILD)/cases/jobs.hex:
	$(PYTHON) make_cases.py --out $(BUILD)/cases --root $(ROOT) --seed $(SEED)

$(BUILD)/obj%/tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)/obj$*
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -GSELECTORS=$* \
	    --top-module tb_uci_encoder -Mdir $(BUILD)/obj$* -o tb $(BENCH) $(RTL) $(MODELS) \
	    > $(BUILD)/verilator$*.log 2>&1 || (tail -n 30 $(BUILD)/verilator$*.log; exit 1)

clean:
	rm -rf $(BUILD)/obj4 $(BUILD)/obj8 $(BUILD)/cases $(BUILD)/negative
