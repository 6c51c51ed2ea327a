# Open nets, and the routed database before fill cells

# Detailed routing can stop after a few rounds with nets still open in the
# crowded centre. A second call goes on from the routed state. Where nets
# stay open, the layout still goes on to fill and GDS, so that sign-off can
# report all of its faults, and route_open.txt makes make signoff fail.
set open_report $::env(RESULTS_DIR)/route_open.txt
file delete $open_report
if {![design_is_routed]} {
  detailed_route {*}$::all_args
}
if {![design_is_routed]} {
  set report [open $open_report w]
  puts $report "detailed routing left nets open"
  close $report
  utl::warn FLW 990 "detailed routing left nets open; the layout goes on to GDS for sign-off to judge"
  write_def $::env(RESULTS_DIR)/route.def
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

# Repair on the routed layout, which routes the changed nets again
source $::env(HOOK_DIR)/eco.tcl
if {![design_is_routed]} {
  set report [open $open_report w]
  puts $report "detailed routing left nets open after the repair on the routed layout"
  close $report
  utl::warn FLW 991 "nets open after the repair on the routed layout; the layout goes on to GDS for sign-off to judge"
}

write_def $::env(RESULTS_DIR)/route.def
