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
# BUFx12f alone: with BUFx8 and BUFx4f in the list the builder characterised on BUFx8, and the
# register tree spread over 102 ps at SS (r11); on the same placement BUFx12f alone gave 61 ps.
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

# REPAIR AFTER THE TREE
# Routed and extracted, r11 lost 40 to 50 ps of setup, and 14 ps of hold on two scan inputs, against
# the estimates that the repairs after the tree and global routing work from. Ten pins came out 13%
# over the slew limit.
export SETUP_SLACK_MARGIN   = 20
export HOLD_SLACK_MARGIN    = 15
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# ROUTING
# The kit's technology LEF has no antenna rules and no diode cell; the flow's repair stopped on that.
export SKIP_ANTENNA_REPAIR  = 1

# FINAL REPORT
# Sign-off analyses the drop from the package bumps; the flow's own analysis from every strap is left out.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
