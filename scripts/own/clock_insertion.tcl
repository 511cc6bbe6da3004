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
set capture_limit [setting OWN_CAPTURE_NS 0.85]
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
# through the pads and any buffers that hold repair put in front of them
set block [ord::get_db_block]
set capture_pins {}
set nets {}
foreach pattern $capture_ports {
    foreach port [get_ports -quiet $pattern] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}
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
                lappend capture_pins {*}$clock_pins
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
if {[llength $capture_pins] == 0} {
    give_up "no register behind $capture_ports"
}
if {[catch {arrivals $capture_pins} result]} {
    give_up $result
}
lassign $result late early
set high [tcl::mathfunc::max {*}$late]
set index [lsearch -exact $late $high]
puts [format "adc capture registers: %d, insertion %.3f to %.3f ns, latest %s" [llength $capture_pins] \
    [tcl::mathfunc::min {*}$late] $high [get_full_name [lindex $capture_pins $index]]]

if {$high > $capture_limit} {
    puts [format "FAIL clock insertion at %s: adc capture %.3f ns, above %.2f ns" $corner $high $capture_limit]
    exit 1
}
puts [format "PASS clock insertion at %s: adc capture %.3f ns, limit %.2f ns" $corner $high $capture_limit]
exit 0
