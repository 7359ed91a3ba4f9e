# Power grid current density

set odb_file $::env(DENSITY_ODB)
set lef_file $::env(DENSITY_TECH_LEF)
set current_files $::env(DENSITY_CURRENTS)
set tolerance_um 2.0
if {[info exists ::env(DENSITY_TOLERANCE_UM)]} {
  set tolerance_um $::env(DENSITY_TOLERANCE_UM)
}
set failures 0

# Read the DC limits from the technology LEF
if {[catch {open $lef_file r} channel]} {
  puts "density: cannot read $lef_file"
  puts "CURRENT FAIL"
  exit 1
}
set layer ""
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {$layer ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [lindex $words 0] eq "DCCURRENTDENSITY"} {
    # Only the single-value form is understood; a width table marks the layer unreadable.
    if {[lindex $words 1] eq "AVERAGE" && [string is double -strict [lindex $words 2]] && [lindex $words 3] eq ";"} {
      set limit($layer) [lindex $words 2]
    } else {
      set limit($layer) unreadable
    }
  }
}
close $channel
foreach name [lsort [array names limit]] {
  puts "density: limit $name $limit($name)"
}

# Read the routed database
read_db $odb_file
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDefUnits]
set tolerance [expr {round($tolerance_um * $dbu)}]
set bin_size [expr {20 * $dbu}]

# Record a shape in every bin it touches, bloated by the tolerance
proc add_shape {key box} {
  global shape_bins bin_size tolerance shape_count shapes
  lassign $box xl yl xh yh
  set id [incr shape_count]
  set shapes($id) $box
  for {set bx [expr {($xl - $tolerance) / $bin_size}]} {$bx <= ($xh + $tolerance) / $bin_size} {incr bx} {
    for {set by [expr {($yl - $tolerance) / $bin_size}]} {$by <= ($yh + $tolerance) / $bin_size} {incr by} {
      lappend shape_bins($key,$bx,$by) $id
    }
  }
  return $id
}

# Return the shapes of a key that hold both points, each within the given distance
proc find_shapes {key x0 y0 x1 y1 distance} {
  global shape_bins bin_size shapes
  set found {}
  set bin "$key,[expr {$x0 / $bin_size}],[expr {$y0 / $bin_size}]"
  if {![info exists shape_bins($bin)]} {
    return $found
  }
  foreach id $shape_bins($bin) {
    lassign $shapes($id) xl yl xh yh
    if {$x0 >= $xl - $distance && $x0 <= $xh + $distance && $y0 >= $yl - $distance && $y0 <= $yh + $distance
        && $x1 >= $xl - $distance && $x1 <= $xh + $distance && $y1 >= $yl - $distance && $y1 <= $yh + $distance} {
      lappend found $id
    }
  }
  return $found
}

# Map each pair of routing layers to the cut layer between them
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING"} {
    set upper [$tech_layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
      set above [$upper getUpperLayer]
      if {$above ne "NULL"} {
        set cut_between([$tech_layer getName],[$above getName]) [$upper getName]
        set cut_between([$above getName],[$tech_layer getName]) [$upper getName]
      }
    }
  }
}

# Count the cuts of a via definition
proc via_cuts {via} {
  set cuts 0
  set cut_layer ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
      set cut_layer [[$box getTechLayer] getName]
    }
  }
  return [list $cut_layer $cuts]
}

# Apply an instance orientation and origin to a master rectangle
proc place_box {orient origin xl yl xh yh} {
  lassign $origin ox oy
  switch $orient {
    R0 { set points [list $xl $yl $xh $yh] }
    R90 { set points [list [expr {-$yh}] $xl [expr {-$yl}] $xh] }
    R180 { set points [list [expr {-$xh}] [expr {-$yh}] [expr {-$xl}] [expr {-$yl}]] }
    R270 { set points [list $yl [expr {-$xh}] $yh [expr {-$xl}]] }
    MY { set points [list [expr {-$xh}] $yl [expr {-$xl}] $yh] }
    MX { set points [list $xl [expr {-$yh}] $xh [expr {-$yl}]] }
    MXR90 { set points [list $yl $xl $yh $xh] }
    MYR90 { set points [list [expr {-$yh}] [expr {-$xh}] [expr {-$yl}] [expr {-$xl}]] }
  }
  lassign $points xl yl xh yh
  return [list [expr {$xl + $ox}] [expr {$yl + $oy}] [expr {$xh + $ox}] [expr {$yh + $oy}]]
}

