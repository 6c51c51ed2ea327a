# Head loop paths of a placed database at SS, ideal clocks, with the flow's
# wire estimate: worst path into the link macros' read inputs from the link
# macros, from the head state macro and from anywhere

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set links [get_cells -hierarchical *u_link_memory*u_macro]
set state [get_cells -hierarchical *u_head_state*u_macro]
set link_inputs [get_pins -of_objects $links -filter "direction == input && (name =~ raddr* || name == ren_in)"]
puts "=== link to link"
report_checks -from [get_pins -of_objects $links -filter "direction == output"] -to $link_inputs -digits 1
puts "=== state to link"
report_checks -from [get_pins -of_objects $state -filter "direction == output"] -to $link_inputs -digits 1
puts "=== any to link"
report_checks -to $link_inputs -digits 1
