# Settings of the clock tree, routing and final stages, on top of those of synthesis and placement.
# The stages after placement read this file, so a change here reruns only them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The flow's metrics reports take minutes a stage at this size (its power report most); the
# project's own scripts and sign-off give the figures.
export SKIP_REPORT_METRICS  = 1

# CLOCK TREE
export PRE_CTS_TCL          = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
# The SDC is sourced again after the tree and timing repaired there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC          = $(PROJECT_ROOT)/constraints/pearlite_dtu_func.sdc
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

# ROUTING
# The kit's technology LEF has no antenna rules and no diode cell; the flow's repair stopped on that.
export SKIP_ANTENNA_REPAIR  = 1

# FINAL REPORT
# Sign-off analyses the drop from the package bumps; the flow's own analysis from every strap is left out.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
