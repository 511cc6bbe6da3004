include = "signoff/photinia.limits.toml"
name = "photinia-compact"
design = "design_compact.json"

# an earlier stage's database, for checks that need no routing: -D stage=3_place;
# another build's results: -D results=build/NAME/results/ihp-sg13g2/photinia/base
[vars]
stage = "6_final"
results = "build/compact/flow/results/ihp-sg13g2/photinia/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/photinia.gds"

# Drop is fed where the core supply pads meet the core ring: the grid's
# stubs on either side of each VDD and VSS pad (scripts/supply_sources.tcl on
# the derivative's floorplan).
[power]
sources.VDD = [["TopMetal2", 1195.99, 280.00], ["TopMetal2", 1429.99, 280.00],
               ["TopMetal2", 1663.99, 2280.00], ["TopMetal2", 1897.99, 2280.00],
               ["TopMetal2", 2280.00, 1663.99], ["TopMetal2", 2280.00, 1897.99],
               ["TopMetal2", 2280.00, 611.00], ["TopMetal2", 2280.00, 845.00],
               ["TopMetal2", 280.00, 1209.99], ["TopMetal2", 280.00, 1399.99],
               ["TopMetal2", 611.00, 2280.00], ["TopMetal2", 845.00, 2280.00]]
sources.VSS = [["TopMetal2", 1033.65, 300.00], ["TopMetal2", 1105.65, 300.00],
               ["TopMetal2", 1618.65, 2260.00], ["TopMetal2", 1690.65, 2260.00],
               ["TopMetal2", 2260.00, 1618.65], ["TopMetal2", 2260.00, 1690.65],
               ["TopMetal2", 2260.00, 799.65], ["TopMetal2", 2260.00, 871.65],
               ["TopMetal2", 300.00, 1046.65], ["TopMetal2", 300.00, 1141.65],
               ["TopMetal2", 799.65, 2260.00], ["TopMetal2", 871.65, 2260.00]]

# The extra rules take over an hour on this die; a release leaves them out
# above 10,000 cells as well.
[decks]
extra_rules = false

# modes: clocks and case analysis, then the board, interfaces and crossings
[[mode]]
name = "func"
sdc = ["constraints/photinia_func.sdc", "constraints/board.sdc", "constraints/ports_func.sdc",
       "constraints/crossings.sdc", "constraints/compact_buffer.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/photinia_bist.sdc", "constraints/board.sdc", "constraints/ports_func.sdc",
       "constraints/crossings.sdc", "constraints/compact_buffer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/photinia_shift.sdc", "constraints/board.sdc", "constraints/ports_shift.sdc",
       "constraints/crossings.sdc"]

# pad and SRAM views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched in placement order"

# the output pads drive the board's 10 pF
[[timing.macro_pin]]
name = ["pad_north_host_rx_ready/pad", "pad_east_host_tx_data_*/pad", "pad_east_host_tx_valid/pad",
        "pad_south_scan_out_*/pad"]
reason = "the 16 mA output pad's Liberty limit is below the 10 pF board load, although its delay tables reach it"

# the scan lockup latch that the flow adds to chain 2
[[allow]]
what = "latch"
names = ["scan_lockup_host_adc"]
reason = "lockup latch between the host and ADC parts of scan chain 2, open while host_clk is low"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray*", "*.rd_gray*", "*.wr_bin*"]
reason = "Gray-coded FIFO pointers, one sync_cell for each bit; synthesis merges the top bit of the write pointer's Gray and binary counts"

[[crossing]]
scheme = "synchroniser"
from = ["*.rd_running*"]
reason = "FIFO read side out of reset, seen by the write side through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["core.capture.adc_side_ready"]
reason = "ADC capture running, seen by the core through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin, taken in through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*.mem*"]
reason = "FIFO words, read only after the Gray pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "*.stable*"]
modes = ["func", "bist"]
reason = "the chip reset and each domain's released reset enter other domains only through reset_sync"

[[crossing]]
scheme = "reset"
from = ["core.test_control.rx_clear"]
modes = ["func", "bist"]
reason = "the rx clear register resets the ADC side and the ADC FIFO, and enters the ADC domain only through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode reset_sync is bypassed, so rst_n drives every register's reset directly and is static during a shift"
