# Routed database, before fill cells

write_def $::env(RESULTS_DIR)/route.def
