# ------------------------------------------------------------------
# backend.mk   ORFS settings for clock tree, routing and finishing
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Trunk buffers from the west clk pin towards the middle of the logic
# band, at these fractions of the way. A single one beside the pin
# drives the wire to the tree's root buffer in the middle.
export BACKEND_TRUNK_CELL      = BUFx24_ASAP7_75t_SL
export BACKEND_TRUNK_FRACTIONS = 0.02
export BACKEND_TRUNK_NET       = clk_trunk

# Each clock gate drives the root buffer of its own subtree. The RVT
# single-drive cell from synthesis took 80 ps at the slow corner, and
# the SLVT four-drive one takes about 25.
export BACKEND_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL

# SRAM clock pins hang on the register tree this far ahead of their
# bank request registers, for the SRAMs' 50 ps hold
export BACKEND_SRAM_EARLY_PS   = 40
export BACKEND_SRAM_CLOCK_CELL = BUFx12_ASAP7_75t_L

# The wire from the SRAM clock buffer to its pin takes a repeater of the
# same cell every this many um, which keeps the pin's slew near that of
# a register leaf
export BACKEND_SRAM_CLOCK_SEGMENT_UM = 30

# No SRAM pin may arrive earlier than this below the latest register,
# which keeps the skew over all sinks under the 80 ps limit. Routed
# SRAM pins came out up to 30 ps earlier than this stage's estimate,
# hence the narrow guard. Pins still early take delay buffers of this
# cell.
export BACKEND_SRAM_SKEW_GUARD_PS = 40
export BACKEND_SRAM_DELAY_CELL    = BUFx2_ASAP7_75t_L

export PRE_CTS_TCL             = flow/scripts/cts_trunk.tcl
export POST_CTS_TCL            = flow/scripts/cts_post.tcl

# CTS_ARGS replaces every CTS_* setting. The builder skips the trunk
# nets, which have one load each, and roots the tree at the trunk end.
# The tree is built of SLVT buffers. In LVT the fill registers, three
# buffer levels below their clock gate, arrived 358 ps after the pin,
# and the tree's few hundred cells hardly move the SLVT share.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                  -sink_clustering_enable \
                  -sink_clustering_size 30 \
                  -sink_clustering_max_diameter 60 \
                  -repair_clock_nets

# Leaves whose slowest sink edge is over this estimate at the slow
# corner are split in two. Routed, the fill register leaves read up to
# 1.2 times their estimate at TT, against sign-off's 60 ps.
export BACKEND_LEAF_SLEW_PS    = 40
export BACKEND_TREE_CELLS      = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# The latency balancer pads gated branches in steps of one buffer and
# can overshoot. Delay buffers above sinks later than this are removed.
export BACKEND_INSERTION_TARGET_PS = 320

# Timing is repaired in POST_CTS_TCL, once the SDC has seen the tree
export SKIP_CTS_REPAIR_TIMING  = 1
export SETUP_SLACK_MARGIN      = 5
export HOLD_SLACK_MARGIN       = 15
export TNS_END_PERCENT         = 100

# scan_en gates the clock ahead of the port budgets' reference pin, where
# report_checks -from may not return. The stage figures come from
# cts_figures.tcl instead.
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------------
# Data slew
# ------------------------------------------------------------------

# repair_design aims this many percent under the library's 320 ps. With
# no margin, a return crossbar select of 104 loads read 350 ps at SS
# and 380 ps at FF once extracted.
export SLEW_MARGIN             = 20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = flow/scripts/route_global_report.tcl
export POST_DETAIL_ROUTE_TCL   = flow/scripts/route_detail_report.tcl

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR     = 1

# ------------------------------------------------------------------
# Routed design repair
# ------------------------------------------------------------------

# Slew is repaired once more on extracted wires, below the library's
# 320 ps limit. A return crossbar select of 113 loads within 15 um read
# 336 ps at SS after routing. Hold is repaired with this margin, since
# SRAM inputs read up to 4.6 ps short at FF once extracted.
export BACKEND_ECO_MAX_SLEW_PS    = 280
export BACKEND_ECO_HOLD_MARGIN_PS = 10

# Sinks more than this below the latest are then trimmed by threshold
# swaps of their clock cells, and SRAM pins that are the latest sink
# are made faster
export BACKEND_SKEW_TRIM_PS      = 70

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

export POST_FINAL_REPORT_TCL   = flow/scripts/final_report.tcl
