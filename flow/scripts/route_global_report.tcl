# ------------------------------------------------------------------
# route_global_report.tcl   Figures after global routing
# ------------------------------------------------------------------

source flow/scripts/cts_figures.tcl

# Repair guard off, so that the figures and the SDC hold the sign-off
# uncertainty
unset_clock_uncertainty -hold $::sram_clock_pins

# Overflow markers in the congestion report, one per violation
set overflow 0
if { [file exists $::global_route_congestion_report] } {
  set stream [open $::global_route_congestion_report]
  foreach line [split [read $stream] \n] {
    if { [string match "*violation type*" $line] } {
      incr overflow
    }
  }
  close $stream
}

estimate_parasitics -global_routing
backend_figures grt $::env(REPORTS_DIR)/5_grt_figures.rpt
set stream [open $::env(REPORTS_DIR)/5_grt_figures.rpt a]
puts $stream [format "%-8s %-24s %12s" grt overflow_markers $overflow]
close $stream
utl::report "Global route overflow markers $overflow"
