# CI: global placement legalized as it stands, for the floorplan and scan check
read_db $::env(PHOTINIA_ODB)
detailed_placement
check_placement
write_db $::env(PHOTINIA_LEGAL_ODB)
