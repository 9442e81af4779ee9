# ------------------------------------------------------------------
# route_open_check.tcl   Fails on signal nets left without wires
# ------------------------------------------------------------------

# The detailed router skips a net that has no global route and says
# nothing, so such a net stays open with zero violations reported.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $pins >= 2 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 961 "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
utl::report "Every signal net with two or more pins has wires"
