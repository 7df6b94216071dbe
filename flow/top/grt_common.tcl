# Shared by the two global routing stages of the top.

# Number of overflowing edges on every layer, from a global routing log.
proc overflow_of {log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log]
  if {[llength $totals] == 0} {
    error "no congestion report in the global routing log"
  }
  return [lindex $totals end]
}

# The top's own layers over the tiles (M6, M7) get a lighter adjustment than
# the rest, which set_layers gave.
proc set_upper_adjustment {} {
  foreach layer {M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(GRT_UPPER_ADJUSTMENT)
  }
}

# A whole global route that allows congestion, so that the usage and any
# overflow reach the report; returns the router's summary, also written to
# $summary_file.
proc route_and_report {congestion_file summary_file} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $congestion_file -verbose
  set summary [utl::teeStringEnd]
  set fh [open $summary_file w]
  puts $fh $summary
  close $fh
  return $summary
}
