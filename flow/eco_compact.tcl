# photinia-compact after detailed routing: release 1.0's ECO on the routed
# design, then the router's leftover violations routed again
set photinia_flow_dir [file dirname [file normalize [info script]]]
source $photinia_flow_dir/eco.tcl
source $photinia_flow_dir/route_repair.tcl
