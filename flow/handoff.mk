# HAND-OFF VIEWS
# make handoff builds the views of each level in HANDOFF_LEVELS into build/handoff/LEVEL/: database,
# GDS, abstract, Liberty models, netlists, SPEF, SDC, pin placement and sign-off reports. A level
# names its routed database, GDS, sign-off folder, flow reports and mode SDCs in the variables below.
# B0's paths come from the B0 settings, which must be read before this file; make handoff
# HANDOFF_LEVELS="A0 B0" builds both.
HANDOFF_LEVELS       ?= A0
HANDOFF_DESIGN       := pearlite_dtu
HANDOFF_SCRIPTS      := scripts/handoff_views.sh $(wildcard scripts/handoff_*.tcl) scripts/handoff_gds.py

HANDOFF_A0_ODB       ?= $(RESULTS)/6_final.odb
HANDOFF_A0_GDS       ?= $(RESULTS)/6_final.gds
HANDOFF_A0_SIGNOFF   ?= $(BUILD)/signoff/full
HANDOFF_A0_REPORTS   ?= $(REPORTS)
HANDOFF_A0_MODES     ?= func=constraints/pearlite_dtu_func.sdc shift=constraints/pearlite_dtu_shift.sdc

HANDOFF_B0_ODB       ?= $(B0_RESULTS)/6_final.odb
HANDOFF_B0_GDS       ?= $(B0_RESULTS)/6_final.gds
HANDOFF_B0_SIGNOFF   ?= $(BUILD)/signoff/b0
HANDOFF_B0_REPORTS   ?= $(B0_REPORTS)
HANDOFF_B0_MODES     ?= func=constraints/pearlite_dtu_b0_func.sdc shift=constraints/pearlite_dtu_b0_shift.sdc

# The flow's own lists of Liberty and LEF files, for the platform's corners and this design's flavours
HANDOFF_FLOW_FILES   := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF \
	ADDITIONAL_LEFS

.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/handoff/$(level)/views.txt)

# The views follow the database and GDS; a later sign-off run of the same database is taken by
# running make handoff again after removing views.txt.
define handoff_level
$(BUILD)/handoff/$(1)/views.txt: $(HANDOFF_$(1)_ODB) $(HANDOFF_$(1)_GDS) $(HANDOFF_SCRIPTS) $(SDC_FILES) \
		$(foreach mode,$(HANDOFF_$(1)_MODES),$(lastword $(subst =, ,$(mode)))) flow/handoff.mk
	@mkdir -p $(BUILD)/handoff
	$(ORFS) $(ECO_VT) $(addprefix print-,$(HANDOFF_FLOW_FILES)) > $(BUILD)/handoff/$(1).flow_files
	HANDOFF_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) scripts/handoff_views.sh $(1) $(HANDOFF_DESIGN) \
		$(BUILD)/handoff/$(1) $(HANDOFF_$(1)_ODB) $(HANDOFF_$(1)_GDS) $(HANDOFF_$(1)_SIGNOFF) \
		$(HANDOFF_$(1)_REPORTS) $(BUILD)/handoff/$(1).flow_files $(HANDOFF_$(1)_MODES)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
