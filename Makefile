# Photinia-RSP build: synthesis to placement through ORFS, checks, sign-off

SHELL := /bin/bash
PROJECT := $(abspath .)
BUILD := $(PROJECT)/build

# Two builds: base is release 1.0, compact the derivative on two 2048x64
# buffer SRAMs. VARIANT picks one; make signoff without it runs both side
# by side at thread counts that together fit the machine.
VARIANT ?= base
THREADS_base ?= 8
THREADS_compact ?= 6
THREADS ?= $(THREADS_$(VARIANT))
ifeq ($(VARIANT),compact)
VARIANT_BUILD := $(BUILD)/compact
DESIGN_JSON ?= $(PROJECT)/design_compact.json
FLOW_CONFIG := $(PROJECT)/flow/config_compact.mk
SIGNOFF_CONFIG := signoff/photinia_compact.toml
SIGNOFF_NAME := photinia-compact
CONSTRAINTS := $(VARIANT_BUILD)/constraints
else ifeq ($(VARIANT),base)
VARIANT_BUILD := $(BUILD)
DESIGN_JSON ?= $(PROJECT)/design.json
FLOW_CONFIG := $(PROJECT)/flow/config.mk
SIGNOFF_CONFIG := signoff/photinia.toml
SIGNOFF_NAME := photinia
CONSTRAINTS := $(PROJECT)/constraints
else
$(error VARIANT must be base or compact, not $(VARIANT))
endif

FLOW_WORK := $(VARIANT_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/photinia/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/photinia/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
    DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(THREADS) $(if $(filter compact,$(VARIANT)),COMPACT_CONSTRAINTS=$(CONSTRAINTS))
export TMPDIR := /tmp

# The derivative's func and bist constraints are release 1.0's with the
# buffer's two-cycle read path added, written where its flow reads them.
COMPACT_PARTS := board ports_func ports_shift crossings photinia_shift
.PHONY: constraints
constraints:
ifeq ($(VARIANT),compact)
	mkdir -p $(CONSTRAINTS)
	for part in $(COMPACT_PARTS); do cp constraints/$$part.sdc $(CONSTRAINTS)/$$part.sdc; done
	for mode in func bist; do \
	    cat constraints/photinia_$$mode.sdc constraints/compact_buffer.sdc > $(CONSTRAINTS)/photinia_$$mode.sdc; \
	done
endif

.PHONY: synth floorplan place cts route final gds ci-flow check-floorplan report-place \
        report-clocks signoff-early signoff clean

# flow stages, each leaving its database in build/flow/results
synth: constraints
	$(ORFS) synth

floorplan: constraints
	$(ORFS) floorplan

place: constraints
	$(ORFS) place

cts: constraints
	$(ORFS) cts

route: constraints
	$(ORFS) route

# routed database, netlist, DEF and SPEF
final: constraints
	$(ORFS) finish

# The derivative's spare clusters, which the checks list apart. The base
# has none, so there any spare_ cell fails.
SPARE_CLUSTERS_compact := $(PROJECT)/flow/spare_clusters_compact.txt

# CI: through global placement, then the flow's own checks. A name in
# the SDC that matches nothing shows as an STA warning in the check's log.
ci-flow: constraints
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	    PHOTINIA_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    PHOTINIA_SETUP_REPORT=$(FLOW_WORK)/ci_check_setup.txt PHOTINIA_SPARES=$(SPARE_CLUSTERS_$(VARIANT))
	@if grep -E "STA-0(349|35[0-9]|36[0-9]|47[0-9])" $(FLOW_LOGS)/ci_checks.log; then \
	    echo "ci-flow: the SDC names objects that do not exist" >&2; exit 1; fi
	@echo "ci-flow: passed"

# floorplan and scan targets on the placed design, or on CHECK_DB
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_MACROS_base := RM_IHPSG13_1P_512x64_c2_bm_bist {8 8} RM_IHPSG13_2P_256x32_c2_bm_bist {1 3}
CHECK_MACROS_compact := RM_IHPSG13_1P_2048x64_c2_bm_bist {2 2} RM_IHPSG13_2P_256x32_c2_bm_bist {1 1}
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(abspath $(CHECK_DB)) \
	    CHECK_MACROS="$(CHECK_MACROS_$(VARIANT))" CHECK_SPARES=$(SPARE_CLUSTERS_$(VARIANT))

# cell counts and slack by mode at the slow and fast corners, on the
# placed design or on REPORT_DB; propagated clocks once the tree is built
REPORT_DB ?= $(FLOW_RESULTS)/3_place.odb
report-place:
	for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_modes.tcl RUN_LOG_NAME_STEM=report_modes_$$corner \
	        PHOTINIA_ODB=$(abspath $(REPORT_DB)) PHOTINIA_CORNER=$$corner || exit 1; \
	done

# clock tree figures at every corner, on the tree's database or REPORT_DB
report-clocks: REPORT_DB = $(FLOW_RESULTS)/4_cts.odb
report-clocks:
	for corner in slow typ fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_$$corner \
	        PHOTINIA_ODB=$(abspath $(REPORT_DB)) PHOTINIA_CORNER=$$corner || exit 1; \
	done

signoff-early:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.odb \
	    --out $(VARIANT_BUILD)/signoff-early

# Chip GDS: the flow's merge of cells, pads and SRAMs, then the kit's seal
# ring around the die, our Activ, GatPoly and Metal1 to Metal5 fill, and the
# kit's TopMetal fill
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz
DIE_SIDE := $(shell sed -n 's/^export DIE_AREA = 0 0 \([0-9.]*\) .*/\1/p' $(FLOW_CONFIG))
CHIP_GDS := $(FLOW_RESULTS)/photinia.gds
gds: constraints
	$(ORFS) gds
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	    -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_RESULTS)/6_sealed.gds
	klayout -b -r flow/fill.py -rd input=$(FLOW_RESULTS)/6_sealed.gds -rd output=$(FLOW_RESULTS)/6_filled.gds
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(CHIP_GDS) -rd no_activ -rd no_metal \
	    $(FLOW_RESULTS)/6_filled.gds

