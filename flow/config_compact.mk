# ORFS settings for photinia-compact: release 1.0's settings with the buffer
# on two 2048x64 SRAMs, its own die, macro places and grid

DESIGN_JSON ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/design_compact.json
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SRAMS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The derivative's func and bist constraints add the buffer's two-cycle
# read path. The build writes them into its own folder (Makefile).
COMPACT_CONSTRAINTS ?= $(PROJECT_DIR)/build/compact/constraints
export PHOTINIA_CONSTRAINTS = $(COMPACT_CONSTRAINTS)

# floorplan: die from the derivative's routed cell area (doc/floorplan.rst)
export DIE_AREA = 0 0 2560 2560
export CORE_AREA = 360 360 2200 2200
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_compact.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_compact.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/id_revision.tcl

# placement: scan chains, then the ID revision ties and the spare clusters
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_compact.tcl
export PHOTINIA_SPARE_CLUSTERS = $(FLOW_DIR)/spare_clusters_compact.txt

# Decap after global routing, at least four times the peak window's
# switched capacitance (doc/floorplan.rst); each cell's capacitance in fF
# simulated at 1.08 V by scripts/decap_capacitance.py --simulate. The hot
# units' gaps are filled first.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export PHOTINIA_DECAP_TARGET_PF = 1140
export PHOTINIA_DECAP_CELLS = sg13g2_decap_8 35.4 sg13g2_decap_4 17.8
export PHOTINIA_DECAP_RESERVE = 4
export PHOTINIA_DECAP_HOT = core.moments.* core.autocorrelation.* core.lane_slot* core.oscillator.* \
                            core.mixer.* core.decimator.* core.compensation.* core.framer.* core.capture.* \
                            clkbuf_0_* clkbuf_1_*

# after detailed routing: release 1.0's ECO, then the nets of the router's
# leftover violations routed again (flow/route_repair.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_compact.tcl
export PHOTINIA_ROUTE_REPAIR_ROUNDS = 2

# The last ECO round, timed on the final route (flow/final_eco.tcl), before
# the fillers: setup at slow to at least the target (repaired with a
# margin above it), hold at fast likewise, and every Liberty limit with a
# margin in percent; nets whose pins changed or moved are routed again
export PRE_FILLCELL_TCL = $(FLOW_DIR)/final_eco.tcl
export PHOTINIA_FINAL_ECO_ROUNDS = 2
export PHOTINIA_FINAL_ECO_SETUP_TARGET = 0.25
export PHOTINIA_FINAL_ECO_SETUP_MARGIN = 0.3
export PHOTINIA_FINAL_ECO_HOLD_TARGET = 0.02
export PHOTINIA_FINAL_ECO_HOLD_MARGIN = 0.05
export PHOTINIA_FINAL_ECO_LIMIT_MARGIN = 5
