# ORFS settings for the Photinia-RSP chip, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = photinia
export DESIGN_NICKNAME = photinia
export PLATFORM = ihp-sg13g2

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# macro and pad views, from the kit
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef) \
                         $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds) \
                        $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
                        $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                             $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Timing is repaired at the slow and fast corners together. Synthesis
# maps against the slow corner, where the 8.333 ns period binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SDC_FILE = $(FLOW_DIR)/photinia.sdc
export PHOTINIA_CONSTRAINTS = $(PROJECT_DIR)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 8333

# synthesis
export VERILOG_FILES = $(shell python3 $(FLOW_DIR)/design_files.py $(PROJECT_DIR) $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
# The twiddle, window and filter tables are case statements, which Yosys
# reads as ROMs of up to 256 x 30 bits. They map to gates, not storage.
export SYNTH_MEMORY_MAX_BITS = 8192
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                        sg13g2_IOPadAnalog

# floorplan: die from the utilization target, pad ring, macros, grid
export DIE_AREA = 0 0 2696 2696
export CORE_AREA = 360 360 2336 2336
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_pins.tcl
export DONT_BUFFER_PORTS = 1

# placement, with the scan chains stitched once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.1
# setup margin for what extraction adds to the estimates of every stage
export SETUP_SLACK_MARGIN = 0.3
export SKIP_REPORT_METRICS ?= 0

# Clock tree: leaves of 8 sinks for the library's fanout limit, levels
# balanced across the clock gates, and the SRAM clock pins timed like any
# register, so that each SRAM is clocked with its read registers. The hook
# buffers sinks with slow edges, reads the constraints again and repairs.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
                  -balance_levels -no_insertion_delay
export PHOTINIA_CLOCK_SLEW = 0.1
export PHOTINIA_SRAM_SLEW = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export PHOTINIA_SDC = $(FLOW_DIR)/photinia.sdc

# routing: fill cells without decap, whose Metal1 breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO after detailed routing: setup repaired by sizing on extracted
# parasitics, and the design routed again
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export PHOTINIA_ECO_MARGIN = 0.1
