# Extraction for flow/final_eco.tcl, in an openroad process of its own
#
# Reads the written database PHOTINIA_EXTRACT_ODB, extracts it with the
# kit's rules at nominal capacitance and writes PHOTINIA_EXTRACT_SPEF.
# The corners' capacitance factors are applied by the caller. Nothing is
# written back to the database.
foreach name {PHOTINIA_EXTRACT_ODB PHOTINIA_EXTRACT_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "final ECO extraction: $name is not set"
    }
}
read_db $::env(PHOTINIA_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PHOTINIA_EXTRACT_SPEF)
puts "final ECO extraction: wrote $::env(PHOTINIA_EXTRACT_SPEF)"
