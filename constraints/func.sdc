# Packet buffer, mission mode (ps, fF)

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ingress
set ingress_inputs [get_ports {ingress_valid ingress_queue[*] ingress_data[*] ingress_chunk_valid[*] ingress_start[*] ingress_end[*] ingress_bytes[*]}]
set_input_delay {*}$core -max 425 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 375 [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]

# Egress
set egress_outputs [get_ports {egress_valid egress_queue[*] egress_data[*] egress_chunk_valid[*] egress_start[*] egress_end[*] egress_bytes[*]}]
set_output_delay {*}$core -max 375 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Scheduler
set scheduler_inputs [get_ports {scheduler_dequeue_valid scheduler_dequeue_queue[*]}]
set scheduler_outputs [get_ports {scheduler_dequeue_ready scheduler_enqueue_valid scheduler_enqueue_queue[*] scheduler_enqueue_bytes[*]}]
set_input_delay {*}$core -max 515 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 515 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports idle in mission mode but still reach chain ends. Chain 0 begins
# in the APB registers, so its input belongs to pclk and the rest to clk.
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 470 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
# Each reset port feeds only the two-flop synchronizer of its own clock, so it
# is asynchronous. The input delay only gives the timer a start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n reaches its synchronizer within one core period
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn reaches its synchronizer within one APB period
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous to pclk, so it has no hold check
set_false_path -hold -from [get_ports presetn]

# Crossings
# APB requests and acknowledges cross through two-flop synchronizers, and the
# words they qualify stay still while the handshake is up.
# APB to core: a word arrives within one core period, before the synchronized strobe reads it
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core: unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: the same bound for the acknowledge and the read data
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB: unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
