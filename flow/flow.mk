# ------------------------------------------------------------------
# flow.mk   ORFS synthesis, floorplan and placement of tex_sampler
# ------------------------------------------------------------------

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Paths are relative to the repository root, where make runs.
FLOW_HOME      ?= /opt/orfs/flow
FLOW_CONFIG    := flow/config.mk
FLOW_WORK      := build/flow
FLOW_SDC       ?= constraints/flow.sdc
FLOW_NUM_CORES := 12
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/tex_sampler/base
FLOW_STAMPS    := $(FLOW_WORK)/stamps

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin, so flops map to DFFHQN.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
FLOW_DONT_USE_PLACE := $(FLOW_DONT_USE) *_ASAP7_75t_R

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
            NUM_CORES=$(FLOW_NUM_CORES) SDC_FILE=$(FLOW_SDC)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# flow.sdc sources the clock and interface files, so they count too.
# The sign-off modes' own files do not reach the flow.
# config.mk includes the later stages' settings, and their repair
# margins reach the floorplan too.
FLOW_BACKEND_CONFIG   = $(wildcard flow/backend.mk)
FLOW_RTL              = $(sort $(wildcard rtl/*.sv))
FLOW_SDC_FILES        = $(sort $(FLOW_SDC) $(addprefix $(dir $(FLOW_SDC)),clocks.sdc interfaces.sdc))
FLOW_SYNTH_INPUTS     = $(FLOW_RTL) flow/synth/tex_clock_gate.sv $(FLOW_CONFIG) $(FLOW_SDC_FILES)
FLOW_FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) \
                        $(FLOW_BACKEND_CONFIG) \
                        $(addprefix flow/scripts/,floorplan_init.tcl scan_swap.tcl macros.tcl \
                          pins.tcl channel_halo.tcl pdn.tcl layer_rc.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.sum $(FLOW_CONFIG) $(FLOW_BACKEND_CONFIG) \
                        $(addprefix flow/scripts/,post_global_place.tcl scan_stitch.tcl \
                          supplies.tcl layer_rc.tcl)

# Each stamp holds the checksums of a stage's inputs and is rewritten
# only when they change, so a stage reruns on content, never on dates.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.sum: flow-force
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE_SYNTH))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb flow-force
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_DONT_USE_PLACE))

$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow-force
	$(call flow_stamp,$(FLOW_PLACE_INPUTS),$(FLOW_DONT_USE_PLACE))

.PHONY: flow-force
flow-force:

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place check-placed report-placed

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' \
	  do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_PLACE)' do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_PLACE)' do-place

# ------------------------------------------------------------------
# Checks and reports on the placed design
# ------------------------------------------------------------------

FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-placed: place
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_PLACE)' \
	  FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) FLOW_CHECK_SDC=$(FLOW_SDC) \
	  RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run

report-placed: place
	$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_PLACE)' \
	  RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
