export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME          = pearlite_dtu
export DESIGN_NICKNAME      = pearlite_dtu
export PLATFORM             = asap7
export VERILOG_FILES        = $(shell cat $(PROJECT_ROOT)/flow/rtl_files.txt | sed 's|^|$(PROJECT_ROOT)/|')
export SDC_FILE             = $(PROJECT_ROOT)/constraints/pearlite_dtu_func.sdc
export FLOW_SDC             = $(SDC_FILE)

# MACROS
FAKERAMS = fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS      = $(foreach m,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY      = fake.*

# CORNERS
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The ECO also repairs hold at TT (CORNERS = slow typ fast on its command line).
export TYP_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND   = slang
# No implicit memory inference: every unpacked array is a register array. The tracker's per-message
# arrays are read at all 32 entries at once; taken for memories, synthesis widened them to two words of
# 16 entries and named their flip-flops by half and flat bit (length[0][0..319]), so the sign-off's
# reading of the RTL, which names them by entry, could not pair them (run r19's rtl report). No array of
# the design is meant as an inferred memory: its 17 SRAMs are macros. Run r21 checked the floorplan
# netlist of this setting: rtl passes, 6 of 6 items, with the RTL unchanged.
export SYNTH_SLANG_ARGS     = --no-implicit-memories
# SLVT cells are loaded only from the ECO on (ECO_VT in the Makefile): with their Liberty loaded,
# synthesis mapped another netlist (79,126 cells against 79,784) although they were barred.
export ASAP7_USE_VT         = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE       =
# The flow's area script maps for delay (map -B 0.9 after choices): at synthesis it gave +22 ps
# worst slack on core_clk against -81 ps with the speed script, at 0.5% less area.
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_HIERARCHICAL   = 0

# FLOORPLAN
# The outline is fixed at netlist freeze: run r16's die and core, which the flow had sized at 52% of
# the frozen netlist with an aspect ratio of 1.513 and 2 um margins (45,533 um2 of die). A change after
# freeze then moves no macro or pin, and both revisions share one outline.
export DIE_AREA             = 0 0 174.158 261.449
export CORE_AREA            = 2 2 172.158 259.449
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export IO_CONSTRAINTS       = $(PROJECT_ROOT)/flow/scripts/io_constraints.tcl
export PDN_TCL              = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_SYNTH_TCL       = $(PROJECT_ROOT)/flow/scripts/synth_post.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scripts/floorplan_post.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/place_post_skip_io.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_post_detail.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The improver moved a completion port flop out of its region (DPL-0008).
export ENABLE_DPO           = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# REPAIR
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0
export SKIP_REPORT_METRICS  = 0
