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
source $::env(SCRIPTS_DIR)/util.tcl
foreach part {photinia_func board ports_func crossings} {
    read_sdc [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
}
set_propagated_clock [all_clocks]

# Board driver as an edge only. write_timing_model would count the
# driving cell's delay (0.30 ns at slow into a pad) into every arc, the
# clock ports' included, so each input keeps the slew that the driver
# gives it and the driver itself is taken off.
foreach port [get_ports [all_inputs]] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
}

# Parasitics from the routed wires. Sign-off times the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so
# the SPEF and the Liberty timing built on it do the same.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $out/photinia_$corner.spef

# Port nets
# A signal port reaches its pad through the bond pad, which lies on the
# pad's terminal, so its net has no wire and write_spef leaves it out.
# Each gets an empty D_NET, so that every loaded net is annotated.
set spef [open $out/photinia_$corner.spef a]
set physical [lsearch -all -inline -not -glob [find_physical_only_masters] sg13g2_antenna*]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    set name [$bterm getName]
    set direction [dict get {INPUT I OUTPUT O INOUT B} [$bterm getIoType]]
    puts $spef "\n*D_NET $name 0\n\n*CONN\n*P $name $direction"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $physical} {
            continue
        }
        set direction [dict get {INPUT I OUTPUT O INOUT B} [$iterm getIoType]]
        puts $spef "*I [$inst getName]:[[$iterm getMTerm] getName] $direction"
    }
    puts $spef "\n*END"
}
close $spef
read_spef $out/photinia_$corner.spef

write_timing_model -library_name photinia_$corner $out/photinia_$corner.lib

if {$corner eq "typ"} {
    # Bond pads, pad ring corners and fillers and core fill have no logic
    # or timing view and are left out. Antenna diodes stay, since the SPEF
    # loads their pins.
    write_verilog -remove_cells $physical \
        $out/photinia.v

    # The database pins signal ports on the bond pad's Metal5. The bond
    # wire lands on its TopMetal2, so the LEF shows that layer as well.
    set top_metal [[ord::get_db_tech] findLayer TopMetal2]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    write_abstract_lef $out/photinia.lef
}