# A full build from a clean tree, then every sign-off check and our own
# checks on its files; the verdict of either fails the target
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
# Without VARIANT on the command line both builds run side by side, each
# with its own log in build/.
SIGNOFF_FLAGS ?=
ifeq ($(origin VARIANT),command line)
signoff:
	$(MAKE) clean
	$(MAKE) gds
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_RESULTS)/3_place.odb || status=1; exit $$status
else
signoff:
	mkdir -p $(BUILD)
	status=0; \
	$(MAKE) signoff VARIANT=base THREADS=$(THREADS_base) > $(BUILD)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) signoff VARIANT=compact THREADS=$(THREADS_compact) > $(BUILD)/signoff-compact.log 2>&1 & compact=$$!; \
	wait $$base || status=1; wait $$compact || status=1; \
	for variant in base compact; do \
	    echo "== $$variant"; grep -hE "^SIGNOFF |^(PASS|FAIL) " $(BUILD)/signoff-$$variant.log; \
	done; \
	exit $$status
endif

# The kit's whole DRC deck, extra rules included, from a stand-alone
# configuration for each build that includes only the locked limits; never
# with --release, which leaves the extra rules out. DRC_RESULTS names another
# run's results folder.
DRC_CONFIG_base := signoff/photinia_drc.toml
DRC_CONFIG_compact := signoff/photinia_compact_drc.toml
DRC_RESULTS ?= $(FLOW_RESULTS)
DRC_OUT ?= $(VARIANT_BUILD)/drc-extra
.PHONY: drc-extra
drc-extra:
	signoff run $(DRC_CONFIG_$(VARIANT)) --only drc -j $(THREADS) -D results=$(abspath $(DRC_RESULTS)) \
	    --out $(DRC_OUT)

clean:
	rm -rf $(FLOW_WORK) $(if $(filter compact,$(VARIANT)),$(CONSTRAINTS))

# hand-off views of the routed chip: GDS, LEF, Liberty and SPEF for each
# corner, the netlist, and the SDC of each mode
HANDOFF := $(VARIANT_BUILD)/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(CHIP_GDS)

.PHONY: handoff
handoff: constraints
	@test -f $(HANDOFF_ODB) || { echo "handoff: $(HANDOFF_ODB) is missing, route the chip first" >&2; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) is missing" >&2; exit 1; }
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        PHOTINIA_CORNER=$$corner PHOTINIA_HANDOFF=$(HANDOFF) PHOTINIA_ODB=$(HANDOFF_ODB) || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF)/photinia.gds
	for mode in func bist shift; do \
	    ports=$$([ $$mode = shift ] && echo ports_shift || echo ports_func); \
	    cat $(CONSTRAINTS)/photinia_$$mode.sdc $(CONSTRAINTS)/board.sdc $(CONSTRAINTS)/$$ports.sdc \
	        $(CONSTRAINTS)/crossings.sdc > $(HANDOFF)/photinia_$$mode.sdc; \
	done
	ls -l $(HANDOFF)

