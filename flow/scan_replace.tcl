# Scan flops in place of plain ones, ahead of the power grid, since
# scan_replace crashes on IHP once the grid is built
scan_replace

# scan_replace makes new instances, which drops every constraint that
# named the old ones. The synthesis SDC names them alike, so reading it
# again into a cleared timer restores them.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
puts "scan flops: [llength [get_cells -hierarchical -filter {ref_name =~ sg13g2_sdf*}]]"
