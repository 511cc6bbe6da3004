# Hand-off views of the routed chip at one corner (PHOTINIA_CORNER): SPEF and
# a Liberty timing view, and at the typical corner also the netlist and LEF.
# Each corner runs in a session of its own, since a view written with several
# corners loaded takes the slow delays at every corner.

set corner $::env(PHOTINIA_CORNER)
set out $::env(PHOTINIA_HANDOFF)
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PHOTINIA_ODB)
foreach part {photinia_func board ports_func crossings} {
    read_sdc [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
}
set_propagated_clock [all_clocks]

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/photinia_$corner.spef
read_spef $out/photinia_$corner.spef

write_timing_model -library_name photinia_$corner $out/photinia_$corner.lib

if {$corner eq "typ"} {
    write_verilog $out/photinia.v
    write_abstract_lef $out/photinia.lef
}
