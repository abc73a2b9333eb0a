# ============================================================================
# top_final_pre.tcl : resistance of the upper straps for the drop estimate
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. These are the extraction rules' figures, ohms per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
