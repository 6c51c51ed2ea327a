# Packet buffer, scan shift (ps, fF)

# Clocks
# The tester drives one shift clock into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk pclk}]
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

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$tester -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds or strobes them at the shift rate.
set functional_inputs [get_ports {ingress_valid ingress_queue[*] ingress_data[*] ingress_chunk_valid[*] ingress_start[*] ingress_end[*] ingress_bytes[*] scheduler_dequeue_valid scheduler_dequeue_queue[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {ingress_ready egress_* scheduler_dequeue_ready scheduler_enqueue_* apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$tester -max 4000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 4000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# Resets
# Each reset port feeds only the two-flop synchronizer of its own clock, so it
# is asynchronous here too. The input delay only gives the timer a start.
set_input_delay {*}$tester 0 [get_ports {rst_n presetn}]
# Both resets reach their synchronizers within one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets are asynchronous to the shift clock, so they have no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]
