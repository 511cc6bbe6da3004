# Supplies of the cells that timing repair added before legalization
global_connect

# Setup repair on placement parasitics, ahead of the clock tree, so that
# the tree is built around paths that already fit the period
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
