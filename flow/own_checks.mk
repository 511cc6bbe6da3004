# Our own checks of the targets that signoff does not measure, on the
# routed design and a whole sign-off run's files (doc/own_checks.rst)

OWN_BUILD ?= $(VARIANT_BUILD)/ownchecks
OWN_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
OWN_ODB ?= $(firstword $(wildcard $(OWN_SIGNOFF)/layout/final.odb) $(FLOW_RESULTS)/6_final.odb)
OWN_NETLIST ?= $(firstword $(wildcard $(OWN_SIGNOFF)/layout/final.v) $(FLOW_RESULTS)/6_final.v)
# sign-off reads the GDS from the results and writes none of its own
OWN_GDS ?= $(FLOW_RESULTS)/photinia.gds
OWN_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
OWN_IR ?= $(OWN_SIGNOFF)/ir
OWN_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OWN_POWER_CORNER ?= typ_1p20V_25C
OWN_SUPPLY_V ?= 1.2
OWN_FUNC_SDC ?= $(CONSTRAINTS)/photinia_func.sdc $(CONSTRAINTS)/board.sdc $(CONSTRAINTS)/ports_func.sdc \
                $(CONSTRAINTS)/crossings.sdc
OWN_THREADS ?= 2
OWN_CASES := tests/cases/own

OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_MACROS_base := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
OWN_MACROS_compact := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export OWN_MACROS := $(OWN_MACROS_$(VARIANT))
export OWN_DESIGN := $(DESIGN_JSON)
OWN_TECH_LEF := $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
OWN_LEFS := $(OWN_TECH_LEF) $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(OWN_KIT)/sg13g2_io/lef/sg13g2_io.lef
OWN_OPENROAD := openroad -exit -no_init -threads $(OWN_THREADS)
OWN_LIBERTY := $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(foreach macro,$(OWN_MACROS_$(VARIANT)), \
                   $(OWN_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# OWN_PARASITICS=placement estimates parasitics on a placed database, for trials only
own_spef = $(if $(filter placement,$(OWN_PARASITICS)),placement,$(OWN_PARASITICS)/$(1).spef)

.PHONY: own-checks own-bad own-utilization own-supply-current own-clock-trunk own-clock-insertion \
        own-scan own-bist own-four-state own-reset-domains own-supply-labels own-spare-reach \
        own-wide-spacing

# each check as one shell command, for its own target and for own-checks
own_utilization = OWN_DB=$(OWN_ODB) OWN_LEFS="$(OWN_LEFS)" $(OWN_OPENROAD) scripts/own/utilization.tcl

own_supply_current = openroad -python -exit scripts/own/supply_current.py --db $(OWN_ODB) \
    --tech-lef $(OWN_TECH_LEF) --lef $(OWN_LEFS) --ir $(OWN_IR) --nets VDD VSS

own_clock_trunk = OWN_DB=$(OWN_ODB) OWN_LEFS="$(OWN_LEFS)" OWN_CORNER=$(OWN_POWER_CORNER) \
    OWN_SPEF=$(call own_spef,$(OWN_POWER_CORNER)) OWN_SUPPLY_V=$(OWN_SUPPLY_V) \
    OWN_TECH_LEF=$(OWN_TECH_LEF) $(OWN_OPENROAD) scripts/own/clock_trunk.tcl

# one session for each corner, as sign-off times them
own_clock_insertion = status=0; for corner in $(OWN_CORNERS); do \
    OWN_DB=$(OWN_ODB) OWN_LEFS="$(OWN_LEFS)" OWN_CORNER=$$corner OWN_SDC="$(OWN_FUNC_SDC)" \
    OWN_SPEF=$(call own_spef,$$corner) $(OWN_OPENROAD) scripts/own/clock_insertion.tcl || status=1; \
    done; test $$status = 0

own_scan = python3 scripts/own/scan_shift.py $(OWN_NETLIST) $(OWN_BUILD)/scan

# the derivative's stuck bit goes on the bank 1 buffer SRAM
OWN_BIST_FAULT_compact := 1
# ID register of each build: bits 7:4 hold the build number
OWN_BIST_ID_base := 52535001
OWN_BIST_ID_compact := 52535011
OWN_BIST_ID ?= $(OWN_BIST_ID_$(VARIANT))
own_bist = python3 scripts/own/bist_run.py $(OWN_NETLIST) $(OWN_BUILD)/bist $(OWN_BIST_FAULT_$(VARIANT)) \
    --id $(OWN_BIST_ID)

own_four_state = python3 scripts/own/four_state.py $(OWN_BUILD)/four_state $(OWN_NETLIST)

# spare clusters listed apart, from the Makefile; none in the base
OWN_SPARES ?= $(SPARE_CLUSTERS_$(VARIANT))
own_reset_domains = python3 scripts/own/reset_domains.py $(OWN_NETLIST) $(OWN_LIBERTY) \
    --list $(OWN_BUILD)/reset_domains.txt $(if $(OWN_SPARES),--spares $(OWN_SPARES))

own_supply_labels = python3 scripts/own/supply_labels.py $(OWN_GDS)

# the kit's spacing rules beside wide lines, measured without shielding
own_wide_spacing = python3 scripts/own/wide_spacing.py $(OWN_GDS)

# the derivative's spares: distance from every logic cell to the nearest of each type
own_spare_reach = openroad -python -exit scripts/spare_reach.py $(OWN_ODB)
OWN_EXTRA_compact := spare_reach

OWN_ALL := utilization supply_current clock_trunk clock_insertion scan bist four_state reset_domains \
           supply_labels wide_spacing $(OWN_EXTRA_$(VARIANT))

own-utilization:
	$(own_utilization)

own-supply-current:
	$(own_supply_current)

own-clock-trunk:
	$(own_clock_trunk)

own-clock-insertion:
	@$(own_clock_insertion)

own-scan:
	$(own_scan)

own-bist:
	$(own_bist)

own-four-state:
	$(own_four_state)

own-reset-domains:
	@mkdir -p $(OWN_BUILD)
	$(own_reset_domains)

own-supply-labels:
	$(own_supply_labels)

own-spare-reach:
	$(own_spare_reach)

own-wide-spacing:
	$(own_wide_spacing)

# every check in turn, each log kept, and the verdicts together at the end
own-checks:
	@mkdir -p $(OWN_BUILD); status=0; \
	$(foreach check,$(OWN_ALL),( $(own_$(check)) ) > $(OWN_BUILD)/$(check).log 2>&1 || status=1;) \
	for check in $(OWN_ALL); do \
	    grep -hE "^(PASS|FAIL) " $(OWN_BUILD)/$$check.log || echo "FAIL $$check: no verdict, see $(OWN_BUILD)/$$check.log"; \
	done; \
	exit $$status

# Each check must fail on its small bad input. The target fails if one passes.
own-bad:
	@mkdir -p $(OWN_BUILD)/bad; status=0; \
	expect_fail() { \
	    name=$$1; shift; \
	    if "$$@" > $(OWN_BUILD)/bad/$$name.log 2>&1; then \
	        echo "own-bad: $$name passed its bad input" >&2; status=1; \
	    elif ! grep -qE "^FAIL " $(OWN_BUILD)/bad/$$name.log; then \
	        echo "own-bad: $$name stopped without a verdict, see $(OWN_BUILD)/bad/$$name.log" >&2; status=1; \
	    else \
	        grep -hE "^FAIL " $(OWN_BUILD)/bad/$$name.log | sed "s/^/$$name: /"; \
	    fi; \
	}; \
	expect_fail_on() { \
	    reason=$$1; shift; expect_fail "$$@"; \
	    if ! grep -qF -- "$$reason" $(OWN_BUILD)/bad/$$1.log; then \
	        echo "own-bad: $$1 did not fail on '$$reason', see $(OWN_BUILD)/bad/$$1.log" >&2; status=1; \
	    fi; \
	}; \
	expect_fail utilization env OWN_DB=$(OWN_CASES)/utilization_bad.def OWN_LEFS="$(OWN_LEFS)" \
	    $(OWN_OPENROAD) scripts/own/utilization.tcl; \
	expect_fail utilization-high env OWN_DB=$(OWN_CASES)/utilization_high.def OWN_LEFS="$(OWN_LEFS)" \
	    $(OWN_OPENROAD) scripts/own/utilization.tcl; \
	expect_fail supply-current openroad -python -exit scripts/own/supply_current.py \
	    --db $(OWN_CASES)/supply_bad/grid.def --tech-lef $(OWN_TECH_LEF) --ir $(OWN_CASES)/supply_bad --nets VDD; \
	expect_fail clock-trunk env OWN_DB=$(OWN_CASES)/clock_bad.def OWN_LEFS="$(OWN_LEFS)" \
	    OWN_SPEF=$(OWN_CASES)/clock_bad.spef OWN_TECH_LEF=$(OWN_TECH_LEF) $(OWN_OPENROAD) scripts/own/clock_trunk.tcl; \
	expect_fail clock-insertion env OWN_DB=$(OWN_CASES)/clock_bad.def OWN_LEFS="$(OWN_LEFS)" \
	    OWN_SPEF=$(OWN_CASES)/clock_bad.spef OWN_SDC=$(OWN_CASES)/clock_bad.sdc OWN_CORNER=slow_1p08V_125C \
	    $(OWN_OPENROAD) scripts/own/clock_insertion.tcl; \
	expect_fail scan python3 scripts/own/scan_shift.py $(OWN_CASES)/photinia_bad.v $(OWN_BUILD)/bad/scan; \
	expect_fail bist python3 scripts/own/bist_run.py $(OWN_CASES)/photinia_bad.v $(OWN_BUILD)/bad/bist; \
	expect_fail four-state python3 scripts/own/four_state.py $(OWN_BUILD)/bad/four_state \
	    $(OWN_CASES)/photinia_bad.v --netlist-only; \
	expect_fail reset-domains python3 scripts/own/reset_domains.py $(OWN_CASES)/reset_domains_bad.v $(OWN_LIBERTY); \
	expect_fail_on "reach sg13g2_tielo eco_00_dff_tie, for example eco_00_dff" reset-domains-spares \
	    python3 scripts/own/reset_domains.py $(OWN_CASES)/spares/reset_domains_bad.v $(OWN_LIBERTY) \
	    --spares $(OWN_CASES)/spares/clusters.txt; \
	expect_fail_on "spare_01_nand2_0 pin Y drives spare_01_nand2_0_y" reset-domains-spare-used \
	    python3 scripts/own/reset_domains.py $(OWN_CASES)/spares/reset_domains_used.v $(OWN_LIBERTY) \
	    --spares $(OWN_CASES)/spares/clusters.txt; \
	expect_fail_on "spare_01_nand2_0/Y drives spare_01_nand2_0_y" floorplan-spare-used \
	    $(ORFS) run WORK_HOME=$(OWN_BUILD)/bad/flow RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=floorplan_spare_used CHECK_DB=$(abspath $(OWN_CASES))/spares/floorplan_used.def \
	    CHECK_MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist {0 0}" CHECK_SPARES=$(abspath $(OWN_CASES))/spares/clusters.txt; \
	expect_fail_on "spare_01_nand2_0/Y drives spare_01_nand2_0_y" setup-spare-used \
	    $(ORFS) run WORK_HOME=$(OWN_BUILD)/bad/flow RUN_SCRIPT=$(PROJECT)/flow/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=setup_spare_used PHOTINIA_ODB=$(abspath $(OWN_CASES))/spares/setup_used.def \
	    SDC_FILE=$(abspath $(OWN_CASES))/spares/setup.sdc PHOTINIA_SETUP_REPORT=$(OWN_BUILD)/bad/setup_spare_used.txt \
	    PHOTINIA_SPARES=$(abspath $(OWN_CASES))/spares/clusters.txt; \
	expect_fail_on "FAIL 1 registers are not scan flops, such as eco_00_dff" floorplan-spares \
	    $(ORFS) run WORK_HOME=$(OWN_BUILD)/bad/flow RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=floorplan_spares CHECK_DB=$(abspath $(OWN_CASES))/spares/floorplan_bad.def \
	    CHECK_MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist {0 0}" CHECK_SPARES=$(abspath $(OWN_CASES))/spares/clusters.txt; \
	expect_fail_on "  eco_00_dff/CLK" setup-spares \
	    $(ORFS) run WORK_HOME=$(OWN_BUILD)/bad/flow RUN_SCRIPT=$(PROJECT)/flow/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=setup_spares PHOTINIA_ODB=$(abspath $(OWN_CASES))/spares/setup_bad.def \
	    SDC_FILE=$(abspath $(OWN_CASES))/spares/setup.sdc PHOTINIA_SETUP_REPORT=$(OWN_BUILD)/bad/setup_spares.txt \
	    PHOTINIA_SPARES=$(abspath $(OWN_CASES))/spares/clusters.txt; \
	expect_fail supply-labels-ring python3 scripts/own/supply_labels.py $(OWN_CASES)/supply_labels_ring.gds; \
	expect_fail supply-labels-unlabelled python3 scripts/own/supply_labels.py $(OWN_CASES)/supply_labels_unlabelled.gds; \
	expect_fail_on "FAIL wide-spacing: 3 gaps without shielding (M2.e 2, TM2.bR 1)" wide-spacing \
	    python3 scripts/own/wide_spacing.py $(OWN_CASES)/wide_spacing_bad.gds; \
	for case in lef_moved lef_layer lib_arc spef_corner sdc_object; do \
	    expect_fail handoff-$$case python3 scripts/own/handoff_read.py $(OWN_CASES)/handoff_bad/$$case \
	        --def $(OWN_CASES)/handoff_bad/photinia.def --liberty $(HANDOFF_LIBERTY) --threads 1; \
	done; \
	exit $$status
