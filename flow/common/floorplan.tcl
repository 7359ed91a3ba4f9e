# Floorplan procedures shared by both levels

# Return the block's ports whose names match a pattern, west to east in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern $name]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend found [list $base $bit $name]
    } else {
      lappend found [list $name -1 $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Place ports along the south edge from x, one track group apart, and return the next free x
proc place_south_row {names x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
      -pin_size {0.30 1.00} -force_to_die_boundary
    foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
      $pin setPlacementStatus FIRM
    }
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Total width a row of ports takes
proc row_width {names pitch} {
  return [expr {[llength $names] * $pitch}]
}

# Snap a coordinate to a grid counted from an origin
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Keep standard cells out of a rectangle
proc keep_out {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Keep standard cells out of a ring around an instance
proc keep_out_around {inst margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  keep_out [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Centre of a port along the south edge, in um
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the standard cells whose names start with one of the prefixes
proc cells_of {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
