# ------------------------------------------------------------------
# route_clock_trim.tcl   Clock skew trim on the routed design
# ------------------------------------------------------------------

# Sinks far from the others are moved by threshold swaps of the clock
# cells that drive them. A swap keeps the footprint, so no wire changes.
# The routed arrivals differ from the tree stage's estimate mostly at
# the SRAM clock pins, whose wires are the longest single clock wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source flow/scripts/cts_figures.tcl

set block   [ord::get_db_block]
set goal    $::env(BACKEND_SKEW_TRIM_PS)
set corners [sta::scenes]
set_propagated_clock [all_clocks]

# ==================================================================
# Extracted parasitics
# ==================================================================

foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_extracted.spef
}

# ==================================================================
# Data slew
# ==================================================================

# Drivers of pins still over the slew margin take a faster threshold,
# which keeps their footprint and wires
set_max_transition $::env(BACKEND_ECO_MAX_SLEW_PS) [current_design]
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set pin [get_pins -quiet $inst_name/$pin_name]
    if { $pin == {} } {
      continue
    }
    set driver_pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver_pin != {} } {
      dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { [regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour] } {
      replace_cell $cell ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
      incr swapped
    }
  }
  utl::report "Data slew round $round: [dict size $drivers] drivers over the margin, $swapped swapped"
  if { $swapped == 0 } {
    break
  }
}

# ==================================================================
# Sinks and their clock cells
# ==================================================================

# Clock cells between a sink and the nearest branching net, nearest
# first: the leaf driver of a register, or the buffer and delay stages
# of an SRAM pin
proc trim_cells { pin_name } {
  set iterm [sta::sta_to_db_pin $::trim_pins($pin_name)]
  if { $iterm == "NULL" } {
    return {}
  }
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if { ![string match sram_clock_* [$inst getName]] } {
      break
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# The next threshold of a cell in the given direction, or nothing
proc trim_step { inst direction } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour] } {
    return {}
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if { $index < 0 || $index >= [llength $order] } {
    return {}
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if { [[ord::get_db] findMaster $name] == "NULL" } {
    return {}
  }
  return $name
}

proc trim_worst_slack { } {
  sta::worst_slack_cmd max
  set worst {}
  foreach corner [sta::scenes] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      if { $worst == {} || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# ==================================================================
# Trim rounds
# ==================================================================

# Each round makes the latest SRAM pin faster when an SRAM is the
# latest sink, and makes slower every cell that drives a sink more
# than the goal below the latest.
set sinks [backend_clock_sinks clk]
foreach pin $sinks {
  set ::trim_pins([get_full_name $pin]) $pin
}
set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [backend_sink_arrivals $sinks]
  set spreads [backend_arrival_spread $arrivals]
  set start_slack [trim_worst_slack]
  set report {}
  set done 1
  dict for {corner bounds} $spreads {
    lassign $bounds low high
    append report [format " %s %.1f to %.1f (%.1f)" $corner $low $high [expr {$high - $low}]]
    if { $high - $low > $goal } {
      set done 0
    }
  }
  utl::report "Clock trim round $round:$report, worst slack [format %.1f $start_slack] ps"
  if { $done } {
    break
  }

  set changes {}
  dict for {corner bounds} $spreads {
    lassign $bounds low high
    dict for {pin times} $arrivals {
      if { ![dict exists $times $corner] } {
        continue
      }
      set time [dict get $times $corner]
      if { $time < $high - $goal } {
        set direction slower
      } elseif { $time > $high - 2.0 && [string match *u_ram*/clk $pin] } {
        set direction faster
      } else {
        continue
      }
      foreach inst [trim_cells $pin] {
        set name [$inst getName]
        if { [dict exists $changes $name] } {
          break
        }
        set master [trim_step $inst $direction]
        if { $master != {} } {
          dict set changes $name [list [[$inst getMaster] getName] $master]
          break
        }
      }
    }
  }
  if { [dict size $changes] == 0 } {
    utl::report "Clock trim: no cell left to swap"
    break
  }

  # Each swap is kept only if the worst slack stays at or above zero, or
  # at or above where the round started
  set floor [expr {min(0.0, $start_slack)}]
  set kept 0
  dict for {name masters} $changes {
    set cell [get_cells [string map {\\ {}} $name]]
    replace_cell $cell [lindex $masters 1]
    if { [trim_worst_slack] < $floor } {
      replace_cell $cell [lindex $masters 0]
    } else {
      incr kept
    }
  }
  if { $kept == 0 } {
    utl::report "Clock trim round $round: no swap keeps the slack"
    break
  }
  incr swaps $kept
  utl::report "Clock trim round $round: $kept of [dict size $changes] swaps kept"
}

set arrivals [backend_sink_arrivals $sinks]
dict for {corner bounds} [backend_arrival_spread $arrivals] {
  lassign $bounds low high
  utl::report [format "Clock trim result %s: %.1f to %.1f ps, skew %.1f ps, %d swaps" \
    $corner $low $high [expr {$high - $low}] $swaps]
}

# ==================================================================
# Setup
# ==================================================================

# Cells that drive a path short of the goal take the next faster
# threshold, which keeps their footprint and wires. A swap is kept only
# if setup improves and the worst hold slack stays at or above its value
# before this step. The goal leaves a few ps for sign-off's own
# extraction.
set setup_goal 5.0

proc setup_worst { side } {
  set worst {}
  foreach corner [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    if { $worst == {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc setup_path_drivers { goal } {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $goal -digits 2
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if { ![regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> name pin master] } {
      continue
    }
    if { ![string match *_ASAP7_75t_L $master] || [dict exists $drivers $name] } {
      continue
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if { $cell == {} } {
      continue
    }
    set faster [regsub {_L$} $master _SL]
    if { [[ord::get_db] findMaster $faster] == "NULL" } {
      continue
    }
    foreach pin_object [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if { [get_full_name $pin_object] eq "$name/$pin" } {
        dict set drivers $name $cell
      }
    }
  }
  return $drivers
}

set hold_floor [setup_worst min]
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set worst [setup_worst max]
  utl::report [format "Setup round %d: worst slack %.1f ps" $round $worst]
  if { $worst >= $setup_goal } {
    break
  }
  set kept 0
  dict for {name cell} [setup_path_drivers $setup_goal] {
    set master [get_property $cell ref_name]
    set before [setup_worst max]
    replace_cell $cell [regsub {_L$} $master _SL]
    if { [setup_worst max] < $before || [setup_worst min] < $hold_floor } {
      replace_cell $cell $master
    } else {
      incr kept
    }
    if { [setup_worst max] >= $setup_goal } {
      break
    }
  }
  incr setup_swaps $kept
  if { $kept == 0 } {
    break
  }
}
utl::report [format "Setup result: worst slack %.1f ps, %d threshold swaps" \
  [setup_worst max] $setup_swaps]

# ==================================================================
# Result
# ==================================================================

utl::report "Data pins over [expr {$::env(BACKEND_ECO_MAX_SLEW_PS)}] ps: [sta::max_slew_violation_count]"
set worst_clock 0.0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set worst_clock [expr {max($worst_clock, [get_property $pin slew_max])}]
  }
}
utl::report [format "Slowest clock edge at a sink: %.1f ps" $worst_clock]
foreach corner $corners {
  utl::report [format "Worst slack %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
