# Gate-level simulations that the sign-off command does not make
ULTX_BUILD ?= build/ultx
SIMS_BUILD ?= build/sims
NETLIST ?= $(ULTX_BUILD)/final.v

.PHONY: scan-shift four-state four-state-synth four-state-final

# Chains traced from the netlist, then shifted, captured and unloaded
scan-shift:
	scripts/run_scan_shift.sh $(NETLIST) $(SIMS_BUILD)/scan_shift/$(basename $(notdir $(NETLIST)))

# No control output unknown after reset, before and after layout
four-state: four-state-synth four-state-final

four-state-synth:
	scripts/run_four_state.sh $(ULTX_BUILD)/1_synth.v $(SIMS_BUILD)/four_state/1_synth

four-state-final:
	scripts/run_four_state.sh $(ULTX_BUILD)/final.v $(SIMS_BUILD)/four_state/final
