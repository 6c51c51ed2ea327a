# Timing model of the final layout at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# This corner's cells alone, since with two corners in one session the fast
# model gets the slow corner's clock to output
suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# Mode func without input drivers, since a driving cell would count into
# every arc of the model and again at the top
read_sdc $::env(MODEL_SDC)
puts "worst setup slack at $corner: [format %.1f [sta::worst_slack -max]] ps"
puts "worst hold slack at $corner: [format %.1f [sta::worst_slack -min]] ps"

write_timing_model -library_name packet_buffer_$corner -cell_name packet_buffer $::env(TIMING_MODEL)
