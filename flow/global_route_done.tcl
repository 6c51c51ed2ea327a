# Clock balance on the global routes, then the stage summary and database

source $::env(HOOK_DIR)/layout_report.tcl

# Both modes
# The stage starts from the mission constraints that the tree step wrote.
source $::env(HOOK_DIR)/modes.tcl
estimate_parasitics -global_routing

# Clock balance
# The leaf nets of the tree run on M2 to M4, which the tree's estimate on M5
# does not see, and skew grew from 64 to 96 ps on the global routes. Where
# the tool has a repair for a standing tree, it goes here, and setup and hold
# are repaired again behind it.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  global_route -start_incremental
  source $::env(CLOCK_BALANCE_TCL)
  estimate_parasitics -global_routing
  source $::env(HOOK_DIR)/scan_enable.tcl
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_balance.rpt
  estimate_parasitics -global_routing
}

report_layout grt
write_def $::env(RESULTS_DIR)/grt.def
