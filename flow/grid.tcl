# Power grid: M1 and M2 rails, M8 and M9 straps, macro grids from M4 up

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails climb to the M9 straps in via stacks, since M2 and M8 run parallel.
# M8 straps run only over the macros: across the rows they would cut the
# stacks of the other supply. Each supply has an M9 strap every 5.4 um, so
# that the 6 um state macros meet both. The cut pitch keeps the upper vias
# apart as the ASAP7 rules want.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 2.3 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Macro grids
# M5 straps cross each macro's M4 supply pins and stack up to M8 straps,
# which meet the M9 straps of the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_stripe -grid macros -layer M8 -width 0.8 -spacing 2.0 -pitch 5.6 -offset 1.0
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
