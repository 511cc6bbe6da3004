# The kit's whole DRC deck on the derivative photinia-compact's GDS: main and extra rules.
# Stand-alone, so that no build configuration can turn the extra rules off;
# run by `make drc-extra VARIANT=compact`, with --only drc and never --release
# (a release leaves the extra rules out above 10,000 cells).
include = "signoff/photinia.limits.toml"
name = "photinia-compact-drc"
design = "design_compact.json"

# another build's results: -D results=PATH
[vars]
results = "build/compact/flow/results/ihp-sg13g2/photinia/base"

[files]
odb = "$results/6_final.odb"
gds = "$results/photinia.gds"

# the kit's SRAMs, black boxes to the deck
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
