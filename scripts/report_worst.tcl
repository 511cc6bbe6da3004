# Worst setup paths of one mode at one corner, each split into cell and wire delay
#
#   REPORT_DB=final.odb REPORT_CORNER=slow_1p08V_125C REPORT_SPEF=slow.spef \
#   REPORT_SDC="constraints/photinia_func.sdc ..." REPORT_COUNT=5 openroad -exit -no_init scripts/report_worst.tcl

source [file join [file dirname [info script]] own corners.tcl]

read_design $::env(REPORT_DB)
read_corner $::env(REPORT_CORNER)
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
read_parasitics $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]
sta::set_crpr_enabled 1
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 5}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc location {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return {}
    }
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
}

# data path of each endpoint's worst path: an input pin's delay is the net
# in front of it, an output pin's the cell with its load, and buffers'
# delays are also summed apart
proc worst_paths {args} {
    sta::redirect_string_begin
    report_checks -path_delay max -endpoint_path_count 1 -fields {input_pins fanout} -digits 3 {*}$args
    set text [sta::redirect_string_end]
    set paths {}
    set current {}
    set in_data 0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set current [dict create start $start cell 0.0 wire 0.0 cells 0 buffer 0.0]
            set in_data 0
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            dict set current end $end
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set in_data 0
            continue
        }
        if {[regexp {/CLK \(} $line]} {
            set in_data 1
            continue
        }
        if {[regexp {(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time pin cell]} {
            if {!$in_data} {
                continue
            }
            set object [get_pins -quiet $pin]
            if {$object eq ""} {
                continue
            }
            if {[get_property $object direction] eq "input"} {
                dict set current wire [expr {[dict get $current wire] + $delay}]
            } else {
                dict set current cell [expr {[dict get $current cell] + $delay}]
                dict incr current cells
                if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                    dict set current buffer [expr {[dict get $current buffer] + $delay}]
                }
            }
            dict set current last $pin
            continue
        }
        if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack} $line -> slack]} {
            dict set current slack $slack
            lappend paths $current
            set in_data 0
        }
    }
    return $paths
}

proc print_paths {paths} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    puts [format "%-8s %7s %8s %7s %5s %8s  %s" slack cell "buffers" net cells "distance" "start -> end"]
    foreach path $paths {
        set distance ""
        set from [location [dict get $path start]/Q]
        set to [location [dict get $path last]]
        if {[llength $from] && [llength $to]} {
            set distance [format "%.0f" [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]]
        }
        puts [format "%-8s %7.3f %8.3f %7.3f %5d %8s  %s -> %s" [dict get $path slack] [dict get $path cell] \
            [dict get $path buffer] [dict get $path wire] [dict get $path cells] $distance [dict get $path start] [dict get $path end]]
    }
}

set paths [worst_paths -group_path_count $count -path_group core_clk]
if {[llength $paths] == 0} {
    puts "no core_clk setup path found"
    exit 1
}
puts "worst $count core_clk setup paths"
print_paths $paths

# the buffer SRAMs' inputs, whose enables were the worst paths before the ECO
set sram_pins {}
foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_1P* [get_property $inst ref_name]]} {
        lappend sram_pins {*}[get_pins -of_objects $inst -filter "direction==input"]
    }
}
puts "\nworst path into a buffer SRAM"
print_paths [worst_paths -group_path_count 1 -to $sram_pins]
