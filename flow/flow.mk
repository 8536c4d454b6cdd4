# ULTX physical flow through placement

ULTX_BUILD ?= build/ultx
PYTHON ?= python3
FLOW_THREADS ?= 4
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
# "width height" in um fixes the core once the RTL is frozen
ULTX_CORE_SIZE ?=

flow_build := $(abspath $(ULTX_BUILD))
flow_stage := flow/stage.sh
flow_common := flow/settings.tcl flow/liberty.tcl flow/constraints.tcl flow/ultx.sdc
flow_openroad = set -o pipefail; mkdir -p $(flow_build)/logs; \
	ULTX_BUILD=$(flow_build) openroad -no_init -threads $(FLOW_THREADS) -exit

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the
# platform resets this list, so it goes on the command line.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk ULTX_ROOT=$(CURDIR) \
	WORK_HOME=$(flow_build)/orfs NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(flow_dont_use)"
flow_results := $(flow_build)/orfs/results/asap7/ultx/base

.PHONY: synth floorplan place ci-flow early floorplan-check flow-image
.PHONY: flow-synth flow-floorplan flow-macros flow-pins flow-pdn flow-scan flow-global flow-detail

synth:
	$(flow_stage) synth $(flow_build)/1_synth.v $(FLOW_RTL) flow/config.mk flow/flow.mk \
		-- $(MAKE) --no-print-directory flow-synth

flow-synth:
	$(flow_orfs) clean_synth
	$(flow_orfs) synth
	cp $(flow_results)/1_2_yosys.v $(flow_build)/1_synth.v

floorplan: synth
	$(flow_stage) floorplan $(flow_build)/2_1_floorplan.odb $(flow_build)/1_synth.v flow/floorplan.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-floorplan ULTX_CORE_SIZE="$(ULTX_CORE_SIZE)"
	$(flow_stage) macros $(flow_build)/2_2_macros.odb $(flow_build)/2_1_floorplan.odb flow/macros.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-macros
	$(flow_stage) pins $(flow_build)/2_3_pins.odb $(flow_build)/2_2_macros.odb flow/pins.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-pins
	$(flow_stage) pdn $(flow_build)/2_4_pdn.odb $(flow_build)/2_3_pins.odb flow/pdn.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-pdn
	$(flow_stage) scan $(flow_build)/2_5_scan.odb $(flow_build)/2_4_pdn.odb flow/scan_swap.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-scan

flow-floorplan:
	$(flow_openroad) flow/floorplan.tcl 2>&1 | tee $(flow_build)/logs/2_1_floorplan.log

flow-macros:
	$(flow_openroad) flow/macros.tcl 2>&1 | tee $(flow_build)/logs/2_2_macros.log

flow-pins:
	$(flow_openroad) flow/pins.tcl 2>&1 | tee $(flow_build)/logs/2_3_pins.log

flow-pdn:
	$(flow_openroad) flow/pdn.tcl 2>&1 | tee $(flow_build)/logs/2_4_pdn.log

flow-scan:
	$(flow_openroad) flow/scan_swap.tcl 2>&1 | tee $(flow_build)/logs/2_5_scan.log

ci-flow: floorplan
	$(flow_stage) global $(flow_build)/3_1_global.odb $(flow_build)/2_5_scan.odb flow/global_place.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-global

flow-global:
	$(flow_openroad) flow/global_place.tcl 2>&1 | tee $(flow_build)/logs/3_1_global.log

place: ci-flow
	$(flow_stage) detail $(flow_build)/3_2_detail.odb $(flow_build)/3_1_global.odb flow/detail_place.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-detail

flow-detail:
	$(flow_openroad) flow/detail_place.tcl 2>&1 | tee $(flow_build)/logs/3_2_detail.log

# Constraints and taps against the locked limits, before routing
early: ci-flow
	signoff run signoff/ultx.toml --early $(ULTX_BUILD)/3_1_global.odb

floorplan-check: ci-flow
	set -o pipefail; ULTX_BUILD=$(flow_build) ULTX_PLACED=$(flow_build)/3_1_global.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(flow_build)/logs/check_floorplan.log

# Layout picture of a placed database
flow-image: export IMAGE_STAGE ?= 3_2_detail
flow-image:
	$(flow_openroad) flow/image.tcl
	$(PYTHON) flow/image.py $(flow_build)/$(IMAGE_STAGE).boxes $(flow_build)/$(IMAGE_STAGE).png
