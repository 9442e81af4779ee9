# ------------------------------------------------------------------
# cts_sram_clock.tcl   SRAM clock pins onto the register tree
# ------------------------------------------------------------------

set block        [ord::get_db_block]
set early        $::env(BACKEND_SRAM_EARLY_PS)
set sram_buffer  [[ord::get_db] findMaster $::env(BACKEND_SRAM_CLOCK_CELL)]
set ::slow_corner [lindex [sta::scenes] 0]
set ::fast_corner [lindex [sta::scenes] end]
set slow_corner  $::slow_corner
set fast_corner  $::fast_corner

proc sram_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc sram_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Database names escape the brackets that timing names show plainly
proc sram_arrival { pin_name corner } {
  sta::worst_slack_cmd max
  set arrivals [backend_clock_arrivals [get_pins [string map {\\ {}} $pin_name]] max]
  if { ![dict exists $arrivals $corner] } {
    utl::error FLW 930 "No clock arrival at $pin_name in corner $corner."
  }
  return [dict get $arrivals $corner]
}

# Parked pins, found again if this runs in a later session
if { ![info exists ::backend_sram_pins] } {
  set ::backend_sram_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] == "NULL" } {
      lappend ::backend_sram_pins [list [$inst getName] clk]
    }
  }
}

# ==================================================================
# Ungated register tree
# ==================================================================

# Nets reached from the clk pin through buffers only, each with its
# driver's output pin
set candidates {}
set frontier [list [[$block findBTerm clk] getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![sram_is_buffer $inst] } {
        continue
      }
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      lappend candidates [list [$output getNet] $output]
      lappend next [$output getNet]
    }
  }
  set frontier $next
}
utl::report "[llength $candidates] ungated clock tree nets"

proc sram_pin_arrivals { pin_name } {
  set arrivals {}
  foreach corner [list $::slow_corner $::fast_corner] {
    lappend arrivals [sram_arrival $pin_name $corner]
  }
  return $arrivals
}

set candidate_arrivals {}
foreach candidate $candidates {
  lassign $candidate net output
  lassign [sram_centre $output] x y
  lappend candidate_arrivals [list $net $x $y \
    {*}[sram_pin_arrivals "[[$output getInst] getName]/[[$output getMTerm] getName]"]]
}

# ==================================================================
# Bank request registers
# ==================================================================

# Flops that drive an SRAM input, through buffers and inverters
proc sram_request_clock_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set source [$driver getInst]
      if { [[$source getMaster] isSequential] } {
        if { [$source findITerm CLK] != "NULL" } {
          dict set pins "[$source getName]/CLK" 1
        }
        break
      }
      if { ![sram_is_buffer $source] } {
        break
      }
      set inputs {}
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs $input
        }
      }
      if { [llength $inputs] != 1 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [dict keys $pins]
}

# ==================================================================
# Arrival targets
# ==================================================================

# Each SRAM pin aims at its bank registers' arrival less the planned
# offset, but no earlier than the guard below the latest register, so
# that the skew over all sinks stays inside its limit.
set guard $::env(BACKEND_SRAM_SKEW_GUARD_PS)
set latest_slow 0.0
set latest_fast 0.0
foreach pin [backend_clock_sinks clk] {
  set arrivals [backend_clock_arrivals $pin max]
  if { [dict exists $arrivals $slow_corner] } {
    set latest_slow [expr {max($latest_slow, [dict get $arrivals $slow_corner])}]
    set latest_fast [expr {max($latest_fast, [dict get $arrivals $fast_corner])}]
  }
}
utl::report [format "Latest register clock arrival %.1f ps (%s), %.1f ps (%s)" \
  $latest_slow $slow_corner $latest_fast $fast_corner]

# ==================================================================
# Hang each SRAM on the tree
# ==================================================================

