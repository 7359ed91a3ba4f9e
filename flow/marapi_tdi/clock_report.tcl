# Clock arrivals at the partition interface

# Insertion delay of the partition's tree, midway between its early and late paths
# With a port latency table (BALANCE_LATENCY, the interface balancing trial), the slow
# corner takes the mean latency of the partition's port registers instead
proc partition_insertion {corner} {
  if {$corner eq "slow" && [info exists ::env(BALANCE_LATENCY)] && $::env(BALANCE_LATENCY) ne ""} {
    set handle [open $::env(BALANCE_LATENCY)]
    set sum 0.0
    set count 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\d+$} $line -> port early late]} {
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
    close $handle
    if {$count == 0} { error "clock_report: no latency in $::env(BALANCE_LATENCY)" }
    return [expr {$sum / $count / 1000.0}]
  }
  set file [file join $::env(PARTITION_VIEWS) tdi_partition_$corner.lib]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start >= 0 && [regexp {values\("([-0-9.e]+)"\)} [string range $text $start end] -> value]} {
      lappend times $value
    }
  }
  if {[llength $times] != 2} {
    error "clock_report: no clock tree path in $file"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrival at a partition's registers: its clock pin plus its own tree
proc partition_arrival {index corner} {
  set pin [get_pins u_partition_$index/clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
  return [expr {[sta::time_sta_ui $arrival] + [partition_insertion $corner]}]
}

# Compare the partitions' registers with the mean of the top's registers
proc report_partition_clocks {corner} {
  set top_mean [mean_clock_arrival clk $corner]
  set worst 0.0
  foreach index {0 1 2 3} {
    set registers [partition_arrival $index $corner]
    set difference [expr {1000.0 * ($registers - $top_mean)}]
    set worst [expr {max($worst, abs($difference))}]
    puts [format "clock_report: u_partition_%d registers at %.3f ns, top registers at %.3f ns, %+.0f ps" \
      $index $registers $top_mean $difference]
  }
  puts [format "clock_report: worst difference %.0f ps at the %s corner" $worst $corner]
  return $worst
}
