# Shapes of a level for its picture

# Usage: openroad -exit -no_init -no_splash -threads 1 picture_shapes.tcl, with PICTURE_DB
# the level's database and PICTURE_SHAPES the text file to write

source [file join [file dirname [info script]] cell_kind.tcl]

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "picture_shapes: [$block getName] from $::env(PICTURE_DB)"

proc box_um {rect} {
  upvar #0 dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

proc centre_um {rect} {
  upvar #0 dbu dbu
  return [format "%.3f %.3f" [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
    [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(PICTURE_SHAPES) w]
puts $out "die [$block getName] [box_um [$block getDieArea]]"

# Write macros and cells, leaving out fill
set cells 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set box [box_um [$inst getBBox]]
  if {$kind eq "macro"} {
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $box"
  } elseif {$kind ne "physical"} {
    puts $out "cell $kind $box"
    incr cells
  }
}
puts "picture_shapes: $cells cells"

# Write the clock nets: their routed segments, or before routing lines from each driver
# to its loads
set nets 0
set segments 0
set lines 0
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets

  # Tell the tree's trunk from the leaf nets that reach registers, gates and macros
  set level trunk
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] in {sequential clock_gate macro}} {
      set level leaf
      break
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          puts $out "wire $level [box_um [$shape getBox]]"
          incr segments
        }
      }
    }
    continue
  }

  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre_um [$iterm getBBox]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [centre_um [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [centre_um [$bterm getBBox]]
    } else {
      lappend loads [centre_um [$bterm getBBox]]
    }
  }
  foreach load $loads {
    if {$driver ne ""} {
      puts $out "clock $level $driver $load"
      incr lines
    }
  }
}
close $out
puts "picture_shapes: $nets clock nets, $segments routed segments, $lines unrouted driver-to-load lines"
puts "picture_shapes: wrote $::env(PICTURE_SHAPES)"
