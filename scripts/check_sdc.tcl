# A stand-alone SDC must load with the final netlist alone, without a message

suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design packet_buffer

set sdc $::env(SDC)
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "SDC CHECK FAILED: $sdc does not load: $error"
  exit 1
}
if {[string trim $messages] ne ""} {
  puts $messages
  puts "SDC CHECK FAILED: $sdc gives messages as it loads"
  exit 1
}

# No register without a clock, no port without a delay, no loop. Registers
# behind a clock gate whose test enable is held at 1 get no clock edge in
# OpenSTA, so the shift mode leaves them unconstrained here. Their count is
# printed and not judged.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
if {[string trim $setup] ne ""} {
  puts $setup
  puts "SDC CHECK FAILED: check_setup reports on $sdc"
  exit 1
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {![regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  set count 0
}
puts "unconstrained endpoints: $count"

puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "$sdc loads with [file tail $::env(NETLIST)] alone"