# Index the special wires, vias and supply pins of every supply net
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  set wires 0
  set vias 0
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_cuts $via] cut_layer cuts
        set id [add_shape "$net_name,$cut_layer" $rect]
        set shape_cuts($id) $cuts
        set shape_name($id) [$via getName]
        incr vias
      } else {
        set id [add_shape "$net_name,[[$box getTechLayer] getName]" $rect]
        set shape_name($id) "[[$box getTechLayer] getName] wire"
        incr wires
      }
    }
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    set master [$instance getMaster]
    set terminal [$iterm getMTerm]
    set master_key "[$master getName]/[$terminal getName]"
    if {![info exists master_shapes($master_key)]} {
      set master_shapes($master_key) {}
      foreach mpin [$terminal getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_layer [$box getTechLayer]
          if {$pin_layer ne "NULL" && [$pin_layer getType] eq "ROUTING"} {
            lappend master_shapes($master_key) [list [$pin_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set orient [$instance getOrient]
    set origin [$instance getOrigin]
    foreach shape $master_shapes($master_key) {
      lassign $shape pin_layer xl yl xh yh
      set id [add_shape "$net_name,$pin_layer,pin" [place_box $orient $origin $xl $yl $xh $yh]]
      set shape_name($id) "pin [$instance getName]/[$terminal getName]"
      incr pins
    }
  }
  if {$wires + $vias > 0} {
    lappend supply_nets $net_name
  }
  puts "density: net $net_name has $wires wires, $vias vias and $pins pin shapes"
}

# Check that every supply net with a grid has a current file
array set current_file $current_files
foreach net_name $supply_nets {
  if {![info exists current_file($net_name)]} {
    puts "density: no current file for $net_name"
    incr failures
  }
}

# Match every resistor of the grid model to its wire or via
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
foreach {net_name file} $current_files {
  if {[lsearch $supply_nets $net_name] < 0} {
    puts "density: $net_name has no supply grid in $odb_file"
    incr failures
    continue
  }
  if {[catch {open $file r} channel]} {
    puts "density: cannot read $file"
    incr failures
    continue
  }
  puts "density: reading $file for $net_name"
  gets $channel line
  if {[string trim $line] ne $header} {
    puts "density: $file does not start with the expected header"
    incr failures
    close $channel
    continue
  }
  set rows 0
  set unreadable 0
  set unmatched 0
  set snapped 0
  set on_pins 0
  set bridged 0
  set one_node 0
  set no_limit 0
  array unset via_current
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ","]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $current]} {
      if {$unreadable < 5} {
        puts "density: unreadable line in $file: $line"
      }
      incr unreadable
      continue
    }
    incr rows
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set current [expr {abs($current) * 1000.0}]
    if {$layer0 eq $layer1} {
      set layer $layer0
    } elseif {[info exists cut_between($layer0,$layer1)]} {
      set layer $cut_between($layer0,$layer1)
    } else {
      set layer "$layer0/$layer1"
    }
    if {![info exists limit($layer)] || $limit($layer) eq "unreadable"} {
      if {![info exists missing_limit($layer)]} {
        puts "density: no readable limit for $layer"
        set missing_limit($layer) 1
      }
      incr no_limit
      continue
    }

    # Take the grid's own shapes before cell and macro pins, and exact matches before near ones
    set found {}
    foreach distance [list 0 $tolerance] {
      foreach suffix {"" ",pin"} {
        set found [find_shapes "$net_name,$layer$suffix" $x0 $y0 $x1 $y1 $distance]
        if {[llength $found] > 0} {
          break
        }
      }
      if {[llength $found] > 0} {
        if {$suffix eq ",pin"} {
          incr on_pins
        }
        break
      }

      # The solver may move one node of a via to the nearest node of its layer, outside the via.
      if {$layer0 ne $layer1} {
        set found [concat [find_shapes "$net_name,$layer" $x0 $y0 $x0 $y0 $distance] [find_shapes "$net_name,$layer" $x1 $y1 $x1 $y1 $distance]]
        if {[llength $found] > 0} {
          incr one_node
          break
        }
        continue
      }

      # The solver also joins pin shapes of neighbouring cells directly, so such a piece is rated on the narrower end.
      set ends {}
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        lappend ends [concat [find_shapes "$net_name,$layer" $x $y $x $y $distance] [find_shapes "$net_name,$layer,pin" $x $y $x $y $distance]]
      }
      if {[llength [lindex $ends 0]] > 0 && [llength [lindex $ends 1]] > 0} {
        set found [concat {*}$ends]
        incr bridged
        break
      }
    }
    if {[llength $found] > 0 && $distance > 0} {
      incr snapped
    }
    if {[llength $found] == 0} {
      if {$unmatched < 10} {
        puts [format "density: no %s shape of %s at (%.3f %.3f) (%.3f %.3f)" $layer $net_name \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      incr unmatched
      continue
    }

    # Sum the currents of each via array and rate a wire piece at once
    if {$layer0 ne $layer1} {
      set id [lindex $found 0]
      if {![info exists via_current($id)]} {
        set via_current($id) 0.0
      }
      set via_current($id) [expr {$via_current($id) + $current}]
      set via_layer($id) $layer
      continue
    }

    # Rate a piece by its narrowest carrying shape, to stay on the safe side
    set width 0
    foreach id $found {
      lassign $shapes($id) xl yl xh yh
      set side [expr {min($xh - $xl, $yh - $yl)}]
      if {$width == 0 || $side < $width} {
        set width $side
        set carrier $id
      }
    }
    set fraction [expr {$current / (double($width) / $dbu) / $limit($layer)}]
    if {![info exists worst($layer)] || $fraction > [lindex $worst($layer) 0]} {
      set worst($layer) [list $fraction $current [expr {double($width) / $dbu}] \
        [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}] $net_name $shape_name($carrier)]
    }
  }
  close $channel

  # Share each via array's current among its cuts
  foreach id [array names via_current] {
    set layer $via_layer($id)
    if {$shape_cuts($id) < 1} {
      puts "density: via $shape_name($id) has no cuts"
      incr unmatched
      continue
    }
    set per_cut [expr {$via_current($id) / $shape_cuts($id)}]
    set fraction [expr {$per_cut / $limit($layer)}]
    if {![info exists worst($layer)] || $fraction > [lindex $worst($layer) 0]} {
      lassign $shapes($id) xl yl xh yh
      set worst($layer) [list $fraction $via_current($id) $shape_cuts($id) \
        [expr {double($xl + $xh) / 2 / $dbu}] [expr {double($yl + $yh) / 2 / $dbu}] $net_name $shape_name($id)]
    }
  }

  puts "density: $net_name $rows resistors, [array size via_current] via arrays, $on_pins on pins, $bridged joining two shapes, $one_node vias with one node outside, $snapped matched within $tolerance_um um, $unmatched unmatched, $unreadable unreadable, $no_limit without a limit"
  if {$rows == 0} {
    puts "density: $file holds no resistors"
    incr failures
  }
  set failures [expr {$failures + $unmatched + $unreadable + $no_limit}]
}

# Report the worst piece of each layer
puts [format "%-10s %8s %10s %12s  %s" layer ratio current "width/cuts" "place (um), net, shape (a via shows the current of its array)"]
foreach layer [lsort [array names worst]] {
  lassign $worst($layer) fraction current size x y net_name name
  set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "[format %d $size] cuts" : "[format %.3f $size] um"}]
  puts [format "%-10s %8.3f %7.4f mA %12s  (%.3f %.3f) %s %s" $layer $fraction $current $kind $x $y $net_name $name]
  if {$fraction > 1.0} {
    puts "density: $layer exceeds its limit of $limit($layer)"
    incr failures
  }
}

if {$failures > 0} {
  puts "CURRENT FAIL"
  exit 1
}
puts "CURRENT PASS"
exit 0
