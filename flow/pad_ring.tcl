# Pad ring: 68 pads on four sides, corners, fillers and bond pads

# The sites sit inside the seal ring and the 70 um bond pads.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset 140

# West and east run from south to north, north and south from west to
# east. Each side has both core supplies, the clocks sit between supply
# pads, and the host receive pads face the north spine.
set west_pads {
    pad_west_adc_data_0 pad_west_adc_data_1 pad_west_adc_data_2 pad_west_adc_data_3
    pad_west_adc_data_4 pad_west_adc_data_5 pad_west_adc_data_6
    pad_west_iovdd_0 pad_west_vss_0 pad_west_adc_clk pad_west_vdd_0 pad_west_iovss_0
    pad_west_adc_sync
    pad_west_adc_data_7 pad_west_adc_data_8 pad_west_adc_data_9 pad_west_adc_data_10
    pad_west_adc_data_11 pad_west_adc_data_12 pad_west_adc_data_13
}
set north_pads {
    pad_north_host_rx_data_0 pad_north_host_rx_data_1 pad_north_host_rx_data_2
    pad_north_vdd_0 pad_north_vss_0
    pad_north_host_rx_data_3 pad_north_host_rx_data_4
    pad_north_iovdd_0 pad_north_iovss_0
    pad_north_host_rx_data_5 pad_north_host_rx_data_6
    pad_north_vss_1 pad_north_vdd_1
    pad_north_host_rx_data_7 pad_north_host_rx_valid pad_north_host_rx_ready
}
set east_pads {
    pad_east_host_tx_data_0 pad_east_host_tx_data_1 pad_east_host_tx_data_2
    pad_east_vdd_0 pad_east_vss_0
    pad_east_host_tx_data_3 pad_east_host_tx_data_4
    pad_east_iovdd_0 pad_east_iovss_0
    pad_east_host_tx_data_5 pad_east_host_tx_data_6
    pad_east_vss_1 pad_east_vdd_1
    pad_east_host_tx_data_7 pad_east_host_tx_valid pad_east_host_tx_ready
}
set south_pads {
    pad_south_scan_in_0 pad_south_scan_in_1 pad_south_scan_in_2
    pad_south_test_mode pad_south_scan_en
    pad_south_iovdd_0 pad_south_vss_0 pad_south_core_clk pad_south_vdd_0 pad_south_iovss_0
    pad_south_host_clk pad_south_rst_n pad_south_bist_start
    pad_south_scan_out_0 pad_south_scan_out_1 pad_south_scan_out_2
}

place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads

# corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

# pad supply buses
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment

# bond pads outside the signal and supply pads
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*
remove_io_rows