# Each SRAM gets a buffer beside the driver of an ungated tree net,
# which drives the wire to its pin. The net is the latest one whose
# predicted arrival at the pin is not after the target. The delay of
# buffer and wire is modelled as a line in distance, fitted to the
# first choice and used for the second.
set sram_entries {}
set index 0
foreach entry $::backend_sram_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  lassign [sram_centre $clock_pin] pin_x pin_y
  set requests [sram_request_clock_pins $inst]
  if { [llength $requests] == 0 } {
    utl::error FLW 931 "No request register drives $inst_name."
  }
  set request_slow 0.0
  set request_fast 0.0
  foreach request $requests {
    lassign [sram_pin_arrivals $request] slow fast
    set request_slow [expr {$request_slow + $slow / [llength $requests]}]
    set request_fast [expr {$request_fast + $fast / [llength $requests]}]
  }
  set target_slow [expr {max($request_slow - $early, $latest_slow - $guard)}]
  set target_fast [expr {max($request_fast - $early, $latest_fast - $guard)}]

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_net_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  lappend sram_entries [list $inst_name $pin_name $buffer $pin_x $pin_y \
    $target_slow $target_fast [llength $requests]]
  incr index
}

# The candidate whose predicted arrival at the pin is the latest one
# not after the target, or nothing
proc sram_latest_before { candidates target intercept slope } {
  set best {}
  set best_arrival {}
  foreach candidate $candidates {
    lassign $candidate distance net x y arrival_slow arrival_fast
    set predicted [expr {$arrival_slow + $intercept + $slope * $distance}]
    if { $predicted <= $target && ($best_arrival == {} || $predicted > $best_arrival) } {
      set best [list $net $x $y $arrival_slow $arrival_fast $distance]
      set best_arrival $predicted
    }
  }
  return $best
}

# Repeaters every segment from the buffer to the pin
# A single buffer beside a tree net 80 to 175 um away gave the SRAM
# clock pins slews of 100 to 290 ps at TT, over the SRAM's own 227 ps
# limit on the longest. The chain is rebuilt whenever the buffer moves.
set ::sram_segment [ord::microns_to_dbu $::env(BACKEND_SRAM_CLOCK_SEGMENT_UM)]
proc sram_repeaters { index buffer x y pin_x pin_y } {
  global sram_chain sram_wires
  set block [ord::get_db_block]
  set sram_net [$block findNet "sram_clock_net_$index"]
  [$buffer findITerm Y] disconnect
  if { [info exists sram_chain($index)] } {
    foreach inst $sram_chain($index) {
      odb::dbInst_destroy $inst
    }
    foreach wire $sram_wires($index) {
      odb::dbNet_destroy $wire
    }
  }
  set sram_chain($index) {}
  set sram_wires($index) {}

  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set count [expr {max(0, int(ceil(double($distance) / $::sram_segment)) - 1)}]
  set previous $buffer
  for {set step 1} {$step <= $count} {incr step} {
    set repeater [odb::dbInst_create $block [$buffer getMaster] "sram_clock_repeater_${index}_$step"]
    set wire [odb::dbNet_create $block "sram_clock_wire_${index}_$step"]
    $wire setSigType CLOCK
    [$previous findITerm Y] connect $wire
    [$repeater findITerm A] connect $wire
    set fraction [expr {double($step) / ($count + 1)}]
    $repeater setLocation [expr {$x + round(($pin_x - $x) * $fraction)}] \
      [expr {$y + round(($pin_y - $y) * $fraction)}]
    $repeater setPlacementStatus PLACED
    lappend sram_chain($index) $repeater
    lappend sram_wires($index) $wire
    set previous $repeater
  }
  [$previous findITerm Y] connect $sram_net
  return $count
}

# Delay model: intercept and slope per corner, in ps and ps/um
set model [dict create slow {20.0 0.15} fast {10.0 0.08}]
set reach 80.0

