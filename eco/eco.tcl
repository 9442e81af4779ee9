# ------------------------------------------------------------------
# eco.tcl   Border taps out of the pending mask, on the routed base
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc

set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_fail { message } {
  utl::error FLW 960 "ECO: $message"
}

# ==================================================================
# Cells before the change
# ==================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==================================================================
# Pending and S1 border registers
# ==================================================================

# Synthesis names a pending flop after the eligible net, which equals
# the pending bit on a lane of its own
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_arbiter\.(?:pending|eligible)\\?\[(\d+)\\?\]\$} $name -> tap] } {
    lappend pending($tap) $inst
  } elseif { [regexp {^u_address\.border\\?\[(\d+)\\?\]\$} $name -> tap] } {
    lappend border($tap) $inst
  }
}
for {set tap 0} {$tap < 16} {incr tap} {
  if { ![info exists pending($tap)] || [llength $pending($tap)] != 1 } {
    eco_fail "no single pending register for tap $tap"
  }
  if { ![info exists border($tap)] || [llength $border($tap)] != 1 } {
    eco_fail "no single S1 border register for tap $tap"
  }
}

# ==================================================================
# Load term of the pending registers
# ==================================================================

# Net ahead of any buffers, and the loads of its buffer tree
proc eco_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_tree_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      incr count [eco_tree_loads [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# The first-cycle register loads the load term itself (not in reset and
# loading), an AND of the loading net and the reset's complement. Of its
# two inputs, the reset's has by far the larger buffer tree.
set first_reg {}
foreach inst [$block getInsts] {
  if { [regexp {^u_arbiter\.first\$} [$inst getName]] } {
    lappend first_reg $inst
  }
}
if { [llength $first_reg] != 1 } {
  eco_fail "no single first-cycle register in the arbiter"
}
set load_term [eco_source [[[lindex $first_reg 0] findITerm D] getNet]]
set term_gate [[$load_term getFirstOutput] getInst]
if { ![string match AND2x* [[$term_gate getMaster] getName]] } {
  eco_fail "the load term comes from [[$term_gate getMaster] getName], not an AND2"
}
set term_inputs {}
foreach pin {A B} {
  set net [eco_source [[$term_gate findITerm $pin] getNet]]
  lappend term_inputs [list $net [eco_tree_loads $net]]
}
set term_inputs [lsort -integer -index 1 $term_inputs]
lassign [lindex $term_inputs 0] loading loading_count
lassign [lindex $term_inputs 1] not_reset not_reset_count
if { $not_reset_count < 4 * $loading_count } {
  eco_fail "the loading net ($loading_count loads) and the reset ($not_reset_count) are not told apart"
}
utl::report "Load term [$load_term getName], loading net [$loading getName] with $loading_count loads"

# Each pending bit is loaded by an AO21. Resizing swapped like pins on
# some bits, so the loading side reaches the gate either as the load
# term on B or as the loading net on an A input. That pin is gated per
# tap with the border flag of the loading quad, taken at the D pin of
# the S1 border register.
set gated_pins {}
for {set tap 0} {$tap < 16} {incr tap} {
  set data_net [eco_source [[$pending($tap) findITerm D] getNet]]
  set gate [[$data_net getFirstOutput] getInst]
  if { ![string match AO21x* [[$gate getMaster] getName]] } {
    eco_fail "pending bit $tap is loaded by [[$gate getMaster] getName], not an AO21"
  }
  set found {}
  foreach pin {A1 A2 B} {
    set source [eco_source [[$gate findITerm $pin] getNet]]
    if { ($pin eq "B" && $source == $load_term) || ($pin ne "B" && $source == $loading) } {
      lappend found [$gate findITerm $pin]
    }
  }
  if { [llength $found] != 1 } {
    eco_fail "pending bit $tap has [llength $found] loading inputs"
  }
  lappend gated_pins [lindex $found 0]
}

# ==================================================================
# New cells
# ==================================================================

# Fill gives way to the new cells. Incremental global routing follows
# only the edits made after its start, so it starts ahead of them. Nets
# connected before it, and left in place by legalisation, got no global
# route and stayed open in the first routing of this ECO on run R06.
remove_fillers
source flow/scripts/route_prepare.tcl
global_route -start_incremental

set inverter_master [[ord::get_db] findMaster $::env(ECO_INVERTER_CELL)]
set gate_master     [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]

# An inverter for each net on a gated pin, beside its first gate
set inverted {}
set changed_nets {}
foreach iterm $gated_pins {
  set net [$iterm getNet]
  if { [dict exists $inverted [$net getName]] } {
    continue
  }
  set index [dict size $inverted]
  set inverter [odb::dbInst_create $block $inverter_master eco_load_inverter_$index]
  set inverted_net [odb::dbNet_create $block eco_load_n_$index]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted_net
  lassign [[$iterm getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  dict set inverted [$net getName] $inverted_net
  lappend changed_nets $net $inverted_net
}

# Per tap, the loading side without border taps: NOR of the inverted
# loading side and the border flag, beside the bit's AO21
for {set tap 0} {$tap < 16} {incr tap} {
  set iterm [lindex $gated_pins $tap]
  set gate [$iterm getInst]
  set border_net [[$border($tap) findITerm D] getNet]
  set nor [odb::dbInst_create $block $gate_master eco_pending_gate_$tap]
  set nor_net [odb::dbNet_create $block eco_pending_load_$tap]
  [$nor findITerm A] connect [dict get $inverted [[$iterm getNet] getName]]
  [$nor findITerm B] connect $border_net
  [$nor findITerm Y] connect $nor_net
  $iterm disconnect
  $iterm connect $nor_net
  lassign [$gate getLocation] x y
  $nor setLocation $x $y
  $nor setPlacementStatus PLACED
  lappend changed_nets $border_net $nor_net
}
global_connect
utl::report "[expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

# ==================================================================
# Placement
# ==================================================================

# Only the new cells may move. A neighbour pushed aside loses its routed
# pin access.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before [$inst getName]] } {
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

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    eco_fail "$name moved in legalisation"
  }
}

# ==================================================================
# Timing of the new paths
# ==================================================================

estimate_parasitics -placement
report_checks -through [get_pins eco_pending_gate_*/Y] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -through [get_pins eco_pending_gate_*/Y] -path_delay min -digits 1

# ==================================================================
# Routing
# ==================================================================

foreach net $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[llength [lsort -unique $changed_nets]] nets rerouted"
global_route -end_incremental

foreach net [lsort -unique $changed_nets] {
  if { [llength [$net getGuides]] == 0 } {
    eco_fail "[$net getName] has no global route"
  }
}

# The router works out pin access afresh, and on a routed database its
# access points need not be those that the existing wires end on. Among
# such wires the routed repair of run R04 stopped on pins that it had not
# touched (DRT-1231), a new one in each of three attempts. Every net
# therefore loses its wires and is routed again along its global route.
# Cells, placement and the clock tree's cells stay as they are.
set rewired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::report "Wires of $rewired nets taken off"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
source flow/scripts/route_open_check.tcl

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
