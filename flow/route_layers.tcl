# Routing capacity and clock trunk layers, before global routing

# The platform holds back a quarter of every layer from global routing.
# Against that the crossbar and aligner logic between the macro rows
# overflowed by some 45,000 tracks, while only one gcell edge lacked real
# tracks, so global routing gets the whole of each layer and detailed
# routing finds its own way through the crowded gcells.
set_global_routing_layer_adjustment M2-M7 0

# Clock trunks
# OpenROAD has a layer range for all clock nets alone, which would take
# every register's clock pin up to M5, so the trunks get theirs from a
# script of the tool's own where it has one.
source $::env(HOOK_DIR)/clock_nets.tcl
set trunks [clock_trunk_nets]
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
  source $::env(TRUNK_LAYERS_TCL)
}

# Fixed cells keep no padding
source $::env(HOOK_DIR)/padding.tcl
