# Balance of the three trunk branches

# The centre tree is the deepest, so the port band and macro row branches
# get buffers ahead of their trunks until the means of their sinks meet the
# centre's. Whichever branch is latest sets the target.
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Branch heads: the loads of the root buffer
set heads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins trunk_root*/Y]] -filter "direction == input"] {
  if {[regexp {^trunk_(port|macro|centre)} [get_full_name $pin] -> branch]} {
    dict set heads $branch $pin
  }
}

# Sinks of each branch
set branches {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set branch [trunk_branch $pin]
  if {$branch ne ""} {
    dict lappend branches $branch $pin
  }
}

estimate_parasitics -placement
set means {}
dict for {branch sinks} $branches {
  dict set means $branch [mean_arrival $sinks $corner clk]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {branch sinks} $branches {
  set head [dict get $heads $branch]
  lassign [[sta::sta_to_db_inst [$head instance]] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  # The trunk buffers are dont_touch, which would refuse a buffer ahead of them
  unset_dont_touch [$head instance]
  lassign [pad_clock_branch [list $head] $sinks clk $corner $target BUFx4_ASAP7_75t_SL $location trunk_${branch}_delay] chain arrival
  set_dont_touch [$head instance]
  utl::info FLW 985 [format "clock trunks: %s branch of %d sinks from %.1f to %.1f ps with %d delay buffers, against %.1f ps (%s)" \
    $branch [llength $sinks] [dict get $means $branch] $arrival [llength $chain] $target $corner]
}
