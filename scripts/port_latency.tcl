# Clock latency of the partition's port registers

# For the top's balancing: each data port's registers, their earliest and latest late
# clock arrival counted from the clock port, and their number
proc write_port_latency {block path} {
  sta::worst_slack_cmd max
  # The clock port's own arrival is zero: the constraints set no source latency
  set origin 0.0
  set file [open $path w]
  puts $file "# port, earliest and latest late clock arrival of its registers from the clock port (ps), registers"
  set count 0
  set objects [dict create]
  foreach object [get_ports *] { dict set objects [get_name $object] $object }
  foreach port [lsort -dictionary [dict keys $objects]] {
    if {[regexp {^(clk|rst_n|scan_|test_)} $port]} continue
    set object [dict get $objects $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      set ends [get_fanout -from $object -flat -endpoints_only]
    } elseif {$direction eq "output"} {
      set ends [get_fanin -to $object -flat -startpoints_only]
    } else {
      continue
    }
    set arrivals {}
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set name [get_full_name [$end instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} continue
      lappend arrivals [expr {[balance_pin_arrival $iterm] - $origin}]
    }
    if {[llength $arrivals] == 0} continue
    puts $file [format "%s %.1f %.1f %d" $port [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    incr count
  }
  close $file
  puts "balance: latency of $count ports from the clock port written to $path"
}
