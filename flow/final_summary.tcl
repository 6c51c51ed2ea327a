# Final summary on extracted wires, with the parasitics given to each corner

source $::env(HOOK_DIR)/layout_report.tcl

foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_layout final
