# ULTX physical flow through placement

ULTX_BUILD ?= build/ultx
PYTHON ?= python3
FLOW_THREADS ?= 4
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
# Core in um, fixed at RTL freeze from 48% of the free area (the
# specification's Outline); empty sizes it from the netlist
ULTX_CORE_SIZE ?= 233.712 156.06

flow_build := $(abspath $(ULTX_BUILD))
flow_stage := flow/stage.sh
flow_common := flow/settings.tcl flow/liberty.tcl flow/constraints.tcl flow/ultx.sdc
flow_openroad = set -o pipefail; mkdir -p $(flow_build)/logs; \
	ULTX_BUILD=$(flow_build) openroad -no_init -threads $(FLOW_THREADS) -exit
flow_openroad_views = ULTX_BUILD=$(flow_build) openroad -no_init -threads 2 -exit

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the
# platform resets this list, so it goes on the command line.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE ?= $(flow_dont_use)
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk ULTX_ROOT=$(CURDIR) \
	WORK_HOME=$(flow_build)/orfs NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)"
flow_results := $(flow_build)/orfs/results/asap7/ultx/base

.PHONY: synth floorplan place cts route vt final gds views ci-flow early floorplan-check flow-image
.PHONY: flow-synth flow-floorplan flow-macros flow-pins flow-pdn flow-scan flow-global flow-chains flow-detail
.PHONY: tree flow-tree flow-skew flow-split flow-cts flow-grt flow-drt flow-fix flow-trunks flow-clock flow-extract flow-eco flow-vt flow-resize flow-final flow-gds flow-views

synth:
	$(flow_stage) synth $(flow_build)/1_synth.v $(FLOW_RTL) flow/config.mk \
		-- $(MAKE) --no-print-directory flow-synth FLOW_DONT_USE="$(flow_dont_use)"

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
	$(flow_stage) chains $(flow_build)/3_2_chains.odb $(flow_build)/3_1_global.odb flow/scan_chains.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-chains

flow-global:
	$(flow_openroad) flow/global_place.tcl 2>&1 | tee $(flow_build)/logs/3_1_global.log

flow-chains:
	$(flow_openroad) flow/scan_chains.tcl 2>&1 | tee $(flow_build)/logs/3_2_chains.log

place: ci-flow
	$(flow_stage) detail $(flow_build)/3_3_detail.odb $(flow_build)/3_2_chains.odb flow/detail_place.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-detail

flow-detail:
	$(flow_openroad) flow/detail_place.tcl 2>&1 | tee $(flow_build)/logs/3_3_detail.log

tree: place
	$(flow_stage) tree $(flow_build)/4_1_tree.odb $(flow_build)/3_3_detail.odb flow/clock_tree.tcl flow/clock_split.tcl flow/clock_latency.tcl flow/clock_report.tcl flow/port_skew.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-tree

flow-tree:
	$(flow_openroad) flow/clock_tree.tcl 2>&1 | tee $(flow_build)/logs/4_1_tree.log

# Port skew step on the finished tree, copies of the buffers of the nets it
# made slow, then timing repair in a session that reads the constraints on
# the split tree
cts: tree
	$(flow_stage) skew $(flow_build)/4_2_skew.odb $(flow_build)/4_1_tree.odb flow/clock_skew.tcl flow/scan_reorder.tcl flow/port_skew.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-skew
	$(flow_stage) split $(flow_build)/4_3_split.odb $(flow_build)/4_2_skew.odb flow/clock_resplit.tcl flow/port_skew.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-split
	$(flow_stage) cts $(flow_build)/4_cts.odb $(flow_build)/4_3_split.odb flow/clock_repair.tcl flow/clock_report.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-cts

flow-skew:
	$(flow_openroad) flow/clock_skew.tcl 2>&1 | tee $(flow_build)/logs/4_2_skew.log

