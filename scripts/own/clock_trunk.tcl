# Clock trunk current, pad to first buffer level, against the LEF DC limit
#
#   OWN_DB=final.odb OWN_SPEF=typ_1p20V_25C.spef OWN_TECH_LEF=sg13g2_tech.lef \
#   [OWN_SEGMENTS=1] openroad -exit -no_init scripts/own/clock_trunk.tcl

source [file join [file dirname [info script]] corners.tcl]

proc give_up {message} {
    puts "FAIL clock trunk current: cannot run: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# clock, pad and functional frequency
set clocks {
    core_clk pad_south_core_clk 120.0e6
    adc_clk  pad_west_adc_clk   100.0e6
    host_clk pad_south_host_clk  50.0e6
}
set corner [setting OWN_CORNER typ_1p20V_25C]
set volts [setting OWN_SUPPLY_V 1.2]
set share [setting OWN_SHARE 0.4]
set segments [setting OWN_SEGMENTS 0]

# DC limits: mA per um of width on metal, mA per cut on vias
set tech_lef [setting OWN_TECH_LEF ""]
if {![file exists $tech_lef]} {
    give_up "no technology LEF '$tech_lef'"
}
set limits [dict create]
set stream [open $tech_lef]
set layer ""
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$layer ne "" && [lrange $words 0 1] eq {DCCURRENTDENSITY AVERAGE}} {
        dict set limits $layer [lindex $words 2]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
        set layer ""
    }
}
close $stream
if {[dict size $limits] == 0} {
    give_up "$tech_lef has no DCCURRENTDENSITY"
}

if {[catch {
    read_design [setting OWN_DB ""]
    read_corner $corner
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
set_cmd_units -capacitance pF
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
set worst 0.0
foreach {clock pad frequency} $clocks {
    # trunk net and its first level
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        give_up "no pad $pad"
    }
    set net [[$inst findITerm p2c] getNet]
    if {$net eq "NULL"} {
        give_up "$pad/p2c drives nothing"
    }
    set name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }

    # charging current from the extracted and pin capacitance
    with_output_to_variable text [list report_net -digits 5 $name]
    if {![regexp {Wire capacitance:\s+([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> wire wire_max]
        || ![regexp {Total capacitance:\s+([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> total total_max]} {
        give_up "no capacitance for $name"
    }
    if {$wire <= 0} {
        give_up "$name has no wire capacitance"
    }
    if {$total_max ne ""} {
        set total $total_max
    }
    set amperes [expr {$total * 1e-12 * $volts * $frequency}]
    puts [format "%s: trunk %s from %s/p2c to %d load(s): %s" $clock $name $pad [llength $loads] [join [lrange $loads 0 3] {, }]]
    puts [format "%s: C %.4f pF (wire %.4f pF), %.2f V, %.0f MHz, I = C V f = %.4f mA" \
        $clock $total $wire $volts [expr {$frequency / 1e6}] [expr {$amperes * 1e3}]]

    # narrowest wire and smallest via of the routed trunk
    set wire_db [$net getWire]
    if {$wire_db eq "NULL"} {
        give_up "$name is not routed"
    }
    set narrow {}
    set small {}
    set rows {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire_db
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set cuts 0
                set cut ""
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        incr cuts
                        set cut [[$box getTechLayer] getName]
                    }
                }
                if {![dict exists $limits $cut]} {
                    give_up "cut layer $cut has no current limit"
                }
                set limit [expr {[dict get $limits $cut] * $cuts}]
                dict lappend rows [list $cut "$cuts cut(s)"] [list 0.0 $limit]
                if {$small eq "" || $limit < [lindex $small 0]} {
                    set small [list $limit "[$via getName] ($cuts x $cut)"]
                }
            } else {
                set metal [[$shape getTechLayer] getName]
                set width [expr {min([$shape getDX], [$shape getDY]) / $dbu}]
                if {![dict exists $limits $metal]} {
                    give_up "layer $metal has no current limit"
                }
                set limit [expr {[dict get $limits $metal] * $width}]
                set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
                dict lappend rows [list $metal [format "%.3f um" $width]] [list $length $limit]
                if {$narrow eq "" || $limit < [lindex $narrow 0]} {
                    set narrow [list $limit [format "%s %.3f um" $metal $width]]
                }
            }
        }
    }
    if {$narrow eq ""} {
        give_up "$name has no routed wire"
    }

    # segments by layer and width
    # Each carries the whole net's charge, which holds at the pad end and overstates the rest.
    if {$segments} {
        dict for {key shapes} $rows {
            lassign $key layer size
            set length 0.0
            set limit ""
            foreach shape $shapes {
                set length [expr {$length + [lindex $shape 0]}]
                if {$limit eq "" || [lindex $shape 1] < $limit} {
                    set limit [lindex $shape 1]
                }
            }
            puts [format "%s: segment %-9s %-10s %3d shape(s) %8.2f um  C %.4f pF, I %.4f mA, limit %8.4f mA, ratio %.3f" \
                $clock $layer $size [llength $shapes] $length $total [expr {$amperes * 1e3}] $limit \
                [expr {$amperes * 1e3 / $limit}]]
        }
    }

    foreach entry [list $narrow $small] kind {wire via} {
        if {$entry eq ""} {
            puts "$clock: no $kind on the trunk"
            continue
        }
        lassign $entry limit what
        set ratio [expr {$amperes * 1e3 / $limit}]
        set worst [expr {max($worst, $ratio)}]
        set verdict [expr {$ratio <= $share ? "ok" : "over"}]
        if {$ratio > $share} {
            incr failures
        }
        puts [format "%s: %-5s %-34s limit %8.4f mA, ratio %.3f (%s)" $clock $kind $what $limit $ratio $verdict]
    }
}

if {$failures} {
    puts [format "FAIL clock trunk current: worst %.3f of the LEF DC limit, allowed %s (%d over)" $worst $share $failures]
    exit 1
}
puts [format "PASS clock trunk current: worst %.3f of the LEF DC limit, allowed %s" $worst $share]
exit 0
