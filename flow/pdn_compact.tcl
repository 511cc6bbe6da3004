# Power grid of photinia-compact: release 1.0's grid on the 2048x64 buffer SRAMs

# supply nets of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring joins the pads' core supply bus, which runs through
# every pad by abutment and is fed by the six VDD and six VSS pads. The ring
# is 12 um wide; its TopMetal2 sides keep 5 um between VDD and VSS, the
# kit's rule TM2.bR for lines over 5 um wide running over 50 um side by side.
# TopMetal1 has no such rule and keeps 3 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} -spacings {3.0 5.0} \
    -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# Metal5 straps cross them and join the TopMetal1 straps above. Metal5
# stays off the logic, where the read bus needs its tracks.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
