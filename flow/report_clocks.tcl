# Clock tree figures at one corner (PHOTINIA_CORNER: slow, typ or fast),
# in the functional mode with propagated clocks and placement parasitics

set corner $::env(PHOTINIA_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PHOTINIA_ODB)
foreach part {photinia_func board ports_func crossings} {
    read_sdc [file join $::env(PHOTINIA_CONSTRAINTS) $part.sdc]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {label pins} {
    if {![llength $pins]} {
        puts [format "  %-44s none" $label]
        return
    }
    set times [lmap pin $pins {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-44s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $label [llength $pins] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Registers reached from ports or macro outputs through pads, buffers and
# inverters, with their clock pins
proc registers_after {pins} {
    set clock_pins {}
    set front $pins
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach pin $front {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[regexp {^sg13g2_s?df} $master]} {
                    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $master]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
                }
            }
        }
        set front $next
    }
    return [lsort -unique $clock_pins]
}

puts "clock tree at $corner"

# insertion to every sink of each clock
set sinks [all_registers -clock_pins]
foreach clock {core_clk adc_clk host_clk} {
    set pins {}
    foreach pin $sinks {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
            lappend pins $pin
        }
    }
    spread "$clock sinks" $pins
}

# ADC capture: insertion after the clock pad, against the 1.0 ns hold window
set pad [get_pins pad_west_adc_clk/p2c]
set capture [registers_after [get_pins -of_objects [get_nets {adc_data[*] adc_sync}] -filter "direction==input"]]
spread "adc_clk pad output" $pad
spread "adc_clk capture registers" $capture
if {[llength $capture]} {
    set late [tcl::mathfunc::max {*}[lmap pin $capture {arrival $pin}]]
    puts [format "  %-44s %6.3f ns" "capture insertion after the pad" [expr {$late - [arrival $pad]}]]
}

# host receive registers, held 2 ns by the host
spread "host_clk receive registers" [registers_after [get_pins -of_objects [get_nets {host_rx_data[*] host_rx_valid host_tx_ready}] -filter "direction==input"]]

# each SRAM's clock pins against the registers on its read data
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $macro]
    spread "$name clock" [get_pins -of_objects $macro -filter "name =~ *_CLK"]
    spread "  read registers" [registers_after [get_pins -of_objects $macro -filter "name =~ *_DOUT*"]]
}

# clock pin slew
set worst 0.0
set worst_pin ""
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "  worst clock pin slew %.3f ns at %s" $worst $worst_pin]
