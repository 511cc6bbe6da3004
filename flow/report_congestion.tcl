# Routing congestion map of a placed or routed database as CSV, one row per
# tile (PHOTINIA_CSV). The global router runs again with the flow's layer
# settings. The map is filled only where the GUI is built, so this runs as
#
#   QT_QPA_PLATFORM=offscreen openroad -gui -threads 2 flow/report_congestion.tcl

set flow [file dirname [info script]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(PHOTINIA_ODB)
source [file join $flow fastroute.tcl]
source [file join $flow global_route.tcl]
global_route -congestion_iterations 30
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PHOTINIA_CSV)
exit
