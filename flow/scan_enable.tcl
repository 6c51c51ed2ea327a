# Scan enable tree

# Both modes hold scan_en by case analysis, and repair leaves the loads of
# such a port as they are. The case analysis is lifted for one repair of
# slew and load, so that the tree below scan_en is sized like any other net,
# and is set again behind it.
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
