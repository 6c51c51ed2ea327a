# Synthesis of packet_buffer for the flow and for the equivalence check
# Words: output folder, constraints, source list file

lassign $argv out_dir sdc_file source_list

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Slow corner libraries, macros last
set vts {R L}
set cell_libs {}
foreach vt $vts {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# Cells the flow must not get
# Every flip-flop left over has a scan twin (DFFHQNx* to SDFHx*), which the
# floorplan swaps in. Latches, negative-edge and set/reset flops have none.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF*
}

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist is the same at any thread count
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

set sources {}
set list_channel [open $source_list r]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_channel
read_rtl -top packet_buffer {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/packet_buffer.v
