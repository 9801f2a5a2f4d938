# ==============================================================================
# dont_use.tcl: the flow's barred cells, before the floorplan's resizing
# ==============================================================================

# The floorplan stage resizes cells without reading the barred list.
set_dont_use $::env(DONT_USE_CELLS)
