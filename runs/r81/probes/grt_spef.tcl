# Probe of run r81 (runs/README.rst section 2.62), run by the flow's 'run' target with RUN_SCRIPT; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing -spef_file /var/cache/l2c-work/diag/grt.spef
puts "diag: written"
