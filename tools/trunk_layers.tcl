# Clock trunks on M5 to M7, by the layout tool's own per-net layer range

foreach net $trunks {
  set_net_routing -layers M5-M7 [get_nets -quiet [$net getName]]
}
utl::info FLW 981 "clock trunks: [llength $trunks] nets kept on M5 to M7"
