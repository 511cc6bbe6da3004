# photinia-compact: the last ECO round, timed on the final route
#
# PRE_FILLCELL_TCL of the derivative, on the routed database that the
# detailed-routing stage wrote (5_2_route.odb, no fillers yet). The ECO
# after detailed routing (eco.tcl) times the first route, then removes
# every signal wire and routes afresh, and antenna and route-repair passes
# follow; nothing timed that last route. In run I sign-off then found
# -0.011 ns of setup at slow, -0.0006 ns of hold at fast and three
# long-wire buffers over their 300 fF, all on nets that the new route made
# longer.
#
# Each round here:
# - extracts the database as written, in an openroad process of its own
#   (extract_parasitics drops the router's patches from the database it
#   runs in), with the kit's rules, and annotates the slow corner with the
#   capacitance times 1.12 and the fast corner times 0.88, as sign-off's
#   maximum and minimum RC;
# - stops when setup at slow, hold at fast, and the Liberty's capacitance,
#   slew and fanout limits (pads' board-side pins aside) meet the targets;
# - else repairs capacitance and slew, then setup with a margin, then hold
#   with a margin, by sizing and buffering;
# - legalizes only the new and resized cells, every other cell LOCKED;
# - removes the wires of the nets whose pins changed or moved, routes
#   them globally (incremental) and in detail among the others, repairs
#   antennas, and sends the router's leftover violations through
#   flow/route_repair.tcl.
# At most PHOTINIA_FINAL_ECO_ROUNDS rounds; the last extraction's figures
# are printed either way, for sign-off to judge.

set ::photinia_flow_dir [file dirname [file normalize [info script]]]
set ::photinia_block [ord::get_db_block]
set_propagated_clock [all_clocks]

foreach name {PHOTINIA_FINAL_ECO_ROUNDS PHOTINIA_FINAL_ECO_SETUP_MARGIN PHOTINIA_FINAL_ECO_SETUP_TARGET
              PHOTINIA_FINAL_ECO_HOLD_MARGIN PHOTINIA_FINAL_ECO_HOLD_TARGET PHOTINIA_FINAL_ECO_LIMIT_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "final ECO: $name is not set to a number"
    }
}

# the detailed router's arguments, as the flow's routing stage gives them
set photinia_route_args ""
append_env_var photinia_route_args dbProcessNode -db_process_node 1
append_env_var photinia_route_args OR_SEED -or_seed 1
append_env_var photinia_route_args OR_K -or_k 1
append_env_var photinia_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var photinia_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var photinia_route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var photinia_route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var photinia_route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append photinia_route_args " -verbose 1"
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                            -output_maze $::env(RESULTS_DIR)/maze.log] \
                    [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
                           [concat $photinia_route_args {-drc_report_iter_step 5}]}]]

# corners and their capacitance factors (sign-off's maximum and minimum RC)
set ::photinia_corner_factors {slow 1.12 fast 0.88}
set photinia_corner_names [lsort [sta::scenes]]
if {$photinia_corner_names ne [lsort [dict keys $::photinia_corner_factors]]} {
    error "final ECO: expected the corners [dict keys $::photinia_corner_factors], found $photinia_corner_names"
}

# Extract a written database in a process of its own and annotate each
# corner with its capacitance factor.
proc photinia_final_extract {odb round} {
    set raw $::env(RESULTS_DIR)/5_3_final_eco_$round.spef
    set ::env(PHOTINIA_EXTRACT_ODB) $odb
    set ::env(PHOTINIA_EXTRACT_SPEF) $raw
    set log $::env(LOG_DIR)/5_3_final_eco_extract_$round.log
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    $::photinia_flow_dir/final_eco_extract.tcl >& $log} message]} {
        error "final ECO: extraction of $odb failed ($message), see $log"
    }
    # Nets that repair changes or adds get the placement's estimate; every
    # other net the extracted one.
    estimate_parasitics -placement
    set file [open $raw]
    set text [read $file]
    close $file
    dict for {corner factor} $::photinia_corner_factors {
        if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
            error "final ECO: $raw has not one line '*C_UNIT 1 PF'"
        }
        set spef $::env(RESULTS_DIR)/5_3_final_eco_${round}_$corner.spef
        set file [open $spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $spef
    }
    file delete $raw
}

proc photinia_report_string {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

proc photinia_worst_slack {side} {
    set text [photinia_report_string report_worst_slack -$side -digits 4]
    if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
        error "final ECO: cannot read the worst $side slack from '$text'"
    }
    return $slack
}

# pins over a Liberty limit of capacitance, slew or fanout; the chip's
# ports and a pad's pin to the board are held to the board's load, which
# sign-off judges apart, as are the bond pads' pins
proc photinia_limit_violations {} {
    set text [photinia_report_string report_check_types -max_capacitance -max_slew -max_fanout -violators]
    set found {}
    foreach line [split $text \n] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set name [lindex $line 0]
        if {[get_ports -quiet $name] ne ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "final ECO: cannot read the pin of '$line'"
        }
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isPad] || [string match COVER* [$master getType]]} {
            continue
        }
        if {$name ni $found} {
            lappend found $name
        }
    }
    return $found
}

