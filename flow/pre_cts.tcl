# ==============================================================================
# pre_cts.tcl: clock wire estimate for the tree builder
# ==============================================================================

# The platform estimates clock wires at M1-like resistance. The trees are
# routed on M5 to M7, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
