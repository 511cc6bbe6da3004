# SRAM placement from the data flow

# The eight buffer SRAMs stand in four rows of two, either side of a
# vertical spine that carries the read bus. Two rows lie along the north
# edge and two along the south, with a channel between the rows of each
# pair for the outer row's read registers. The lane SRAMs sit in the
# centre band, lane 0 west of the spine and lane 1 east of it.
set spine 250.0
set channel 80.0
set lane_lift 20.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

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

# buffer SRAMs: bank 0 along the north edge, bank 1 along the south
set buffer [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $buffer] != 8} {
    error "expected 8 buffer SRAMs, found [llength $buffer]"
}
set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]

set west_x [expr {$centre_x - $spine / 2.0 - $buffer_width}]
set east_x [expr {$centre_x + $spine / 2.0}]
set north_outer_y [expr {$core_y1 - $buffer_height}]
set north_inner_y [expr {$north_outer_y - $channel - $buffer_height}]
set south_outer_y $core_y0
set south_inner_y [expr {$core_y0 + $buffer_height + $channel}]

# SRAM k of a bank: 0 and 1 in the inner row, 2 and 3 in the outer row,
# even ones west. Pins are on the bottom edge in R0, so the north rows
# stay R0 and the south rows are mirrored (MX) to face the centre.
set slots [list \
    [list $west_x $north_inner_y R0] [list $east_x $north_inner_y R0] \
    [list $west_x $north_outer_y R0] [list $east_x $north_outer_y R0] \
    [list $west_x $south_inner_y MX] [list $east_x $south_inner_y MX] \
    [list $west_x $south_outer_y MX] [list $east_x $south_outer_y MX]]
foreach name $buffer slot $slots {
    place_on_grid $name {*}$slot
}

# lane SRAMs: pins down, just above the band's centre line
set lanes [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set band_centre [expr {($south_inner_y + $buffer_height + $north_inner_y) / 2.0}]
set lane_y [expr {$band_centre + $lane_lift}]
set west_lane [list [expr {$centre_x - $spine / 2.0 - $lane_width}] $lane_y R0]
set east_lane [list [expr {$centre_x + $spine / 2.0}] $lane_y R0]

# A single lane goes east of the spine, on the data's way from the read bus
# to the estimators and host transmit at the east pads. That also balances
# the halves better than the west side, where the receiver sits.
if {[llength $lanes] == 1} {
    set lane_slots [list $east_lane]
} elseif {[llength $lanes] == 2} {
    set lane_slots [list $west_lane $east_lane]
} else {
    error "expected one or two lane SRAMs, found [llength $lanes]"
}
foreach name $lanes slot $lane_slots {
    place_on_grid $name {*}$slot
}

foreach name [concat $buffer $lanes] {
    [$block findInst $name] setPlacementStatus FIRM
}
