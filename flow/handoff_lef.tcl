# ==============================================================================
# handoff_lef.tcl: LEF abstract of the routed block
# ==============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_ODB)

# Every routing layer that the block uses is blocked over the whole die, so
# the top routes nothing across the block and reaches its pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
