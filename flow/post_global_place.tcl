# ==============================================================================
# post_global_place.tcl: clock roots and scan chains after global placement
# ==============================================================================

# Pins are placed by the floorplan, so the flow skips its first global
# placement and the chains are stitched after this one.
source $::env(MSE_ROOT)/flow/clock_roots.tcl
source $::env(MSE_ROOT)/flow/scan_stitch.tcl
