# SCAN FLOPS
# The flow's scan_replace does not work on this kit, so the swap is done on the database.
source $::env(PROJECT_ROOT)/flow/scripts/scan_lib.tcl
scan::replace_flops
scan::stitch 0
