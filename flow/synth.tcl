# Synthesis with each module mapped on its own, then flattened

# ABC recovers area on every path up to the longest one it sees. Run on the
# flat design, the estimators' deepest cones set that bound for the whole
# chip, and the adders of the lane, the CIC and the NCO came out as ripple
# carries. With SYNTH_HIERARCHICAL each module gets its own bound, and the
# flattening below gives the same instance names as a flat run.
source $::env(SCRIPTS_DIR)/synth.tcl

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
