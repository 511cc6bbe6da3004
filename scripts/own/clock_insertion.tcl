# Clock insertion and skew over every register and macro clock pin, one corner
#
#   OWN_DB=final.odb OWN_CORNER=slow_1p08V_125C OWN_SPEF=slow_1p08V_125C.spef \
#   OWN_SDC="constraints/photinia_func.sdc ..." openroad -exit -no_init scripts/own/clock_insertion.tcl

source [file join [file dirname [info script]] corners.tcl]

proc give_up {message} {
    puts "FAIL clock insertion: cannot run: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting OWN_CORNER slow_1p08V_125C]
set capture_ports {adc_data[*] adc_sync}

if {[catch {
    read_design [setting OWN_DB ""]
    read_corner $corner
    set sdc_files [setting OWN_SDC ""]
    if {$sdc_files eq ""} {
        error "no SDC given"
    }
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    set spef [setting OWN_SPEF ""]
    if {$spef eq "placement"} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "note: parasitics estimated from placement, not extracted"
    } else {
        read_parasitics $spef
    }
} message]} {
    give_up $message
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Arrival of the rising clock edge at each sink, late and early, with the
# SDC's derates. Every register here is clocked on the rising edge.
proc arrivals {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
            return -code error "[get_full_name $pin] has no clock arrival"
        }
        lappend late $max
        lappend early $min
    }
    return [list $late $early]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts [format "%-9s %-16s %6s %6s %8s %8s %8s %8s %8s" clock corner regs macros \
    "min" "max" "mean" "skew" "early"]
foreach clock {core_clk adc_clk host_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        give_up "the SDC defines no clock $clock"
    }
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set macros 0
    foreach pin $pins {
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
    }
    if {[llength $pins] == 0} {
        give_up "$clock reaches no register"
    }
    if {[catch {arrivals $pins} result]} {
        give_up $result
    }
    lassign $result late early
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    puts [format "%-9s %-16s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner \
        [expr {[llength $pins] - $macros}] $macros $low $high [mean $late] [expr {$high - $low}] \
        [tcl::mathfunc::min {*}$early]]
}

# ADC capture registers: the first registers behind adc_data and adc_sync,
# through the pads and any buffers that hold repair put in front of them.
# Each is kept with its data pin and the core-side output of its pad.
set block [ord::get_db_block]
set captures {}
foreach pattern $capture_ports {
    foreach port [get_ports -quiet $pattern] {
        set pad_output ""
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        set seen {}
        for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set name [$inst getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    set clock_pins [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock==1"]
                    if {[llength $clock_pins]} {
                        lappend captures [list [get_full_name $port] $pad_output \
                            $name/[[$iterm getMTerm] getName] [get_full_name [lindex $clock_pins 0]]]
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            if {[[$inst getMaster] isPad]} {
                                set pad_output $name/[[$output getMTerm] getName]
                            }
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
}
if {[llength $captures] == 0} {
    give_up "no register behind $capture_ports"
}

# The window at the pins bounds the capture clock's insertion from both
# sides (doc/own_checks.rst). Hold: data leaves the pad no earlier than
# the pad's own delay after the window opens, and must do so a hold time
# and the hold uncertainty after the clock; wire and buffers behind the pad
# are not counted. Setup: the latest data through the whole path must
# arrive a setup time and the setup uncertainty ahead of the next edge.
set period [get_property [get_clocks adc_clk] period]
set worst_high ""
set worst_low ""
set misses 0
foreach capture $captures {
    lassign $capture port pad_output data_pin clock_pin
    if {$pad_output eq ""} {
        give_up "no pad between $port and $data_pin"
    }
    if {[catch {arrivals [get_pins $clock_pin]} result]} {
        give_up $result
    }
    set insertion [lindex $result 0 0]

    set pad_pin [get_pins $pad_output]
    set pad_early [tcl::mathfunc::min [get_property $pad_pin arrival_min_rise] [get_property $pad_pin arrival_min_fall]]
    # a later search frees the path ends of the one before
    set hold_end [lindex [sta::find_timing_paths -path_delay min -to [get_pins $data_pin]] 0]
    if {$hold_end eq "" || [$hold_end is_unconstrained] || abs($pad_early) > 1e6} {
        give_up "$port has no input window at $data_pin"
    }
    set hold_need [expr {[sta::time_sta_ui [$hold_end data_required_time]] \
        - [sta::time_sta_ui [[$hold_end target_clk_path] arrival]]}]
    set setup_end [lindex [sta::find_timing_paths -path_delay max -to [get_pins $data_pin]] 0]
    if {$setup_end eq "" || [$setup_end is_unconstrained]} {
        give_up "$port has no input window at $data_pin"
    }
    set setup_need [expr {$period + [sta::time_sta_ui [[$setup_end target_clk_path] arrival]] \
        - [sta::time_sta_ui [$setup_end data_required_time]]}]
    set setup_arrival [sta::time_sta_ui [$setup_end data_arrival_time]]
    set high [expr {$pad_early - $hold_need}]
    set low [expr {$setup_arrival + $setup_need - $period}]

    if {$worst_high eq "" || $high - $insertion < [lindex $worst_high 0]} {
        set worst_high [list [expr {$high - $insertion}] $port $insertion $high $pad_early $hold_need]
    }
    if {$worst_low eq "" || $insertion - $low < [lindex $worst_low 0]} {
        set worst_low [list [expr {$insertion - $low}] $port $insertion $low $setup_need]
    }
    if {$insertion > $high || $insertion < $low} {
        incr misses
        puts [format "miss %s at %s: insertion %.3f ns outside %.3f to %.3f ns" $port $clock_pin $insertion $low $high]
    }
}

lassign $worst_high margin port insertion high pad_early hold_need
puts [format "adc capture registers: %d; hold side %s: insertion %.3f ns, bound %.3f ns (pad output %.3f ns, hold time and uncertainty %.3f ns), margin %.3f ns" \
    [llength $captures] $port $insertion $high $pad_early $hold_need $margin]
lassign $worst_low margin port insertion low setup_need
puts [format "setup side %s: insertion %.3f ns, bound %.3f ns (setup time and uncertainty %.3f ns), margin %.3f ns" \
    $port $insertion $low $setup_need $margin]

if {$misses} {
    puts [format "FAIL clock insertion at %s: %d adc capture registers outside their window" $corner $misses]
    exit 1
}
puts [format "PASS clock insertion at %s: adc capture within the window, hold margin %.3f ns, setup margin %.3f ns" \
    $corner [lindex $worst_high 0] [lindex $worst_low 0]]
exit 0
