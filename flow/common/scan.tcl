# Scan procedures shared by both levels

# Swap flip-flops for scan flip-flops and report the counts
proc replace_scan_flops {} {
  scan_replace
  set scan 0
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr scan
    } elseif {[string match sg13g2_df* $master]} {
      incr plain
    }
  }
  puts "scan: $scan scan flip-flops, $plain plain flip-flops left"
  if {$plain > 0} {
    error "scan: $plain flip-flops have no scan twin"
  }
}
