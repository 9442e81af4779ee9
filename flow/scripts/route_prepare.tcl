# ------------------------------------------------------------------
# route_prepare.tcl   Routing layers and repair guards before routing
# ------------------------------------------------------------------

source $::env(FASTROUTE_TCL)

# Clock nets stay on M4 and above, where the tree was estimated
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# ==================================================================
# Repair guards
# ==================================================================

# The return crossbar selects reach 114 loads within 15 x 5 um. One of
# them read 223 ps of slew at global route and 362 ps once extracted,
# over the library's 320 ps, so the estimate cannot be trusted on such
# nets. The fanout bound makes repair split them.
set max_fanout 64
set_max_fanout $max_fanout [current_design]

# Hold repair at global route left the SRAM address and write data pins
# 15 ps or more ahead of the 50 ps SRAM hold, and up to 20 ps of that was
# gone once extracted. Their clock pins take this extra hold uncertainty
# during repair, and route_global_report.tcl takes it off again before
# the figures, the database and its SDC are written.
set ::sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
                       -filter "name == clk"]
if { [llength $::sram_clock_pins] != 16 } {
  utl::error FLW 930 "Expected 16 SRAM clock pins, found [llength $::sram_clock_pins]."
}

# The clocks' own 8 ps plus the guard
set sram_hold_guard 20
set_clock_uncertainty -hold [expr {8 + $sram_hold_guard}] $::sram_clock_pins
