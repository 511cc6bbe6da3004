# Scan chains, stitched in placement order after the first placement

# Chains 0 and 1 hold the core_clk registers, split at the median x.
# Chain 2 holds the host_clk registers, a lockup latch, then the adc_clk
# registers. Each chain snakes through vertical strips, up one strip and
# down the next, so neighbours in the chain are neighbours on the die.
set block [ord::get_db_block]
set strip [expr {100 * [$block getDbUnitsPerMicron]}]

proc pad_net {pad pin} {
    return [[[ord::get_db_block] findInst $pad] findITerm $pin]
}

# The clock pad behind a register, through clock gates and buffers
proc register_clock {inst} {
    set pads {pad_south_core_clk core_clk pad_west_adc_clk adc_clk pad_south_host_clk host_clk}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[dict exists $pads [$driver getName]]} {
            return [dict get $pads [$driver getName]]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock pad found behind [$inst getName]"
}

# Order by strip, then upwards in even strips and downwards in odd ones.
proc snake {insts width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# A chain must not end on a synchronizer's first stage, where shift data
# would meet the synchronizer's own timing exception.
proc settle_end {chain} {
    set last [lindex $chain end]
    if {![string match {*.meta$*} [$last getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match {*.meta$*} [[lindex $chain $index] getName]]} {
            set other [lindex $chain $index]
            return [lreplace [lreplace $chain $index $index $last] end end $other]
        }
    }
    error "chain holds only synchronizer stages"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drive a pad's core-side input from a net, dropping the tie that held it.
proc drive_pad {pad net} {
    set iterm [[[ord::get_db_block] findInst $pad] findITerm c2p]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        foreach driver [$old getITerms] {
            if {[$driver isOutputSignal] && [llength [$old getITerms]] == 1} {
                set tie [$driver getInst]
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $net
}

proc stitch {name scan_in scan_out chain} {
    set previous [[pad_net $scan_in p2c] getNet]
    foreach inst $chain {
        set data [$inst findITerm SCD]
        if {$data eq "NULL"} {
            set data [$inst findITerm D]
        }
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $previous
        set previous [output_net $inst Q]
    }
    drive_pad $scan_out $previous
    puts [format "scan chain %s: %d registers, from %s to %s" $name [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# registers by clock
set by_clock [dict create core_clk {} host_clk {} adc_clk {}]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend by_clock [register_clock $inst] $inst
    }
}

# scan enable to every register
set enable [[pad_net pad_south_scan_en p2c] getNet]
foreach inst [concat {*}[dict values $by_clock]] {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $enable
}

# chains 0 and 1: core_clk, split at the median x
set core [dict get $by_clock core_clk]
set xs [lsort -integer [lmap inst $core {lindex [$inst getLocation] 0}]]
set median [lindex $xs [expr {[llength $xs] / 2}]]
set west {}
set east {}
foreach inst $core {
    if {[lindex [$inst getLocation] 0] < $median} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
stitch 0 pad_south_scan_in_0 pad_south_scan_out_0 [settle_end [snake $west $strip]]
stitch 1 pad_south_scan_in_1 pad_south_scan_out_1 [settle_end [snake $east $strip]]

# chain 2: host_clk, lockup latch, adc_clk
set host [snake [dict get $by_clock host_clk] $strip]
set adc [settle_end [snake [dict get $by_clock adc_clk] $strip]]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_host_adc]
lassign [[lindex $host end] getLocation] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED

# The latch opens while host_clk is low, so a bit launched by the last
# host register is held across the first ADC register's capture edge.
[$latch findITerm GATE_N] connect [[pad_net pad_south_host_clk p2c] getNet]
set high [odb::dbNet_create $block scan_lockup_reset_n]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
[$tie findITerm L_HI] connect $high
[$latch findITerm RESET_B] connect $high
stitch 2 pad_south_scan_in_2 pad_south_scan_out_2 [concat $host [list $latch] $adc]

# supplies of the latch, its tie and the placer's buffers
global_connect
