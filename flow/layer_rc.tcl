# ==============================================================================
# layer_rc.tcl: resistance of the supply layers M8 and M9
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