flow-split:
	$(flow_openroad) flow/clock_resplit.tcl 2>&1 | tee $(flow_build)/logs/4_3_split.log

flow-cts:
	$(flow_openroad) flow/clock_repair.tcl 2>&1 | tee $(flow_build)/logs/4_cts.log

route: cts
	$(flow_stage) grt $(flow_build)/5_1_grt.odb $(flow_build)/4_cts.odb flow/global_route.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-grt
	$(flow_stage) drt $(flow_build)/5_2_route.odb $(flow_build)/5_1_grt.odb flow/detail_route.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-drt
	$(flow_stage) fix $(flow_build)/5_2_fixed.odb $(flow_build)/5_2_route.odb flow/route_fix.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-fix
	$(flow_stage) trunks $(flow_build)/5_2_trunks.odb $(flow_build)/5_2_fixed.odb flow/trunk_rounds.sh flow/trunk_reroute.tcl \
		flow/trunk_repair.tcl scripts/check_clock_layers.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-trunks
	$(flow_stage) clock $(flow_build)/5_2_clock.odb $(flow_build)/5_2_trunks.odb flow/clock_rounds.sh flow/clock_resize.tcl \
		flow/resize_common.tcl flow/extract.tcl flow/trunk_rounds.sh flow/trunk_reroute.tcl flow/trunk_repair.tcl \
		scripts/check_clock_layers.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-clock

flow-grt:
	$(flow_openroad) flow/global_route.tcl 2>&1 | tee $(flow_build)/logs/5_1_grt.log

flow-drt:
	$(flow_openroad) flow/detail_route.tcl 2>&1 | tee $(flow_build)/logs/5_2_route.log

# A fix attempt that stops on pins without an access point (DRT-1231)
# lists them, and the next attempt, in a session of its own, routes their
# nets again as well
flow-fix:
	rm -f $(flow_build)/reports/5_2_fixed_access.txt
	for attempt in 1 2 3; do \
		if ( $(flow_openroad) flow/route_fix.tcl 2>&1 | tee $(flow_build)/logs/5_2_fixed_$$attempt.log ); then exit 0; fi; \
		grep -q "DRT-1231" $(flow_build)/logs/5_2_fixed_$$attempt.log || exit 1; \
	done; exit 1

# Clock trunk reroute rounds: the trunks that the clock layer check fails
# are routed again with new guides (flow/trunk_rounds.sh)
flow-trunks:
	flow/trunk_rounds.sh $(flow_build) $(FLOW_THREADS)

# Clock slew rounds: the drivers of clock nets that the trunk rounds left
# over the clock limit are sized up and their trunks routed again
# (flow/clock_rounds.sh)
flow-clock:
	flow/clock_rounds.sh $(flow_build) $(FLOW_THREADS)

# Parasitics of the routed database, the metal-free SLVT swap on them,
# then the slew ECO that sizes up the drivers the swap left over the
# limit and routes their nets again, in rounds with an extraction between
# them (flow/resize_rounds.sh); the final stage reads its database
vt: route
	$(flow_stage) extract $(flow_build)/route.spef $(flow_build)/5_2_clock.odb flow/extract.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-extract
	$(flow_stage) vt $(flow_build)/5_4_vt.odb $(flow_build)/5_2_clock.odb $(flow_build)/route.spef flow/vt_swap.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-vt
	$(flow_stage) resize $(flow_build)/5_5_resize.odb $(flow_build)/5_4_vt.odb $(flow_build)/route.spef \
		flow/resize_rounds.sh flow/slew_resize.tcl flow/resize_common.tcl flow/extract.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-resize

flow-extract:
	$(flow_openroad) flow/extract.tcl 2>&1 | tee $(flow_build)/logs/5_3_extract.log

flow-vt:
	$(flow_openroad) flow/vt_swap.tcl 2>&1 | tee $(flow_build)/logs/5_4_vt.log

flow-resize:
	flow/resize_rounds.sh $(flow_build) $(FLOW_THREADS)

