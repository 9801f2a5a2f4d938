# ==============================================================================
# handoff_model.tcl: Liberty timing view of one mode at one corner
# ==============================================================================

set_thread_count $::env(THREADS)

# One corner's libraries only, because with several loaded every view takes
# the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# The hand-off constraints propagate the clocks themselves.
read_sdc $::env(MODE_SDC)
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name mse $::env(MODEL_LIB)