# The views read back as the chip's integrator reads them, against the
# terminals of the routed database (its DEF) and the flow's slow Liberty
HANDOFF_DEF ?= $(HANDOFF_ODB:.odb=.def)
HANDOFF_LIBERTY = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

.PHONY: handoff-read
handoff-read:
	python3 scripts/own/handoff_read.py $(HANDOFF) --def $(HANDOFF_DEF) --liberty $(HANDOFF_LIBERTY) --threads 2

# CI: the model's self-test, the unit benches, sign-off's checks of the
# sources, then the flow through global placement with its own checks and
# sign-off's early checks. The floorplan and scan check needs legal cells,
# since its keep-out test fails on unlegalised global placement, so CI
# legalizes the global placement as it stands. The placement stage's repair
# took 17 of CI's 39 minutes; a whole sign-off run checks its 3_place.odb.
UNIT_BENCHES := $(sort $(wildcard tests/unit/run_*.sh))

.PHONY: ci unit
unit:
	mkdir -p $(BUILD)
	@for bench in $(UNIT_BENCHES); do \
	    name=$$(basename $$bench .sh); \
	    UNIT_WORK=$(BUILD)/unit/$$name bash $$bench > $(BUILD)/unit-$$name.log 2>&1 \
	        && echo "unit: $$name passed" \
	        || { echo "unit: $$name FAILED, see $(BUILD)/unit-$$name.log" >&2; exit 1; }; \
	done

# The derivative's flow runs beside the base's checks, on 4 threads.
ci:
	mkdir -p $(BUILD)
	$(MAKE) ci-compact VARIANT=compact THREADS=4 > $(BUILD)/ci-flow-compact.log 2>&1 & echo $$! > $(BUILD)/ci-flow-compact.pid
	python3 model/test_model.py
	$(MAKE) unit
	$(MAKE) own-bad
	signoff run signoff/photinia.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/signoff-ci
	$(MAKE) ci-flow
	signoff run signoff/photinia.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(THREADS) \
	    --out $(BUILD)/signoff-early
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize \
	    PHOTINIA_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb PHOTINIA_LEGAL_ODB=$(FLOW_WORK)/ci_legal.odb
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_WORK)/ci_legal.odb
	signoff run signoff/photinia_compact.toml --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff-ci-compact
	@pid=$$(cat $(BUILD)/ci-flow-compact.pid); while kill -0 $$pid 2>/dev/null; do sleep 10; done; \
	tail -n 5 $(BUILD)/ci-flow-compact.log; grep -q "^ci-compact: passed" $(BUILD)/ci-flow-compact.log

# The derivative's part of CI: its flow through global placement with the
# same checks as the base's, spares included
.PHONY: ci-compact
ci-compact:
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(THREADS) \
	    --out $(VARIANT_BUILD)/signoff-early
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize \
	    PHOTINIA_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb PHOTINIA_LEGAL_ODB=$(FLOW_WORK)/ci_legal.odb
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_WORK)/ci_legal.odb
	@echo "ci-compact: passed"

include flow/own_checks.mk

# the compact buffer's read path and the worst paths, on REPORT_DB
.PHONY: report-buffer
report-buffer:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_buffer.tcl RUN_LOG_NAME_STEM=report_buffer \
	    PHOTINIA_ODB=$(abspath $(REPORT_DB))

# congestion map of REPORT_DB as CSV and picture
.PHONY: report-congestion
report-congestion:
	QT_QPA_PLATFORM=offscreen PHOTINIA_ODB=$(abspath $(REPORT_DB)) PHOTINIA_CSV=$(VARIANT_BUILD)/congestion.csv \
	    openroad -gui -threads 2 flow/report_congestion.tcl > $(VARIANT_BUILD)/congestion.log 2>&1
	python3 scripts/congestion_picture.py $(VARIANT_BUILD)/congestion.csv $(VARIANT_BUILD)/congestion.png
