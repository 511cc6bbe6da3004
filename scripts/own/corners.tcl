# Liberty views of the sign-off corners, as the sign-off configurations list them

set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner {corner} {
    global kit_views corner_views
    if {![dict exists $corner_views $corner]} {
        error "unknown corner $corner"
    }
    lassign [dict get $corner_views $corner] cells pads srams
    # The flow and sign-off time the cells with the platform's copy of
    # their Liberty, an older revision than the kit's.
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
        $kit_views/sg13g2_io/lib/sg13g2_io_$pads.lib]
    set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    if {[info exists ::env(OWN_MACROS)]} {
        set macros $::env(OWN_MACROS)
    }
    foreach macro $macros {
        lappend files $kit_views/sg13g2_sram/lib/${macro}_$srams.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            error "no Liberty view $file"
        }
        read_liberty $file
    }
}

# database, or a DEF on the LEFs in OWN_LEFS
proc read_design {design} {
    if {![file exists $design]} {
        error "no database $design"
    }
    if {[file extension $design] eq ".def"} {
        foreach lef $::env(OWN_LEFS) {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
    if {[ord::get_db_block] eq "NULL"} {
        error "$design holds no design"
    }
}

# The sign-off run may write the SPEF with another divider, since a flat
# layout has slashes in its names.
proc read_parasitics {spef} {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    set stream [open $spef]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $spef
}
