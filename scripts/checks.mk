# ULTX own checks of the targets that the sign-off command does not measure

CHECKS_LAYOUT ?= $(ULTX_BUILD)/final.odb
CHECKS_SPEF ?= $(ULTX_BUILD)/final.spef
CHECKS_SIGNOFF_REPORT ?= build/signoff/ultx/report.json
CHECKS_VIEWS ?= $(ULTX_BUILD)/views
CHECKS_THREADS ?= 4

checks_build := $(abspath $(ULTX_BUILD))
checks_logs := $(checks_build)/logs
checks_reports := $(checks_build)/reports
checks_openroad = set -o pipefail; mkdir -p $(checks_logs) $(checks_reports); \
	ULTX_BUILD=$(checks_build) ULTX_LAYOUT=$(abspath $(CHECKS_LAYOUT)) ULTX_SPEF=$(abspath $(CHECKS_SPEF)) \
	ULTX_VIEWS=$(abspath $(CHECKS_VIEWS)) ULTX_LEF=$(abspath $(CHECKS_VIEWS))/ultx.lef \
	ULTX_REPORT=$(checks_reports)/$(1).txt openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/$(1).tcl 2>&1 | tee $(checks_logs)/$(1).log

.PHONY: own-checks check-clock-slew check-clock-layers check-targets check-late-ack check-abstract check-models

# Every check runs, and the target fails if any of them fails
own-checks:
	status=0; \
	for check in check-clock-slew check-clock-layers check-targets check-late-ack check-abstract check-models; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-clock-slew:
	$(call checks_openroad,check_clock_slew)

check-clock-layers:
	$(call checks_openroad,check_clock_layers)

check-targets:
	$(call checks_openroad,check_targets)

# Hand-off views against the final layout: the abstract LEF, and each
# timing model against the full timing of its corner and mode
check-abstract:
	$(call checks_openroad,check_abstract)

check-models:
	$(call checks_openroad,check_models)

check-late-ack:
	set -o pipefail; mkdir -p $(checks_logs) $(checks_reports); \
	$(PYTHON) scripts/check_late_ack.py --report $(CHECKS_SIGNOFF_REPORT) 2>&1 \
		| tee $(checks_logs)/check_late_ack.log $(checks_reports)/check_late_ack.txt
