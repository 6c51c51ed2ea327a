# Pin placement by query: north buses in the neighbour's chunk order, control on the west

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Track grids of the pin layers, from the platform's make_tracks
# Hooks run inside a procedure, so the tables the procedures share are global
set ::pin_track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set ::pin_track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_size {M4 {0.2 0.024} M5 {0.024 0.2} M6 {0.2 0.032} M7 {0.032 0.2}}

proc on_track {layer position} {
  set offset [dict get $::pin_track_offset $layer]
  set pitch [dict get $::pin_track_pitch $layer]
  expr {$offset + $pitch * round(($position - $offset) / $pitch)}
}

proc bit_range {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# North edge order
set ::chunk_fields {
  data 128
  chunk_valid 1
  start 1
  end 1
  bytes 4
}
set north {}
proc chunk_group {chunk} {
  set names {}
  foreach direction {ingress egress} {
    dict for {field width} $::chunk_fields {
      set low [expr {$chunk * $width}]
      lappend names {*}[bit_range ${direction}_$field $low [expr {$low + $width - 1}]]
    }
  }
  return $names
}
for {set chunk 0} {$chunk < 4} {incr chunk} {
  lappend north {*}[chunk_group $chunk]
}
set centre_west [concat \
  ingress_valid [bit_range ingress_queue 0 4] ingress_ready \
  egress_valid [bit_range egress_queue 0 4] \
  scheduler_dequeue_valid [bit_range scheduler_dequeue_queue 0 4] scheduler_dequeue_ready]
set centre_east [concat \
  scheduler_enqueue_valid [bit_range scheduler_enqueue_queue 0 4] [bit_range scheduler_enqueue_bytes 0 13]]
lappend north {*}$centre_west clk {*}$centre_east
for {set chunk 4} {$chunk < 8} {incr chunk} {
  lappend north {*}[chunk_group $chunk]
}

# The clock lands on the middle slot, which the outline put on an M5 track
set clock_slot [lsearch -exact $north clk]
set slots [llength $north]
set corner_keepout 4.0
set centre [expr {($die_left + $die_right) / 2.0}]
set slot_pitch [expr {($die_right - $die_left - 2.0 * $corner_keepout) / ($slots - 1)}]
if {$clock_slot != ($slots - 1) / 2} {
  utl::error FLW 910 "clk is slot $clock_slot of $slots on the north edge, not the middle one"
}

set slot 0
foreach name $north {
  set layer [expr {($slot - $clock_slot) % 2 == 0 ? "M5" : "M7"}]
  set x [on_track $layer [expr {$centre + ($slot - $clock_slot) * $slot_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  incr slot
}

# West edge, south to north above the data macro row: APB and its clock and
# reset, then the core reset, scan enable and the scan pairs, chain 0 first
# beside the APB registers that begin it
set west [concat \
  [bit_range apb_pwdata 0 31] [bit_range apb_paddr 0 11] \
  apb_psel apb_penable apb_pwrite pclk presetn apb_pready apb_pslverr \
  [bit_range apb_prdata 0 31]]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 0} {
    lappend west rst_n scan_en
  }
}

set west_bottom [expr {$die_bottom + 96.0}]
set west_top [expr {$die_top - 8.0}]
set west_pitch [expr {($west_top - $west_bottom) / ([llength $west] - 1)}]
set slot 0
foreach name $west {
  set layer [expr {$slot % 2 == 0 ? "M4" : "M6"}]
  set y [on_track $layer [expr {$west_bottom + $slot * $west_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $die_left $y] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  incr slot
}

# Every port must have found its place
set placed [concat $north $west]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    utl::error FLW 911 "port [get_name $port] has no place in the pin plan"
  }
}
utl::info FLW 912 "pins: [llength $north] north, [llength $west] west"
