# Delay at the APB clock root, so that the shift clock reaches both trees together

# In scan shift one tester clock drives clk and pclk. The pclk tree is a few
# levels deep against the ten of clk, so its registers would see the shift
# edge some 230 ps early, and the register handshake and the APB read data
# would miss hold. Buffers of the tree's own kind at the pclk port bring the
# mean arrival of its registers to that of clk at every corner alike.
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set location [list [expr {[$port_box xCenter] / double($dbu) + 2.0}] [expr {[$port_box yCenter] / double($dbu)}]]

estimate_parasitics -placement
set target [mean_register_arrival clk $corner]
set apb_sinks [clock_sink_pins pclk]
set root_loads [get_pins -of_objects [get_nets pclk] -filter "direction == input"]
lassign [pad_clock_branch $root_loads $apb_sinks pclk $corner $target BUFx2_ASAP7_75t_SL $location apb_clock_delay] chain arrival
utl::info FLW 983 [format "pclk root: %d delay buffers, registers at %.1f ps against %.1f ps for clk (%s)" \
  [llength $chain] $arrival $target $corner]
