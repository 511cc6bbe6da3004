# SRAM placement of photinia-compact

# One 2048x64 a bank: bank 0 along the north edge and bank 1 along the
# south edge, centred, their pins facing the band between them. The band
# holds both DOUT register rows, the reader and the lane, whose SRAM sits
# just above the band's centre line with its pins down. The receiver has
# the columns west of the macros and the estimators those east of them.
set lane_lift 20.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

set site [lindex [$block getRows] 0]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Snap a lower-left corner to the site grid, rounding towards the core.
proc place_on_grid {name x y orientation} {
    upvar #0 core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "placed %-50s %-3s at %9.2f %9.2f" $name $orientation $x $y]
}

# buffer SRAMs, bank 0 first by name
set buffer [macros_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
if {[llength $buffer] != 2} {
    error "expected 2 buffer SRAMs, found [llength $buffer]"
}
set master [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]
set buffer_x [expr {$centre_x - $buffer_width / 2.0}]
set north_y [expr {$core_y1 - $buffer_height}]
set south_y $core_y0
place_on_grid [lindex $buffer 0] $buffer_x $north_y R0
place_on_grid [lindex $buffer 1] $buffer_x $south_y MX

# lane SRAM
set lanes [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $lanes] != 1} {
    error "expected one lane SRAM, found [llength $lanes]"
}
set master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set band_centre [expr {($south_y + $buffer_height + $north_y) / 2.0}]
place_on_grid [lindex $lanes 0] [expr {$centre_x - $lane_width / 2.0}] [expr {$band_centre + $lane_lift}] R0

foreach name [concat $buffer $lanes] {
    [$block findInst $name] setPlacementStatus FIRM
}
