# Power grid: M1 and M2 rails, M8 and M9 straps, macro grids from M4 up

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails climb to the M9 straps in via stacks, since M2 and M8 run parallel.
# M8 straps run only over the macros, since across the rows they would cut
# the stacks of the other supply. Each supply has an M9 strap every 5.4 um, so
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
# which meet the M9 straps of the core grid. The grids start at the halo, so
# the first M5 strap pair stands 1 um inside the macro. One in the halo
# hemmed in the pins of the link macros. The data macros get half the straps
# of the link macros, since M6 over them is the only horizontal layer left to
# the crossbar wires. The M8 straps are 0.544 um wide, because a via stack
# under a wider strap leaves an M6 pad taller than the 0.64 um that the
# rules allow.
define_pdn_grid -macro -cells fakeram_256x128 -name data_macros -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.6 -pitch 5.76 -offset 2.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_stripe -grid data_macros -layer M8 -width 0.544 -spacing 2.0 -pitch 11.2 -offset 1.0
add_pdn_connect -grid data_macros -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid data_macros -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -macro -cells fakeregfile_128x64 -name link_macros \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid link_macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.0 -offset 2.0
add_pdn_connect -grid link_macros -layers {M4 M5}
add_pdn_stripe -grid link_macros -layer M8 -width 0.544 -spacing 2.0 -pitch 5.6 -offset 1.0
add_pdn_connect -grid link_macros -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid link_macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# The state macros draw about 7 mW each on 6 um of width, and with the link
# macros' straps the tail state macro dropped 52.7 mV (7.5%). Their grid has
# three times the M5 straps and twice the M8 straps.
define_pdn_grid -macro -cells fakeregfile_32x46 -name state_macros \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid state_macros -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.6
add_pdn_connect -grid state_macros -layers {M4 M5}
add_pdn_stripe -grid state_macros -layer M8 -width 0.544 -spacing 0.576 -pitch 2.24 -offset 0.5
add_pdn_connect -grid state_macros -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid state_macros -layers {M8 M9} -cut_pitch {0.114 0.114}
