# ============================================================================
# scan_joined_chains.sed : bank netlist with chain 0 run on into chain 1
# ============================================================================
s/\.Y(scan_out\[0\])/.Y(scan_joined)/
s/assign scan_out\[0\] = \(.*\);/assign scan_joined = \1;/
s/(scan_in\[1\])/(scan_joined)/
