# ============================================================================
# final_report.tcl : wire resistance of the top's M8 and M9 power straps
# ============================================================================

# The platform's setRC.tcl gives M8 and M9 no resistance, and the final
# report's static drop analysis then stops (PSM-0021). The values, in ohm
# per um, are those that the sign-off tool's notes ('signoff help closing',
# asap7) give for the two layers; sign-off's own drop check does not read
# them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
