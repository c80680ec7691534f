# ============================================================================
# supply_rc.tcl : resistance of the M8 and M9 supply mesh
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
