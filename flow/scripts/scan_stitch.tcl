# ------------------------------------------------------------------
# scan_stitch.tcl   Stitch scan chains by clock and location
# ------------------------------------------------------------------

proc scan_stitch_fail { message } {
  puts "scan_stitch: ERROR $message"
  error "scan_stitch: $message"
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_is_buffer { master_name } {
  return [regexp {^(BUF|HB)} $master_name]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_of { iterm } {
  set net [$iterm getNet]
  set path [[$iterm getInst] getName]
  for {set hop 0} {$hop < 64} {incr hop} {
    if { $net == "NULL" } {
      scan_stitch_fail "clock pin of $path is not connected"
    }
    set key [$net getId]
    if { [info exists ::scan_net_clock($key)] } {
      return $::scan_net_clock($key)
    }
    set port [scan_input_port $net]
    if { $port != "" } {
      set ::scan_net_clock($key) $port
      return $port
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      scan_stitch_fail "clock net [$net getName] of $path has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [scan_signal_inputs $inst]
      if { [llength $inputs] != 1 } {
        scan_stitch_fail "clock of $path passes through [$inst getName] ($master_name)"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  scan_stitch_fail "clock of $path is not traced within 64 cells"
}

# Clock domains and reset inputs within a few gates of a D pin
proc scan_sources { iterm levels } {
  set sources {}
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" || [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      set port [scan_input_port $net]
      if { $port != "" } {
        lappend sources port:$port
        continue
      }
      set driver [scan_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin == "NULL" } {
          set clock_pin [$inst findITerm clk]
        }
        if { $clock_pin != "NULL" } {
          lappend sources clock:[scan_clock_of $clock_pin]
        }
        continue
      }
      foreach input [scan_signal_inputs $inst] {
        lappend next [$input getNet]
      }
    }
    set frontier $next
  }
  return [lsort -unique $sources]
}

# Net that a scan input port feeds, past any port buffer
proc scan_port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    scan_stitch_fail "the block has no port $port_name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![scan_is_buffer [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# Tie cells and buffers left without loads
proc scan_remove_dangling { net } {
  while { $net != "NULL" } {
    if { [llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { ![string match TIE* $master_name] && ![scan_is_buffer $master_name] } {
      return
    }
    set upstream NULL
    set inputs [scan_signal_inputs $inst]
    if { [llength $inputs] == 1 } {
      set upstream [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order through horizontal strips, upward or downward
proc scan_snake { flops direction } {
  set count [llength $flops]
  if { $count < 2 } {
    return $flops
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set y_low [tcl::mathfunc::min {*}$ys]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_low) }]
  set strips [expr { max(1, min($count, int(round(sqrt($count * double($height) / (3.0 * $width)))))) }]
  set strip_height [expr { double($height) / $strips + 1e-6 }]

  set rows {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    lappend rows {}
  }
  foreach flop $flops {
    set strip [expr { min($strips - 1, int(([lindex $flop 2] - $y_low) / $strip_height)) }]
    if { $direction == "down" } {
      set strip [expr { $strips - 1 - $strip }]
    }
    lset rows $strip [concat [lindex $rows $strip] [list $flop]]
  }

  set order {}
  set rightward 1
  foreach row $rows {
    if { [llength $row] == 0 } {
      continue
    }
    set sorted [lsort -integer -index 1 [expr { $rightward ? "-increasing" : "-decreasing" }] $row]
    lappend order {*}$sorted
    set rightward [expr { !$rightward }]
  }
  return $order
}

# Up the west half of a band and down the east half, so that a chain
# starts and ends at the same edge
proc scan_band_order { flops } {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr { [llength $sorted] / 2 }]
  set west [lrange $sorted 0 [expr { $half - 1 }]]
  set east [lrange $sorted $half end]
  return [concat [scan_snake $west up] [scan_snake $east down]]
}

set scan_block [ord::get_db_block]
set scan_units [$scan_block getDbUnitsPerMicron]
array unset ::scan_net_clock
set core_clock clk
set ring_clock ring_clk
set core_chains 8
set reset_ports {rst_n ring_rst_n}

# Scan flops by clock domain
set domain_flops [dict create $core_clock {} $ring_clock {}]
foreach inst [$scan_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  if { ![dict exists $domain_flops $clock] } {
    scan_stitch_fail "[$inst getName] is clocked from $clock, neither $core_clock nor $ring_clock"
  }
  lassign [scan_center $inst] x y
  dict lappend domain_flops $clock [list $inst $x $y]
}
foreach clock [list $core_clock $ring_clock] {
  set count [llength [dict get $domain_flops $clock]]
  puts "scan_stitch: $count scan flip-flops on $clock"
  if { $count == 0 } {
    scan_stitch_fail "no scan flip-flop on $clock"
  }
}

# Synchroniser first stages
# A flop whose D comes within three gates from the other domain or a
# reset input counts as a first stage, which also covers held data
# loaded across the boundary.
set first_stages [dict create]
foreach clock [list $core_clock $ring_clock] {
  foreach flop [dict get $domain_flops $clock] {
    set inst [lindex $flop 0]
    foreach source [scan_sources [$inst findITerm D] 3] {
      lassign [split $source :] kind name
      if { ($kind == "clock" && $name != $clock) || ($kind == "port" && $name in $reset_ports) } {
        dict set first_stages [$inst getName] $source
      }
    }
  }
}
puts "scan_stitch: [dict size $first_stages] flip-flops take data from another domain or a reset input"

# Chains of near-equal length in column bands
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domain_flops $core_clock]]
set core_count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr { ($chain + 1) * $core_count / $core_chains }]
  lappend chains [list $chain $core_clock [scan_band_order [lrange $core_flops $start [expr { $end - 1 }]]]]
  set start $end
}
lappend chains [list $core_chains $ring_clock [scan_band_order [dict get $domain_flops $ring_clock]]]

# No chain ends on a first stage
set ordered {}
foreach entry $chains {
  lassign $entry chain clock flops
  set last [expr { [llength $flops] - 1 }]
  set pick $last
  while { $pick >= 0 && [dict exists $first_stages [[lindex $flops $pick 0] getName]] } {
    incr pick -1
  }
  if { $pick < 0 } {
    scan_stitch_fail "chain $chain holds only synchroniser first stages"
  }
  if { $pick != $last } {
    set moved [lindex $flops $pick]
    set flops [concat [lreplace $flops $pick $pick] [list $moved]]
  }
  lappend ordered [list $chain $clock $flops]
}

# Stitch
foreach entry $ordered {
  lassign $entry chain clock flops
  set net [scan_port_net $scan_block "scan_in\[$chain\]"]

  # Input buffer at the port
  # The ports had no load when the flow buffered its inputs, and repair
  # later buffered only the chains whose first flop is far away.
  set in_bterm [$scan_block findBTerm "scan_in\[$chain\]"]
  if { $net == [$in_bterm getNet] } {
    set first [lindex $flops 0 0]
    set vt [lindex [split [[$first getMaster] getName] _] end]
    set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] \
      "scan_in_buffer_$chain"]
    set buffered_net [odb::dbNet_create $scan_block "scan_in_net_$chain"]
    set pin_box [$in_bterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    set net $buffered_net
  }

  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $scan_block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # Drive scan_out from the last QN through a buffer
  set port_name "scan_out\[$chain\]"
  set bterm [$scan_block findBTerm $port_name]
  if { $bterm == "NULL" } {
    scan_stitch_fail "the block has no port $port_name"
  }
  set port_net [$bterm getNet]
  set driver NULL
  if { $port_net != "NULL" } {
    set driver [scan_driver $port_net]
  }
  if { $driver != "NULL" && [scan_is_buffer [[[$driver getInst] getMaster] getName]] \
         && [llength [scan_loads $port_net]] == 0 } {
    set buffer_input [lindex [scan_signal_inputs [$driver getInst]] 0]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    scan_remove_dangling $old_net
  } else {
    set last [lindex $flops end 0]
    set vt [lindex [split [[$last getMaster] getName] _] end]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
    set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $scan_block "scan_out_net_$chain"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    if { $port_net != "NULL" } {
      $bterm disconnect
      scan_remove_dangling $port_net
    }
    $bterm connect $out_net
  }
}

# Report and chain order
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# chain clock length inversions scan_in scan_out, then flops from scan_in to scan_out"
foreach entry $ordered {
  lassign $entry chain clock flops
  set length [llength $flops]
  set wire 0
  set previous {}
  foreach flop $flops {
    lassign [scan_center [lindex $flop 0]] x y
    if { $previous != {} } {
      set wire [expr { $wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    set previous [list $x $y]
  }
  set last [lindex $flops end 0]
  lassign [scan_center $last] x y
  puts [format "scan_stitch: chain %d %-8s length %5d  hops %8.1f um  last %s (%.2f, %.2f)" \
    $chain $clock $length [expr { double($wire) / $scan_units }] [$last getName] \
    [expr { double($x) / $scan_units }] [expr { double($y) / $scan_units }]]
  puts $stream "chain $chain $clock $length $length scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $flops {
    puts $stream "  [[lindex $flop 0] getName]"
  }
}
close $stream
puts "scan_stitch: chain order written to $chain_file"
