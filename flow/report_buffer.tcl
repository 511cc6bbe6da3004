# Buffer read path of photinia-compact and the five worst setup paths, in
# func at one corner (PHOTINIA_CORNER, slow by default), on any stage's
# database; clocks propagated once a tree is built

set corner [expr {[info exists ::env(PHOTINIA_CORNER)] ? $::env(PHOTINIA_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PHOTINIA_ODB)
set block [ord::get_db_block]

set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach part {photinia_func board ports_func crossings} {
    read_sdc [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$wired} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics global_routing
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "buffer report at $corner: parasitics $parasitics, clocks [expr {$tree ? {propagated} : {ideal}}]"

# read path: macro clock pin through A_DOUT to its DOUT register
foreach bank {0 1} {
    set macro "core.buffer.g_bank\[$bank\].sram.macro"
    set read_data [get_pins $macro/A_DOUT*]
    set read_register [get_cells "core.buffer.g_bank\[$bank\].sram.dout\[*"]
    puts "bank $bank read path"
    report_checks -path_delay max -through $read_data -to $read_register -format full_clock_expanded -digits 3
    # the macro's inputs, with one cycle
    puts "bank $bank macro inputs"
    report_checks -path_delay max -to [get_pins "$macro/A_MEN $macro/A_ADDR* $macro/A_DIN* $macro/A_WEN $macro/A_REN"] \
        -format end -digits 3
}

puts "five worst setup endpoints in func at $corner"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
