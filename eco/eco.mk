# ------------------------------------------------------------------
# eco.mk   Border-tap ECO: patched sources, netlist and layout
# ------------------------------------------------------------------

ECO_WORK    := build/eco
ECO_SOURCE  := $(ECO_WORK)/src
ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The base sources stay as they are, so that the base database still
# rebuilds. The patches apply to a copy.
eco-source: $(ECO_SOURCE)/patched

$(ECO_STAMPS)/source.sum: flow-force
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) $(ECO_PATCHES),)

$(ECO_SOURCE)/patched: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------
# Netlist of the patched RTL
# ------------------------------------------------------------------

# Synthesised with the base settings. Equivalence compares the ECO's
# layout with this netlist.
ECO_FLOW_WORK := $(ECO_WORK)/flow
ECO_SYNTH     := $(ECO_FLOW_WORK)/results/asap7/tex_sampler/eco/1_2_yosys.v
ECO_RTL        = $(filter-out %/tex_clock_gate.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))) \
                 flow/synth/tex_clock_gate.sv

.PHONY: eco-synth eco eco-final

eco-synth: $(ECO_SYNTH)

$(ECO_STAMPS)/synth.sum: $(ECO_SOURCE)/patched flow-force
	$(call flow_stamp,$(ECO_PATCHES) $(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE_SYNTH))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sum
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco \
	  NUM_CORES=$(FLOW_NUM_CORES) SDC_FILE=$(FLOW_SDC) \
	  VERILOG_FILES='$(ECO_RTL)' DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' \
	  do-yosys-canonicalize do-yosys

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO script runs on a copy of the routed base database. Its cells
# are these.
export ECO_INVERTER_CELL = INVx4_ASAP7_75t_L
export ECO_GATE_CELL     = NOR2x1_ASAP7_75t_L

ECO_RESULTS := $(ECO_WORK)/results/asap7/tex_sampler/eco
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
               NUM_CORES=$(BACKEND_NUM_CORES) BACKEND_SDC=$(FLOW_SDC) \
               DONT_USE_CELLS='$(BACKEND_DONT_USE)'

eco: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/layout.sum: $(BACKEND_RESULTS)/6_final.odb flow-force
	$(call flow_stamp,$(BACKEND_RESULTS)/6_final.odb $(BACKEND_RESULTS)/6_final.sdc eco/eco.tcl \
	  eco/eco.mk flow/scripts/route_prepare.tcl flow/scripts/route_open_check.tcl,$(ECO_INVERTER_CELL) $(ECO_GATE_CELL))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/layout.sum
	@mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
	$(ECO_ORFS) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

# The flow's own copy step takes the SDC of its routing stage, which the
# ECO does not have. The ECO's SDC is that of its fill stage.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