# Drivers of the nets with a capacitance or slew violation, each replaced
# by the next drive strength of the same cell (sg13g2_buf_1 by
# sg13g2_buf_2). repair_design buffers on the placement's estimate of a
# net, which for a routed net can stay under the limit that the extracted
# wire exceeds (run I's long-wire buffers); sizing works on the extracted
# load itself.
proc photinia_next_drive {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem drive]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*)_([0-9]+)$} $name -> other size] || $other ne $stem || $size <= $drive} {
                continue
            }
            if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} {
                continue
            }
            if {$best eq "" || $size < [lindex $best 1]} {
                set best [list $name $size]
            }
        }
    }
    return [lindex $best 0]
}

proc photinia_size_up_drivers {pins} {
    set sized {}
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "final ECO: $name is on no net"
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            set inst_name [$inst getName]
            if {$inst_name in $sized || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set next [photinia_next_drive $master]
            if {$next eq ""} {
                puts "final ECO: $inst_name ($master) drives $name over a limit and has no larger drive"
                continue
            }
            replace_cell $inst_name $next
            puts "final ECO: $inst_name $master -> $next (over a limit at $name)"
            lappend sized $inst_name
        }
    }
    return $sized
}

# each cell's master, place and nets
proc photinia_cell_state {} {
    set state [dict create]
    foreach inst [$::photinia_block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# The flow's constraints keep every edge below 0.6 ns for repair before
# routing (flow/photinia.sdc); on the extracted route the limits are the
# Liberty's, as sign-off judges them (the SRAM inputs' own 0.6 ns among
# them), so the design-wide bound is lifted above every Liberty limit.
set_max_transition 10 [current_design]

set photinia_eco_rounds $::env(PHOTINIA_FINAL_ECO_ROUNDS)
set photinia_odb $::env(RESULTS_DIR)/5_2_route.odb
for {set photinia_eco_round 0} {1} {incr photinia_eco_round} {
    photinia_final_extract $photinia_odb $photinia_eco_round
    set setup [photinia_worst_slack max]
    set hold [photinia_worst_slack min]
    set violations [photinia_limit_violations]
    set file [open $::env(REPORTS_DIR)/5_3_final_eco_limits_$photinia_eco_round.txt w]
    puts $file [join $violations \n]
    close $file
    puts "final ECO extraction $photinia_eco_round: setup [format %.4f $setup] ns at slow,\
          hold [format %.4f $hold] ns at fast, [llength $violations] pins over a limit [lrange $violations 0 9]"
    if {$setup >= $::env(PHOTINIA_FINAL_ECO_SETUP_TARGET) && $hold >= $::env(PHOTINIA_FINAL_ECO_HOLD_TARGET)
        && ![llength $violations]} {
        puts "final ECO: targets met after $photinia_eco_round rounds"
        break
    }
    if {$photinia_eco_round >= $photinia_eco_rounds} {
        puts "final ECO: targets not met after $photinia_eco_round rounds; the route stays as it is"
        break
    }
    puts "final ECO round [expr {$photinia_eco_round + 1}]"

    set before [photinia_cell_state]
    global_route -start_incremental
    set margin $::env(PHOTINIA_FINAL_ECO_LIMIT_MARGIN)
    repair_design -cap_margin $margin -slew_margin $margin -verbose
    for {set pass 0} {$pass < 3} {incr pass} {
        set over [photinia_limit_violations]
        if {![llength $over] || ![llength [photinia_size_up_drivers $over]]} {
            break
        }
    }
    repair_timing -setup -setup_margin $::env(PHOTINIA_FINAL_ECO_SETUP_MARGIN) -repair_tns 100 \
        -skip_buffer_removal -skip_gate_cloning -skip_size_down -verbose
    repair_timing -hold -hold_margin $::env(PHOTINIA_FINAL_ECO_HOLD_MARGIN) -verbose
    set repaired [photinia_cell_state]

    # only new and resized cells are legalized
    set locked {}
    set unlocked 0
    foreach inst [$::photinia_block getInsts] {
        set name [$inst getName]
        set fresh [expr {![dict exists $before $name]
                         || [lindex [dict get $before $name] 0] ne [lindex [dict get $repaired $name] 0]}]
        if {$fresh} {
            incr unlocked
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "final ECO round [expr {$photinia_eco_round + 1}]: $unlocked new or resized cells legalized"
    if {$unlocked == 0 && $before eq $repaired} {
        global_route -end_incremental
        puts "final ECO: repair changed nothing; the route stays as it is"
        break
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    set placed [photinia_cell_state]

    # nets whose pins changed or moved, before and after
    set touched [dict create]
    dict for {name state} $placed {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach net [lindex $state 2] {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set touched $net 1
            }
        }
    }
    global_route -end_incremental
    set destroyed 0
    foreach name [dict keys $touched] {
        if {$name eq ""} {
            continue
        }
        set net [$::photinia_block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "final ECO round [expr {$photinia_eco_round + 1}]: $destroyed nets routed again"
    file delete -force $::env(REPORTS_DIR)/5_route_drc.rpt
    detailed_route {*}$::all_args
    set antenna_passes 0
    while {[check_antennas] && $antenna_passes < 2} {
        repair_antennas
        detailed_route {*}$::all_args
        incr antenna_passes
    }
    source $::photinia_flow_dir/route_repair.tcl
    set photinia_odb $::env(RESULTS_DIR)/5_3_final_eco_[expr {$photinia_eco_round + 1}].odb
    write_db $photinia_odb
}
