# Mission and scan shift modes at both corners, for repair and reports

# The first mode that is named takes over the default one and drops its
# constraints, so the mission constraints are read again under it.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift mode
# Its scenes reuse the libraries that the flow read for each corner.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
