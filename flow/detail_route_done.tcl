# Open nets, and the routed database before fill cells

# Detailed routing can stop after a few rounds with violations or open nets
# in the crowded centre. Further calls go on from the routed state, as long
# as each leaves fewer violations. Where nets stay open, the layout still
# goes on to fill and GDS, so that sign-off can report all of its faults,
# and route_open.txt makes make signoff fail.
proc route_until_clean {max_calls} {
  set left [detailed_route_num_drvs]
  for {set call 1} {$call <= $max_calls && ($left > 0 || ![design_is_routed])} {incr call} {
    detailed_route {*}$::all_args
    utl::info FLW 992 "detailed routing, further call $call: [detailed_route_num_drvs] violations, $left before"
    if {[detailed_route_num_drvs] >= $left && [design_is_routed]} {
      break
    }
    set left [detailed_route_num_drvs]
  }
}

set open_report $::env(RESULTS_DIR)/route_open.txt
file delete $open_report
route_until_clean 3
if {![design_is_routed]} {
  set report [open $open_report w]
  puts $report "detailed routing left nets open"
  close $report
  utl::warn FLW 990 "detailed routing left nets open; the layout goes on to GDS for sign-off to judge"
  write_def $::env(RESULTS_DIR)/route.def
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

# Repair on the routed layout, which routes the changed nets again. Its
# last call can stop with violations left, which a further call clears
# (route-27).
source $::env(HOOK_DIR)/eco.tcl
route_until_clean 3
if {![design_is_routed]} {
  set report [open $open_report w]
  puts $report "detailed routing left nets open after the repair on the routed layout"
  close $report
  utl::warn FLW 991 "nets open after the repair on the routed layout; the layout goes on to GDS for sign-off to judge"
}

write_def $::env(RESULTS_DIR)/route.def
