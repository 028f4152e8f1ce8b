# SCAN CHAINS BY PLACEMENT
source $::env(PROJECT_ROOT)/flow/scripts/scan_lib.tcl
scan::stitch 1
