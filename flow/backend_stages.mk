# ------------------------------------------------------------------
# backend_stages.mk   ORFS clock tree, routing and finishing of tex_sampler
# ------------------------------------------------------------------

# The later stages run in a folder of their own from a copy of the
# placed database, so that placement trials can go on in build/flow.
BACKEND_WORK      := build/backend
BACKEND_RESULTS   := $(BACKEND_WORK)/results/asap7/tex_sampler/base
BACKEND_REPORTS   := $(BACKEND_WORK)/reports/asap7/tex_sampler/base
BACKEND_STAMPS    := $(BACKEND_WORK)/stamps
BACKEND_NUM_CORES := 12

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

# RVT stays barred apart from its buffers, which hold repair may use
BACKEND_DONT_USE := $(FLOW_DONT_USE) \
                    $(foreach initial,A C D F H I M N O S T X,$(initial)*_ASAP7_75t_R)

BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BACKEND_WORK) \
               NUM_CORES=$(BACKEND_NUM_CORES) BACKEND_SDC=$(FLOW_SDC) \
               DONT_USE_CELLS='$(BACKEND_DONT_USE)'

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

BACKEND_CTS_INPUTS   = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
                       $(FLOW_CONFIG) flow/backend.mk $(FLOW_SDC_FILES) \
                       $(addprefix flow/scripts/,cts_trunk.tcl cts_post.tcl \
                         cts_sram_clock.tcl cts_figures.tcl layer_rc.tcl)
BACKEND_ROUTE_INPUTS = $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_RESULTS)/4_cts.sdc \
                       $(FLOW_CONFIG) flow/backend.mk \
                       $(addprefix flow/scripts/,route_prepare.tcl route_global_report.tcl \
                         route_detail_report.tcl route_extract.tcl route_eco.tcl \
                         route_clock_trim.tcl cts_figures.tcl layer_rc.tcl)
BACKEND_FINAL_INPUTS = $(BACKEND_RESULTS)/5_route.odb $(BACKEND_RESULTS)/5_route.sdc \
                       $(FLOW_CONFIG) flow/backend.mk \
                       $(addprefix flow/scripts/,final_report.tcl cts_figures.tcl layer_rc.tcl)

$(BACKEND_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb flow-force
	$(call flow_stamp,$(BACKEND_CTS_INPUTS),$(BACKEND_DONT_USE))

$(BACKEND_STAMPS)/route.sum: $(BACKEND_RESULTS)/4_cts.odb flow-force
	$(call flow_stamp,$(BACKEND_ROUTE_INPUTS),$(BACKEND_DONT_USE) BACKEND_ROUTE_ECO=$(BACKEND_ROUTE_ECO))

$(BACKEND_STAMPS)/final.sum: $(BACKEND_RESULTS)/5_route.odb flow-force
	$(call flow_stamp,$(BACKEND_FINAL_INPUTS),$(BACKEND_DONT_USE))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: cts route final check-clock-tree check-vt-share check-shift-clock

cts: $(BACKEND_RESULTS)/4_cts.odb
route: $(BACKEND_RESULTS)/5_route.odb
final: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_STAMPS)/cts.sum
	@mkdir -p $(BACKEND_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/
	$(BACKEND_ORFS) do-cts

# The routed design is repaired on extracted wires and its clock skew
# trimmed. Each extraction runs in a session of its own, because it
# drops the router's patches from the database it is run on.
BACKEND_RUN = $(BACKEND_ORFS) RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) run

# The repair step runs by default. With BACKEND_ROUTE_ECO=0 it sends the
# routed design to the trim unchanged.
BACKEND_ROUTE_ECO ?= 1

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_STAMPS)/route.sum
	$(BACKEND_ORFS) do-route
	$(call BACKEND_RUN,route_extract,5_4_extract,ROUTE_EXTRACT_ODB=5_3_fillcell.odb ROUTE_EXTRACT_SPEF=5_4_extracted.spef)
	if [ "$(BACKEND_ROUTE_ECO)" = 1 ]; then \
	  $(call BACKEND_RUN,route_eco,5_5_route_eco) && \
	  $(call BACKEND_RUN,route_extract,5_5_extract,ROUTE_EXTRACT_ODB=5_5_eco.odb ROUTE_EXTRACT_SPEF=5_5_extracted.spef); \
	else \
	  cp $(BACKEND_RESULTS)/5_3_fillcell.odb $(BACKEND_RESULTS)/5_5_eco.odb && \
	  cp $(BACKEND_RESULTS)/5_4_extracted.spef $(BACKEND_RESULTS)/5_5_extracted.spef; \
	fi
	$(call BACKEND_RUN,route_clock_trim,5_6_clock_trim)

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_STAMPS)/final.sum
	$(BACKEND_ORFS) do-final
	$(BACKEND_ORFS) do-gds

# ------------------------------------------------------------------
# Checks on the routed design
# ------------------------------------------------------------------

BACKEND_OPENROAD   ?= openroad
BACKEND_CHECK_ODB  ?= $(BACKEND_RESULTS)/6_final.odb
BACKEND_CHECK_SDC  ?= $(BACKEND_RESULTS)/6_final.sdc
BACKEND_CHECK_SPEF ?= $(BACKEND_RESULTS)/6_final.spef

# The shift check reads the sign-off SDC of its mode, not the flow's
# copy, which holds neither the shift clocks nor the shift case value.
BACKEND_SHIFT_SDC  ?= constraints/shift.sdc

check-clock-tree: final
	$(BACKEND_ORFS) CHECK_ODB=$(BACKEND_CHECK_ODB) CHECK_SDC=$(BACKEND_CHECK_SDC) \
	  CHECK_SPEF=$(BACKEND_CHECK_SPEF) \
	  RUN_SCRIPT=scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_tree_check run

check-vt-share: final
	CHECK_ODB=$(BACKEND_CHECK_ODB) $(BACKEND_OPENROAD) -no_init -no_splash -exit scripts/vt_share_check.tcl

check-shift-clock: final
	CHECK_ODB=$(BACKEND_CHECK_ODB) CHECK_SDC=$(BACKEND_SHIFT_SDC) \
	  $(BACKEND_OPENROAD) -no_init -no_splash -threads 4 -exit scripts/shift_clock_check.tcl
