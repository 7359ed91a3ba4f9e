# Scan chain stitching after global placement

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Remove cells left driving nothing after a port moved to a chain
proc sweep_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_ports $::env(SCAN_CHAIN_PORTS)
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set band [expr {60.0 * $dbu}]

# Gather the scan flip-flops of each clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [expr {int($y / $band)}] $x [$inst getName] $inst]
}
dict for {clock members} $flops {
  puts "stitch: [llength $members] scan flip-flops on $clock"
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    error "stitch: no chain is planned for the flip-flops on $clock"
  }
}

# Connect every scan enable
set enable [[$block findBTerm scan_en] getNet]
dict for {clock members} $flops {
  foreach member $members {
    [[lindex $member 3] findITerm SCE] connect $enable
  }
}

# Return the centre of a port in database units
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flip-flops in rings around a point, turning at the end of each ring
proc ring_walk {members x0 y0 band outward} {
  set rings [dict create]
  foreach member $members {
    lassign $member angle radius
    dict lappend rings [expr {int($radius / $band)}] $member
  }
  set keys [lsort -integer [dict keys $rings]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set walk {}
  set turn 0
  foreach key $keys {
    set ring [lsort -real -index 0 [dict get $rings $key]]
    if {$turn} {
      set ring [lreverse $ring]
    }
    lappend walk {*}$ring
    set turn [expr {!$turn}]
  }
  return $walk
}

proc member_distance {member point} {
  lassign [lindex $member 3] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py)}]
}

# Cut each clock's flip-flops into sectors around its chains' ports
# Each chain leaves its scan_in port, runs out through its sector and comes back to its
# scan_out port, so that both ends of the chain lie beside the ports.
foreach clock [lsort -unique $chain_clocks] {
  set indices {}
  foreach port $chain_ports chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend indices [list $port [lindex [port_centre "scan_in\[$port\]"] 0]]
    }
  }
  set indices [lsort -integer -index 1 $indices]
  set x0 0
  set y0 0
  foreach entry $indices {
    lassign [port_centre "scan_in\[[lindex $entry 0]\]"] x y
    set x0 [expr {$x0 + $x}]
    set y0 [expr {$y0 + $y}]
  }
  set x0 [expr {$x0 / [llength $indices]}]
  set y0 [expr {$y0 / [llength $indices]}]

  # Sort by angle from the ports, west first
  set polar {}
  foreach member [dict get $flops $clock] {
    set inst [lindex $member 3]
    lassign [$inst getLocation] x y
    lappend polar [list [expr {atan2($y - $y0, $x - $x0)}] [expr {hypot($x - $x0, $y - $y0)}] $inst [list $x $y] [$inst getName]]
  }
  set polar [lsort -real -decreasing -index 0 $polar]

  set count [llength $indices]
  set total [llength $polar]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indices $k 0]
    set sector [lrange $polar [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $sector] / 2}]
    set source_point [port_centre "scan_in\[$index\]"]
    set sink_point [port_centre "scan_out\[$index\]"]

    # Go out through the half on the scan_in side and back through the other
    set west [lrange $sector 0 [expr {$half - 1}]]
    set east [lrange $sector $half end]
    if {[lindex $source_point 0] <= [lindex $sink_point 0]} {
      set out $west
      set back $east
    } else {
      set out $east
      set back $west
    }
    set chain [concat [ring_walk $out $x0 $y0 $band 1] [ring_walk $back $x0 $y0 $band 0]]

    # Start at the flip-flop nearest scan_in and end at the one nearest scan_out
    set first 0
    set nearest {}
    for {set i 0} {$i < [llength $chain]} {incr i} {
      set d [member_distance [lindex $chain $i] $source_point]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        set first $i
      }
    }
    set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]

    # End no chain on a synchronizer's first stage
    set last -1
    set nearest {}
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[string match *stage1* [lindex $chain $i 4]]} continue
      set d [member_distance [lindex $chain $i] $sink_point]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        set last $i
      }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach member $chain {
      set inst [lindex $member 2]
      [$inst findITerm SCD] connect $source
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set source [$q getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $source
    sweep_driver $old
    puts [format "stitch: chain %d on %s, %d flip-flops, from %s (%.0f um from scan_in) to %s (%.0f um from scan_out)" \
      $index $clock [llength $chain] [lindex $chain 0 4] [expr {[member_distance [lindex $chain 0] $source_point] / $dbu}] \
      [lindex $chain end 4] [expr {[member_distance [lindex $chain end] $sink_point] / $dbu}]]
  }
}

# Connect the supplies of the cells that placement and stitching added
global_connect
