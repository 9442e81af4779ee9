# ------------------------------------------------------------------
# cts_post.tcl   SRAM clocks, trunk rule and repair after CTS
# ------------------------------------------------------------------

# The tree as built, so that this script can be run again from it
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source flow/scripts/cts_figures.tcl

# ==================================================================
# Trunk wiring rule
# ==================================================================

# Double spacing only. At double width the router left Rect Only
# markers at the trunk's M4 and M5 vias, which no iteration removed.
create_ndr -name clock_trunk -spacing {*2}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getName] in [list clk $::env(BACKEND_TRUNK_NET)] || [string match clk_trunk_net_* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# ==================================================================
# Balancer overshoot
# ==================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_corner [lindex [sta::scenes] 0]
set target $::env(BACKEND_INSERTION_TARGET_PS)

# Delay buffers that the balancer put above sinks later than the target
proc late_delay_buffers { corner target } {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [backend_clock_sinks clk] {
    set early [backend_clock_arrivals $pin min]
    set late  [backend_clock_arrivals $pin max]
    if { ![dict exists $late $corner] } {
      continue
    }
    if { ([dict get $early $corner] + [dict get $late $corner]) / 2 <= $target } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [string match delaybuf_* [$inst getName]] } {
        dict set found [$inst getName] 1
        break
      }
      set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
  }
  return [dict keys $found]
}

for {set round 0} {$round < 3} {incr round} {
  set removed [late_delay_buffers $slow_corner $target]
  if { [llength $removed] == 0 } {
    break
  }
  foreach name $removed {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
  estimate_parasitics -placement
  utl::report "Removed [llength $removed] delay buffers above sinks later than $target ps"
}

# ==================================================================
# Slow leaves
# ==================================================================

# The fill registers spread over the band, and their leaf clusters came
# out up to 60 um wide with slews of 66 ps at TT at the clock pins, over
# sign-off's 60 ps. Each leaf whose estimate here is over the limit gets
# its driver cloned, and the far half of its sinks, split along the
# longer side, moves to the clone. Sinks keep their number of stages.
set leaf_limit $::env(BACKEND_LEAF_SLEW_PS)
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $leaf_limit } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  if { [[$driver getMaster] getName] in $::env(BACKEND_TREE_CELLS) } {
    dict set slow_leaves [$net getName] $net
  }
}
dict for {name net} $slow_leaves {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]

  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  set clone_net [odb::dbNet_create $block "${name}_split"]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach load [lrange $loads $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $clone_net
  }

  # Each driver moves to the middle of its own half
  foreach inst [list $driver $clone] part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sum_x 0
    set sum_y 0
    foreach load $part {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
utl::report "[dict size $slow_leaves] clock leaves over $leaf_limit ps split in two"

# ==================================================================
# SRAM clock pins
# ==================================================================

source flow/scripts/cts_sram_clock.tcl

# ==================================================================
# Constraints with the tree
# ==================================================================

# The port budgets count from the registers' mean clock arrival, which
# the SDC reads only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk -digits 1
backend_figures tree $::env(REPORTS_DIR)/4_tree_figures.rpt

# ==================================================================
# Repair
# ==================================================================

repair_timing_helper -setup
estimate_parasitics -placement
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
backend_figures cts $::env(REPORTS_DIR)/4_cts_figures.rpt
