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

repair_design -verbose

# SRAM inputs need 50 ps of hold, and the SRAM clock pins landed up to
# 20 ps later than their target, so a few address and write data pins
# read a few ps short once extracted at FF
repair_timing -hold -hold_margin $::env(BACKEND_ECO_HOLD_MARGIN_PS) -verbose

# Only new and resized cells may move. A neighbor pushed aside by the
# legaliser loses its routed pin access, and the router then stopped on
# a pin without an access point (DRT-1231).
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

# Nets on a new, resized or moved cell lose their wires, so that the
# router takes them again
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

# A router stop on a pin without an access point (DRT-1231) is answered
# by taking the wires off that pin's net as well and routing again. The
# pins are read back from this stage's own log.
proc eco_route { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
set log_file $::env(LOG_DIR)/5_5_route_eco.log
for {set attempt 0} {[catch eco_route message]} {incr attempt} {
  if { $attempt >= 2 || ![string match *DRT-1231* $message] || ![file readable $log_file] } {
    error $message
  }
  set stream [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst == "NULL" } {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      utl::report "Wires of [$net getName] taken off for $pin_name"
    }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
