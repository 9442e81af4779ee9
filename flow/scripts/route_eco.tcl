# ------------------------------------------------------------------
# route_eco.tcl   Slew and hold repair on the routed design
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
source flow/scripts/cts_figures.tcl

set block [ord::get_db_block]
set corners [sta::scenes]

# ==================================================================
# Extracted parasitics
# ==================================================================

# The flow's repair judged slew on estimated wires. Extracted, a few
# long nets exceed the library's 320 ps, so repair runs again here on
# the extracted values with a margin below that limit.
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extracted.spef
}
set_max_transition $::env(BACKEND_ECO_MAX_SLEW_PS) [current_design]
utl::report "Slew violations before the repair: [sta::max_slew_violation_count]"

# ==================================================================
# Cells before the change
# ==================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==================================================================
# Repair
# ==================================================================

remove_fillers
source flow/scripts/route_prepare.tcl
global_route -start_incremental

# Fanout buffers sized for 64 loads at global route read up to 383 ps of
# slew once extracted in run R05. repair_design judges the nets it
# changes on its own estimate, which had missed them, so first each
# buffer whose loads read over the bound on the extracted wires takes
# the next larger size of its flavour, until none does. A resized driver
# leaves its net's extracted wires valid.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour] } {
    continue
  }
  set output [$inst findITerm Y]
  if { [$output getNet] == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [string map {\\ {}} [$iterm getName]]]
    }
  }
  set step [lsearch -exact $buffer_sizes $size]
  while { $step >= 0 && $step < [llength $buffer_sizes] - 1 } {
    set worst 0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if { $worst <= $::env(BACKEND_ECO_MAX_SLEW_PS) } {
      break
    }
    incr step
    set size [lindex $buffer_sizes $step]
    replace_cell [string map {\\ {}} [$inst getName]] ${size}_ASAP7_75t_$flavour
    incr resized
  }
}
utl::report "Buffer size steps for slew: $resized"
utl::report "Slew violations after resizing: [sta::max_slew_violation_count]"

repair_design -verbose


# SRAM inputs need 50 ps of hold, and the SRAM clock pins landed up to
# 20 ps later than their target, so a few address and write data pins
# read a few ps short once extracted at FF
repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN_PS) -verbose

# Only new and resized cells may move, so that the rest of the placement
# and the clock tree stay as they were timed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] && \
       [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==================================================================
# Wires of the changed cells
# ==================================================================

# Nets on a new, resized or moved cell are routed again globally
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[dict size $changed] nets rerouted"

global_route -end_incremental

# The router works out pin access afresh, and on a routed database it
# stopped on pins that no change had touched (DRT-1231), a new one in
# each of three attempts of run R04. Every net therefore loses its wires
# and is routed again along its global route. Cells other than the new
# and resized ones, and the clock tree, stay where they are.
set rewired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::report "Wires of $rewired nets taken off"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