for {set pass 0} {$pass < 2} {incr pass} {
  set index 0
  foreach entry $sram_entries {
    lassign $entry inst_name pin_name buffer pin_x pin_y target_slow target_fast
    lassign [dict get $model slow] slow_intercept slow_slope
    # Nets within reach of the pin, or else the four nearest
    set nearby {}
    foreach candidate $candidate_arrivals {
      lassign $candidate net x y
      lappend nearby [list [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] {*}$candidate]
    }
    set nearby [lsort -real -index 0 $nearby]
    set within {}
    foreach candidate $nearby {
      if { [lindex $candidate 0] <= $reach } {
        lappend within $candidate
      }
    }
    if { [llength $within] == 0 } {
      set within [lrange $nearby 0 3]
    }

    # A pin that no net within reach can serve early enough looks at
    # every net, since an earlier net farther away still arrives first
    set best [sram_latest_before $within $target_slow $slow_intercept $slow_slope]
    if { $best == {} } {
      set best [sram_latest_before $nearby $target_slow $slow_intercept $slow_slope]
    }
    set earliest {}
    set earliest_arrival {}
    foreach candidate $nearby {
      lassign $candidate distance net x y arrival_slow arrival_fast
      set predicted [expr {$arrival_slow + $slow_intercept + $slow_slope * $distance}]
      if { $earliest_arrival == {} || $predicted < $earliest_arrival } {
        set earliest [list $net $x $y $arrival_slow $arrival_fast $distance]
        set earliest_arrival $predicted
      }
    }
    if { $best == {} } {
      set best $earliest
    }
    if { $best == {} } {
      utl::error FLW 932 "No ungated clock net for $inst_name."
    }
    lassign $best net x y arrival_slow arrival_fast distance
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set repeaters($index) [sram_repeaters $index $buffer $x $y $pin_x $pin_y]
    set chosen($index) [list [$net getName] $arrival_slow $arrival_fast $distance]
    incr index
  }

  estimate_parasitics -placement
  set points {slow {} fast {}}
  set index 0
  foreach entry $sram_entries {
    lassign $entry inst_name pin_name buffer pin_x pin_y target_slow target_fast
    lassign $chosen($index) net_name arrival_slow arrival_fast distance
    lassign [sram_pin_arrivals "$inst_name/$pin_name"] slow fast
    dict lappend points slow [list $distance [expr {$slow - $arrival_slow}]]
    dict lappend points fast [list $distance [expr {$fast - $arrival_fast}]]
    incr index
  }

  # Least-squares line through the measured delays
  foreach corner {slow fast} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    foreach point [dict get $points $corner] {
      lassign $point x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_xx [expr {$sum_xx + $x * $x}]
      set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
    if { $spread > 1e-6 } {
      set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
    } else {
      set slope [lindex [dict get $model $corner] 1]
    }
    set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
    dict set model $corner [list $intercept $slope]
    utl::report [format "SRAM clock buffer and wire, %s corner: %.1f ps + %.3f ps/um" $corner $intercept $slope]
  }
}

# ==================================================================
# Delay stages
# ==================================================================

# A pin still early by more than the tolerance gets delay buffers in
# front of its SRAM clock buffer, one per round, each measured.
set delay_master [[ord::get_db] findMaster $::env(BACKEND_SRAM_DELAY_CELL)]
set tolerance 6.0
set stages {}
for {set round 0} {$round < 6} {incr round} {
  set added 0
  set index 0
  foreach entry $sram_entries {
    lassign $entry inst_name pin_name buffer pin_x pin_y target_slow target_fast
    lassign [sram_pin_arrivals "$inst_name/$pin_name"] slow fast
    if { $slow < $target_slow - $tolerance } {
      set input [$buffer findITerm A]
      set source_net [$input getNet]
      set name "sram_clock_delay_${index}_$round"
      set delay [odb::dbInst_create $block $delay_master $name]
      set delay_net [odb::dbNet_create $block "${name}_net"]
      $delay_net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $source_net
      [$delay findITerm Y] connect $delay_net
      $input connect $delay_net
      set location [$buffer getLocation]
      $delay setLocation [lindex $location 0] [lindex $location 1]
      $delay setPlacementStatus PLACED
      dict incr stages $index
      incr added
    }
    incr index
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
  utl::report "SRAM clock delay round $round: $added stages added"
}

set index 0
foreach entry $sram_entries {
  lassign $entry inst_name pin_name buffer pin_x pin_y target_slow target_fast requests
  lassign [sram_pin_arrivals "$inst_name/$pin_name"] slow fast
  set count [expr {[dict exists $stages $index] ? [dict get $stages $index] : 0}]
  utl::report [format "%-34s on %-26s %d repeaters %d delay stages  %5.1f ps for %5.1f (%s)  %5.1f ps for %5.1f (%s)" \
    $inst_name [lindex $chosen($index) 0] $repeaters($index) $count $slow $target_slow $slow_corner $fast $target_fast $fast_corner]
  incr index
}

global_connect
