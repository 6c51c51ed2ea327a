# Datapath slices by column

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# The regions are inclusive, which is meant to let other cells in, but the
# placer keeps them out. Each strip is therefore only as deep as its
# registers need at this fill, since strips of 30 um stayed three quarters
# empty and pushed the rest of the logic together.
set ::fill 0.6
set ::row_height 0.27
set port_band 3.5

# Slice c spans column c's two macros and the channel between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {g_column\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> column]} continue
  set box [$inst getBBox]
  if {![dict exists $slices $column]} {
    dict set slices $column [list [$box xMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $slices $column] left right top
    dict set slices $column [list [expr {min($left, [$box xMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 930 "expected 8 data columns, found [dict size $slices]"
}

# Members of each slice, by register name
# Chunk c of a beat is written to column c and leaves on the pins of chunk
# group c, which stand above that column. Left alone, the placer drew the
# stage-2 data and the read-ahead buffers of every column into one mass at
# the centre, so every column's write and read data ran across the width and
# down into its channel through one crowded mouth. Each column's read-ahead
# levels now keep to a strip low, next to the column's channel, and its
# stage-2 and skid data to a strip high, under the port band. The rotator and
# aligner muxes between them are free, so only the rotation wires cross the
# width.
#
# The read-ahead counts and requests stay free. They close a loop through
# the aligner's plan in one cycle, which missed by 104 ps on the global
# routes with them in the strips of the outer columns (trial r16a), against
# 99 ps from other paths with them free (trial f2). Free, they also left
# global routing 9,632 tracks over 115% against 12,896 (trial f1).
set read_pattern {^u_unpacker\.g_column\[(\d+)\]\.u_column\.g_level\[}
set stage_pattern {^u_packer\.(stage_data|u_port\.skid_data)\[(\d+)\]}
set read_members {}
set stage_members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $read_pattern $name -> column]} {
    dict lappend read_members $column $inst
  } elseif {[regexp $stage_pattern $name -> register bit]} {
    dict lappend stage_members [expr {$bit / 128}] $inst
  }
}

# Depth of a slice at the fill, in whole rows
proc slice_depth {members width} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set depth [expr {$area / $::fill / ($width / double($dbu))}]
  expr {round($::row_height * ceil($depth / $::row_height) * $dbu)}
}

proc slice_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [llength $members]
}

# Strips start and end on row edges, so that every row of a strip is whole
set halo [expr {round(($::env(MACRO_ROWS_HALO_Y) + 0.5) * $dbu)}]
set core_top [$core yMax]
set core_bottom [$core yMin]
set row [expr {round($::row_height * $dbu)}]
proc row_above {y} {
  expr {$::strip_base + $::strip_row * int(ceil(($y - $::strip_base) / double($::strip_row)))}
}
proc row_below {y} {
  expr {$::strip_base + $::strip_row * int(floor(($y - $::strip_base) / double($::strip_row)))}
}
set ::strip_base $core_bottom
set ::strip_row $row
dict for {column span} $slices {
  lassign $span left right macro_top
  set members {}
  if {[dict exists $read_members $column]} {
    set members [dict get $read_members $column]
  }
  set bottom [row_above [expr {$macro_top + $halo}]]
  set top [expr {$bottom + [slice_depth $members [expr {$right - $left}]]}]
  set count [slice_region "read_$column" [list $left $bottom $right $top] $members]

  set members {}
  if {[dict exists $stage_members $column]} {
    set members [dict get $stage_members $column]
  }
  set top [row_below [expr {$core_top - round($port_band * $dbu)}]]
  set bottom [expr {$top - [slice_depth $members [expr {$right - $left}]]}]
  set stage_count [slice_region "stage_$column" [list $left $bottom $right $top] $members]
  utl::info FLW 931 "column $column: $count read-ahead and $stage_count stage registers in its slice"
}
