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

# Walk each clock's flip-flops in bands of rows, turning at each band's end
foreach clock [lsort -unique $chain_clocks] {
  set ordered {}
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops $clock]]]
  set rows [dict create]
  foreach member $sorted {
    dict lappend rows [lindex $member 0] $member
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  # Cut the walk into this clock's chains, balanced in length
  set indices {}
  foreach port $chain_ports chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend indices $port
    }
  }
  set count [llength $indices]
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # End no chain on a synchronizer's first stage
    if {[string match *stage1* [lindex $chain end 2]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set index [lindex $indices $k]
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach member $chain {
      set inst [lindex $member 3]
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
    puts "stitch: chain $index on $clock, [llength $chain] flip-flops, ends at [lindex $chain end 2]"
  }
}

# Connect the supplies of the cells that placement and stitching added
global_connect
