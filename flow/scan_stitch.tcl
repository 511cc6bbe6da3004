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

# A chain ends on a register whose value after reset is defined, because
# scan_out is a chip output in functional mode too. SRAM read registers
# and registers without reset stay unknown there. Configuration registers
# keep what rst_n cleared until the host writes them, and the ADC side's
# ready flag follows the FIFO's reset. A synchronizer's first stage never
# ends a chain, where shift data would meet its timing exception.
set chain_ends {core_clk core.registers.cfg_* adc_clk core.capture.adc_side_ready*}

proc reset_tied {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]
                && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc end_candidates {insts pattern} {
    set found {}
    foreach inst $insts {
        set name [$inst getName]
        if {[string match $pattern $name] && ![string match {*.meta$*} $name] && ![reset_tied $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Move the candidate nearest the chain's last register to the end.
proc end_on {chain pattern} {
    lassign [[lindex $chain end] getLocation] x y
    set best ""
    foreach inst [end_candidates $chain $pattern] {
        lassign [$inst getLocation] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    if {$best eq ""} {
        error "no register matching $pattern to end a chain"
    }
    set index [lsearch -exact $chain $best]
    return [concat [lreplace $chain $index $index] [list $best]]
}

proc nearest_x {insts x} {
    set best ""
    foreach inst $insts {
        set distance [expr {abs([lindex [$inst getLocation] 0] - $x)}]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    return $best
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

# A half without a chain end swaps its register nearest the split for the
# other half's candidate nearest the split, so the halves stay equal.
set core_end [dict get $chain_ends core_clk]
foreach {half other} {west east east west} {
    if {[llength [end_candidates [set $half] $core_end]] == 0} {
        set given [nearest_x [end_candidates [set $other] $core_end] $median]
        set taken [nearest_x [set $half] $median]
        if {$given ne ""} {
            set index [lsearch -exact [set $half] $taken]
            set $half [lreplace [set $half] $index $index $given]
            set index [lsearch -exact [set $other] $given]
            set $other [lreplace [set $other] $index $index $taken]
        }
    }
}
stitch 0 pad_south_scan_in_0 pad_south_scan_out_0 [end_on [snake $west $strip] $core_end]
stitch 1 pad_south_scan_in_1 pad_south_scan_out_1 [end_on [snake $east $strip] $core_end]

# chain 2: host_clk, lockup latch, adc_clk
set host [snake [dict get $by_clock host_clk] $strip]
set adc [end_on [snake [dict get $by_clock adc_clk] $strip] [dict get $chain_ends adc_clk]]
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
