# Trunk rules, port budgets on the built tree, and timing repair at both corners

source $::env(HOOK_DIR)/layout_report.tcl

# Trunk rule
set trunks [clock_trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 980 "clock trunks: [llength $trunks] nets with double width and spacing"

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at SS, hold at SS and FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_layout cts
write_def $::env(RESULTS_DIR)/cts.def
