# Trunk rules, APB clock delay, both modes, scan enable tree and timing repair

source $::env(HOOK_DIR)/layout_report.tcl

# Tap balance
if {[llength [get_cells -quiet trunk_root*]]} {
  source $::env(HOOK_DIR)/trunk_balance.tcl
}

# Trunk rule
set trunks [clock_trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 980 "clock trunks: [llength $trunks] nets with double spacing"

# APB clock delay
source $::env(HOOK_DIR)/apb_clock.tcl

# Port budgets now count from the mean arrival of the built tree, in both
# modes
source $::env(HOOK_DIR)/modes.tcl
estimate_parasitics -placement

# Scan chains in order by clock leaf, ahead of the repairs
source $::env(HOOK_DIR)/scan_order.tcl

# Scan enable tree
source $::env(HOOK_DIR)/scan_enable.tcl
detailed_placement
estimate_parasitics -placement

# Setup in the mission mode at SS, hold in both modes at SS and FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_layout cts
write_def $::env(RESULTS_DIR)/cts.def
