SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   ?= 8
BUILD          := build
STAMPS         ?= $(BUILD)/stamps
FLOW_WORK      ?= $(CURDIR)/$(BUILD)/flow
RESULTS        := $(FLOW_WORK)/results/asap7/pearlite_dtu/base
REPORTS        := $(FLOW_WORK)/reports/asap7/pearlite_dtu/base
LOGS           := $(FLOW_WORK)/logs/asap7/pearlite_dtu/base

RTL_FILES      := $(shell cat flow/rtl_files.txt)
SDC_FILES      := $(wildcard constraints/*.sdc)
FLOW_CONFIG    := flow/config.mk
BACKEND_CONFIG := flow/backend.mk

# The platform sets its own list. DFFHQx4 has no scan twin; RVT cells are loaded only because the
# port driver of the specification is one.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

# The ECO and every step after it also load the SLVT cells, barred from every repair: only the ECO's
# threshold swaps use them. (Barred before they are loaded, they left a warning in every stage's log
# that the flow check takes for an unmatched name.)
ECO_VT = ASAP7_USE_VT="LVT RVT SLVT" DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL"

# The stages after placement read the backend settings, which include the others.
ORFS_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(BACKEND_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco signoff bumps project-checks image routed-image test all synth floorplan place global-place cts grt route final gds check-floorplan early bench model cases lint clean FORCE

all: place

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so a stage reruns on content, not dates.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) flow/rtl_files.txt $(FLOW_CONFIG) $(SDC_FILES) flow/scripts/synth_post.tcl \
	flow/scripts/scan_lib.tcl
FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(addprefix flow/scripts/,floorplan_post.tcl io_constraints.tcl \
	macro_place.tcl pdn.tcl place_post_detail.tcl place_post_skip_io.tcl scan_lib.tcl synth_post.tcl)
# The pin table fixes every pin's place (flow/scripts/pin_places.tcl); PIN_TABLE= (empty) lets the flow's
# pin placer choose the places within each pin group's edge segment instead, for a new table.
PIN_TABLE        ?= flow/pin_places.tcl
PLACE_INPUTS     := $(FLOW_CONFIG) $(SDC_FILES) flow/scripts/place_repair_pre.tcl flow/scripts/pin_places.tcl $(PIN_TABLE)
CTS_INPUTS       := $(BACKEND_CONFIG) $(SDC_FILES) flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
	flow/scripts/dangling_buffers.tcl
ROUTE_INPUTS     := $(BACKEND_CONFIG) flow/scripts/grt_pre.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,final,flow/scripts/final_pre.tcl))
$(eval $(call stamp,eco,flow/scripts/eco.tcl flow/scripts/eco_lib.tcl flow/scripts/eco_route.tcl flow/eco_access_known.txt))

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, SCAN FLOPS, MACROS, PINS, POWER GRID
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# PLACEMENT
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io
	$(if $(PIN_TABLE),$(ORFS) PIN_TABLE=$(CURDIR)/$(PIN_TABLE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_places.tcl \
		RUN_LOG_NAME_STEM=3_2_place_iop,$(ORFS) do-3_2_place_iop)
	$(ORFS) do-3_3_place_gp

# A new pin table from a placement whose pins the flow's pin placer placed (make global-place PIN_TABLE=),
# in the order in which the placer created them; PIN_TABLE_SOURCE names that placement in the header.
.PHONY: pin-table
pin-table:
	test -z "$(PIN_TABLE)" || { echo "pin-table: run as make pin-table PIN_TABLE= after make global-place PIN_TABLE="; exit 1; }
	PIN_TABLE_SOURCE="$(PIN_TABLE_SOURCE)" scripts/openroad_script.sh scripts/pin_table.tcl $(RESULTS)/3_2_place_iop.odb flow/pin_places.tcl

place: $(RESULTS)/3_place.odb

# Timing repair after detailed placement, so that the tree starts from a placement that meets setup
# with ideal clocks: the flow's mapping leaves many adders just inside the period without wires.
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) PRE_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/flow/scripts/place_repair_pre.tcl \
		POST_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/flow/scripts/place_post_detail.tcl do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# CLOCK TREES
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS_BACKEND) do-4_1_cts do-4_cts

# GLOBAL AND DETAILED ROUTING
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS_BACKEND) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_pre.tcl do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FILL, FINAL VIEWS AND GDS
# The final stage's views are kept as 6_pre_eco.* for the ECO, which always starts from them.
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS_BACKEND) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(RESULTS)/6_pre_eco.$$ext; done

# TIMING ECO
# With the parasitics that the final stage extracted, the ECO repairs slew, setup and hold on the
# routed database at SS, TT and FF and routes the nets again where it changed cells; the final report
# is then made again from its result, and the GDS from that.
eco: $(RESULTS)/6_eco.done

# Where threshold swaps alone close the round, the ECO writes its database and routes nothing
# (6_eco_route.txt says so). Otherwise the repair writes a checkpoint, and one session routes every net
# again from the checkpoint's guides, as B0 does, with up to two repair rounds where a few violations
# remain (flow/scripts/eco_route.tcl). (Routing only the changed nets with the other wires
# kept went 1,624, 132, 84, 60, 52, 50, 50, 50 violations on r21's placement, 14 M1 and 26 M2 spacing
# left in passes of 20 minutes each; the route of every net from its guides converged to none on the
# B0 trial and in each main route. ECO_ROUTE_ALL = 0 keeps the changed-net mode of the script.)
ECO_ROUTE_ALL ?= 1
ECO_ROUTE = ECO_ROUTE_START=6_eco_unrouted.odb ECO_ROUTE_SDC=6_pre_eco.sdc ECO_ROUTE_ACCESS=6_eco_access.txt \
	ECO_ROUTE_DRC=6_eco_drc.rpt

# CLOSING ROUND
# A round that routes rebuilds every wire, the clock nets' too, so the extraction after it differs
# from the one that the round repaired against. On r30's A0 the route moved the macro clock branch
# from clkbuf_macro_cluster_1 to clkbuf_macro_9 (30 fF, slew 178 ps at FF) from 59.4 to 67.9 ps of
# wire delay, and the hold of u_decoder.snap_wdata[28] to u_snapshots.g_macro[0].u_ram/wd_in[28] at
# FF from +8.65 ps in the round's timing to -0.02 ps in the final report and at sign-off. A first round
# that routed is therefore followed by a closing round from the new final extraction (6_eco2_start),
# which threshold swaps usually close without a route; where they do not, it repairs and routes as
# the first round did.
ECO_ROUTE2 = ECO_ROUTE_START=6_eco2_unrouted.odb ECO_ROUTE_SDC=6_eco2_start.sdc ECO_ROUTE_ACCESS=6_eco2_access.txt \
	ECO_ROUTE_DRC=6_eco2_drc.rpt

$(RESULTS)/6_eco.done: $(RESULTS)/6_final.odb $(STAMPS)/eco.sha
	rm -f $(RESULTS)/6_eco2_route.txt
	$(ORFS_BACKEND) $(ECO_VT) CORNERS="slow typ fast" run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	grep -q '^none' $(RESULTS)/6_eco_route.txt || ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) $(ECO_ROUTE) $(ORFS_BACKEND) $(ECO_VT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(ORFS_BACKEND) $(ECO_VT) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl do-6_report
	if ! grep -q '^none' $(RESULTS)/6_eco_route.txt; then \
	  for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(RESULTS)/6_eco2_start.$$ext || exit 1; done; \
	  ECO_START=6_eco2_start ECO_ROUND=6_eco2 $(ORFS_BACKEND) $(ECO_VT) CORNERS="slow typ fast" run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco2 || exit 1; \
	  grep -q '^none' $(RESULTS)/6_eco2_route.txt || ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) $(ECO_ROUTE2) $(ORFS_BACKEND) $(ECO_VT) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco2_route || exit 1; \
	  $(ORFS_BACKEND) $(ECO_VT) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_pre.tcl do-6_report || exit 1; \
	fi
	touch $@

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_eco.done
	$(ORFS_BACKEND) $(ECO_VT) do-gds

# CHECKS
check-floorplan: $(RESULTS)/3_place.odb
	scripts/openroad_script.sh scripts/check_floorplan.tcl placed $<

early: $(RESULTS)/3_place.odb
	signoff run signoff/pearlite_dtu.toml --early $<

# IR FEED POINTS
# The package bumps follow the grid, which the floorplan stage builds.
bumps: $(RESULTS)/2_floorplan.odb
	scripts/openroad_script.sh scripts/bump_sources.tcl $< signoff/pearlite_dtu_bumps.toml

# B0 REVISION, PICTURES AND HAND-OFF VIEWS
include flow/b0.mk
include flow/image.mk
include flow/handoff.mk

# SIGN-OFF
# From a clean checkout: A0 to GDS, the whole sign-off run of A0 and the project's own checks of it,
# then B0 from A0's routed database, its sign-off run, its project checks and its disturbance report.
# A0's verdict so comes before B0's routing. SIGNOFF_ARGS=--record writes the runs' figures to
# runs/signoff.csv, for the record check of later runs.
SIGNOFF_OUT  := $(BUILD)/signoff/full
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := full project b0_build b0_run project_b0 disturbance

signoff: $(RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/pearlite_dtu.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff/full.log 2>&1; \
		echo $$? > $(BUILD)/signoff/full.status
	@tail -n 1 $(BUILD)/signoff/full.log
	scripts/project_checks.sh A0; echo $$? > $(BUILD)/signoff/project.status
	$(MAKE) --no-print-directory b0; echo $$? > $(BUILD)/signoff/b0_build.status
	@# Without B0's GDS its three steps fail at once rather than build B0 a second time.
	test "$$(cat $(BUILD)/signoff/b0_build.status)" = 0 && \
		$(MAKE) --no-print-directory signoff-b0 SIGNOFF_B0_ARGS="$(SIGNOFF_ARGS)"; echo $$? > $(BUILD)/signoff/b0_run.status
	test "$$(cat $(BUILD)/signoff/b0_build.status)" = 0 && scripts/project_checks.sh B0; echo $$? > $(BUILD)/signoff/project_b0.status
	test "$$(cat $(BUILD)/signoff/b0_build.status)" = 0 && $(MAKE) --no-print-directory b0-disturbance; \
		echo $$? > $(BUILD)/signoff/disturbance.status
	@tail -n 1 $(BUILD)/signoff/full.log $(BUILD)/signoff/b0.log || true
	@for status in $(SIGNOFF_STEPS); do echo "$$status: $$(cat $(BUILD)/signoff/$$status.status)"; done
	@for status in $(SIGNOFF_STEPS); do test "$$(cat $(BUILD)/signoff/$$status.status)" = 0 || exit 1; done

project-checks: $(RESULTS)/6_final.gds
	scripts/project_checks.sh A0

# A0's port paths under A0's budgets and under B0's, at SS, TT and FF, on A0's final database
.PHONY: port-slack
port-slack: $(RESULTS)/6_eco.done
	@mkdir -p $(BUILD)/reports
	set -e -o pipefail; for corner in slow typ fast; do for sdc in constraints/pearlite_dtu_func.sdc $(B0_SDC); do \
	  scripts/openroad_script.sh scripts/port_slack.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $$corner $$sdc \
	    | grep '^port_slack'; done; done > $(BUILD)/reports/port_slack.txt
	cat $(BUILD)/reports/port_slack.txt

# B0's port paths under B0's budgets, at SS, TT and FF, on B0's final database
.PHONY: port-slack-b0
port-slack-b0: $(B0_RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/reports
	set -e -o pipefail; for corner in slow typ fast; do \
	  scripts/openroad_script.sh scripts/port_slack.tcl $(B0_RESULTS)/6_final.odb $(B0_RESULTS)/6_final.spef $$corner $(B0_SDC) \
	    | grep '^port_slack'; done > $(BUILD)/reports/port_slack_b0.txt
	cat $(BUILD)/reports/port_slack_b0.txt

# The supply straps on M8 and M9 of A0's and B0's final databases
.PHONY: grid-straps
grid-straps: $(RESULTS)/6_eco.done $(B0_RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/reports
	set -e -o pipefail; for odb in $(RESULTS)/6_final.odb $(B0_RESULTS)/6_final.odb; do \
	  scripts/openroad_script.sh scripts/grid_straps.tcl $$odb | grep '^GRID_STRAPS'; done > $(BUILD)/reports/grid_straps.txt
	cat $(BUILD)/reports/grid_straps.txt

# VERIFICATION
bench:
	tb/run_bench.sh

cases:
	python3 model/gen_cases.py

include model/murphi/model.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
		--top-module pearlite_dtu $(RTL_FILES) sim/macros/*.v sim/cells/*.v

clean:
	rm -rf $(BUILD)/flow $(STAMPS)

test:
	scripts/run_tests.sh

# PICTURE OF THE PLACED LAYOUT
image: $(RESULTS)/3_place.odb
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(BUILD)/placed.def' > $(BUILD)/write_def.tcl
	openroad -exit -no_splash $(BUILD)/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd def_file=$(BUILD)/placed.def -rd png=doc/images/placed.png

# PICTURE OF THE ROUTED LAYOUT
routed-image: $(RESULTS)/6_eco.done
	klayout -zz -r scripts/layout_image.py -rd def_file=$(RESULTS)/6_final.def -rd png=doc/images/routed.png