final: vt
	$(flow_stage) final $(flow_build)/final.odb $(flow_build)/5_5_resize.odb flow/final.tcl flow/settings.tcl \
		-- $(MAKE) --no-print-directory flow-final

flow-final:
	$(flow_openroad) flow/final.tcl 2>&1 | tee $(flow_build)/logs/6_final.log

# Trial, outside the stage chain: slew, setup and hold repair on the
# extracted route with new cells, and the touched nets routed again
# (flow/eco.tcl, writing 5_3_eco.odb). Its route has not converged (run
# R09), so no stage reads it.
flow-eco:
	$(flow_openroad) flow/eco.tcl 2>&1 | tee $(flow_build)/logs/5_3_eco.log

# GDS from the final DEF, with the technology's LEF paths counted from the
# DEF's own folder, or the stream loses its vias with only a warning
flow_gds_files := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: final
	$(flow_stage) gds $(flow_build)/final.gds $(flow_build)/final.def flow/flow.mk \
		-- $(MAKE) --no-print-directory flow-gds

flow-gds:
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(flow_build)/klayout.lyt \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
		--reference-dir $(flow_build)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ultx \
		-rd in_def=$(flow_build)/final.def -rd in_files="$(flow_gds_files)" -rd seal_file="" \
		-rd out_file=$(flow_build)/final.gds -rd tech_file=$(flow_build)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(flow_build)/logs/6_gds.log

# Hand-off views: the abstract, then the constraints and a timing model
# for each corner and mode, each in an openroad session of its own, and
# copies of the routed database, GDS, netlist and parasitics
flow_view_sessions := $(foreach corner,slow fast,$(foreach mode,func shift,$(foreach view,constraints model,$(view):$(mode):$(corner))))
views: gds
	$(flow_stage) views $(flow_build)/views/ultx_shift_fast.lib $(flow_build)/final.odb $(flow_build)/final.spef $(flow_build)/final.gds \
		flow/abstract.tcl flow/views.tcl $(flow_common) \
		-- $(MAKE) --no-print-directory flow-views

# The eight view sessions are independent and run side by side, each on
# two threads (about 20 minutes one after the other in run R18); each
# writes its own log, and any that fails fails the stage.
flow-views:
	$(flow_openroad) flow/abstract.tcl 2>&1 | tee $(flow_build)/logs/6_abstract.log
	pids=""; \
	for session in $(flow_view_sessions); do \
		IFS=: read view mode corner <<< "$$session"; \
		( export ULTX_VIEW=$$view ULTX_VIEW_MODE=$$mode ULTX_VIEW_CORNER=$$corner; \
		  $(flow_openroad_views) flow/views.tcl > $(flow_build)/logs/6_views_$${view}_$${mode}_$${corner}.log 2>&1 ) & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then grep -l -E "Error|ERROR" $(flow_build)/logs/6_views_*.log; exit 1; fi
	cp $(flow_build)/final.odb $(flow_build)/final.gds $(flow_build)/final.v $(flow_build)/final.spef $(flow_build)/views/

# Constraints and taps against the locked limits, before routing
early: ci-flow
	signoff run signoff/ultx.toml --early $(ULTX_BUILD)/3_2_chains.odb

floorplan-check: ci-flow
	set -o pipefail; ULTX_BUILD=$(flow_build) ULTX_PLACED=$(flow_build)/3_2_chains.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(flow_build)/logs/check_floorplan.log
	$(MAKE) --no-print-directory check-targets CHECKS_LAYOUT=$(flow_build)/3_2_chains.odb

# Layout picture of a placed database
flow-image: export IMAGE_STAGE ?= 3_3_detail
flow-image:
	$(flow_openroad) flow/image.tcl
	$(PYTHON) flow/image.py $(flow_build)/$(IMAGE_STAGE).boxes $(flow_build)/$(IMAGE_STAGE).png
