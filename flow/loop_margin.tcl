# Head loop margin for the repair after placement

source $::env(HOOK_DIR)/padding.tcl

# The link macros' read inputs end the head loop, which lost about 70 ps
# between placement and the routed layout on route-26 (clock skew and
# detours). The repair after placement therefore meets them with this
# much in hand, and checks.tcl takes it off again before the summary.
set ::loop_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_link_memory*u_macro] -filter "name == rclk"]
set_clock_uncertainty -setup [expr {28 + $::env(LOOP_SETUP_MARGIN)}] $::loop_clock_pins
utl::info FLW 986 "head loop: [llength $::loop_clock_pins] link macro read clocks met with $::env(LOOP_SETUP_MARGIN) ps in hand"
