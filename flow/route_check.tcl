# Detailed routing starts only from a global route without overflow, unless a
# run is told to accept a few edges (ROUTE_OVERFLOW_LIMIT). The last
# incremental route of the step writes the first report, the full route the
# second.
# The router's report lists every gcell edge at or over capacity. Only an
# edge whose usage exceeds its capacity overflows.
proc congested_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr count
    }
  }
  return $count
}

set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {![file exists $report]} {
  set report $::env(REPORTS_DIR)/congestion.rpt
}
set overflow [congested_edges $report]
set limit $::env(ROUTE_OVERFLOW_LIMIT)
puts "Global route: $overflow congested gcell edges ([file tail $report])"

# The repairs after the first route move cells, and the incremental routes
# can leave a few edges over. One fresh route of the repaired design follows.
# A route that stores no congestion markers writes the earlier route's into
# its report, so those are removed first. A fresh route that leaves no report
# must have stored no marker.
if {$overflow > $limit} {
  set block [ord::get_db_block]
  set stale [$block findMarkerCategory "Global route"]
  if {$stale ne "NULL"} {
    odb::dbMarkerCategory_destroy $stale
  }
  set report $::env(REPORTS_DIR)/congestion_final.rpt
  file delete $report
  global_route -congestion_iterations 100 -congestion_report_file $report
  if {[file exists $report]} {
    set overflow [congested_edges $report]
  } elseif {[$block findMarkerCategory "Global route"] eq "NULL"} {
    set overflow 0
  } else {
    error "global route stored congestion markers but wrote no $report"
  }
  puts "Global route again: $overflow congested gcell edges"
}
if {$overflow > $limit} {
  error "global route leaves $overflow congested gcell edges, see $report"
}
