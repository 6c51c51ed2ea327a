# Block abstract of the final layout

set_thread_count $::env(THREADS)
read_db $::env(FINAL_ODB)

# Every layer the block uses is blocked over the whole outline, so the top
# reaches the block at its pins only
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
