# Photinia-RSP build: synthesis to placement through ORFS, checks, sign-off

SHELL := /bin/bash
PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
DESIGN_JSON ?= $(PROJECT)/design.json
THREADS ?= 8

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/photinia/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/photinia/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(THREADS)
export TMPDIR := /tmp

.PHONY: synth floorplan place ci-flow check-floorplan report-place signoff-early \
        cts route gds signoff clean

# flow stages, each leaving its database in build/flow/results
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CI: through global placement, then the flow's own checks. A name in
# the SDC that matches nothing shows as an STA warning in the check's log.
ci-flow:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	    PHOTINIA_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    PHOTINIA_SETUP_REPORT=$(FLOW_WORK)/ci_check_setup.txt
	@if grep -E "STA-0(349|35[0-9]|36[0-9]|47[0-9])" $(FLOW_LOGS)/ci_checks.log; then \
	    echo "ci-flow: the SDC names objects that do not exist" >&2; exit 1; fi
	@echo "ci-flow: passed"

# floorplan and scan targets on the placed design, or on CHECK_DB
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(abspath $(CHECK_DB))

# placed design: cell counts, slack by mode at the slow corner, sign-off's early checks
report-place:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_modes.tcl RUN_LOG_NAME_STEM=report_modes \
	    PHOTINIA_ODB=$(FLOW_RESULTS)/3_place.odb

signoff-early:
	signoff run signoff/photinia.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb \
	    --out $(BUILD)/signoff-early

# later stages are not written yet
cts route gds signoff:
	@echo "make $@: this stage is not implemented yet" >&2; exit 1

clean:
	rm -rf $(FLOW_WORK)

include flow/own_checks.mk
