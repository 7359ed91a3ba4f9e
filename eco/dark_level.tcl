# tdi_partition dark-level ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_frozen.odb 6_frozen.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(BLOCK_DIR)/eco_timing.tcl

# Time the frozen database on its own extraction
read_corners frozen
report_eco frozen

# Read the patched partition's netlist beside the database
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST)
set patched [[$patched_db getChip] getBlock]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Name a register without the cell type that synthesis appends, which can differ between runs
proc register_key {inst} {
  return [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name the registers, ports and macro outputs that a net depends on
# Buffers, hold cells and repair cells are transparent, so the frozen database and the
# patched netlist give the same names for the same logic.
proc support {tag net} {
  upvar #0 support_$tag memo
  set id [$net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set memo($id) {}
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend leaves port:[$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend leaves macro:[$inst getName]/[[$driver getMTerm] getName]
    } elseif {[is_register $inst]} {
      lappend leaves register:[register_key $inst]
    } else {
      foreach input [signal_iterms $inst in] {
        lappend leaves {*}[support $tag [$input getNet]]
      }
    }
  }
  set memo($id) [lsort -unique $leaves]
  return $memo($id)
}

# List each block's endpoints: register data pins, macro inputs and output ports
proc endpoints {block} {
  set points [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [signal_iterms $inst in] {
        dict set points [$inst getName]/[[$iterm getMTerm] getName] $iterm
      }
    } elseif {[is_register $inst]} {
      foreach pin {D GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set points [register_key $inst]/$pin $iterm
        }
      }
    }
  }
  # Scan outputs are left out, since the chains are stitched after synthesis
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && ![string match scan_out* [$bterm getName]]} {
      dict set points port:[$bterm getName] $bterm
    }
  }
  return $points
}

proc endpoint_net {point} {
  return [$point getNet]
}

# Compare the two designs endpoint by endpoint
set frozen_registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set frozen_registers [register_key $inst] $inst
  }
}
set frozen_points [endpoints $block]
set patched_points [endpoints $patched]
set changed {}
set added_registers {}
dict for {name point} $patched_points {
  if {![dict exists $frozen_points $name]} {
    if {[string match */D $name]} {
      lappend added_registers [$point getInst]
    } else {
      error "eco: $name has no counterpart in the frozen database"
    }
    continue
  }
  set frozen_support [support frozen [endpoint_net [dict get $frozen_points $name]]]
  set patched_support [support patched [endpoint_net $point]]
  if {$frozen_support ne $patched_support} {
    lappend changed $name
  }
}
dict for {name point} $frozen_points {
  if {![dict exists $patched_points $name]} {
    error "eco: $name of the frozen database is gone from the patched netlist"
  }
}
puts "eco: [llength $added_registers] registers added, [llength $changed] endpoints changed"
foreach name $changed {
  puts "eco: changed $name"
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Collect the patched fan-in cones of the new registers and the changed endpoints
# The netlist's buffers are not copied. Repair buffers the new nets where they need it.
set cone [dict create]
proc collect_cone {net} {
  global cone
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $cone [$inst getName]]} {
    return
  }
  if {[is_buffer $inst]} {
    collect_cone [[lindex [signal_iterms $inst in] 0] getNet]
    return
  }
  dict set cone [$inst getName] $inst
  foreach input [signal_iterms $inst in] {
    collect_cone [$input getNet]
  }
}
foreach register $added_registers {
  collect_cone [[$register findITerm D] getNet]
}
foreach name $changed {
  collect_cone [endpoint_net [dict get $patched_points $name]]
}
set kinds [dict create]
dict for {name cell} $cone {
  dict incr kinds [[$cell getMaster] getName]
}
puts "eco: [dict size $cone] logic cells in the new cones: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"

# Record the database before any edit
remove_fillers
set masters [cell_masters $block]
set pins_before [net_pins $block]

# Take the changed endpoints off their old cones
set old_nets {}
foreach name $changed {
  set point [dict get $frozen_points $name]
  lappend old_nets [[$point getNet] getName]
  $point disconnect
}

# Sweep the cells that drive nothing any more
# Antenna diodes are no load, and go with their net. The sweep comes before the incremental
# route starts, since the global router crashed on cells and nets destroyed while it ran.
set removed {}
set dead $old_nets
while {[llength $dead] > 0} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set diodes {}
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    foreach input [signal_iterms $inst in] {
      lappend dead [[$input getNet] getName]
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed by the sweep"
array unset support_frozen

# Start the incremental route
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Copy the new registers and the cone cells into the database
# Cone cells and their nets get new names, since the netlists' gate and net names differ.
# Every flip-flop of the partition is a scan flop, so the new registers are too.
set db [ord::get_db]
set added {}
set net_map [dict create]
foreach register $added_registers {
  set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} [[$register getMaster] getName]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [$register getName]]
  set patched_q [[$register findITerm Q] getNet]
  set q_name [$patched_q getName]
  if {[$block findNet $q_name] ne "NULL"} {
    set q_name eco_dark_net_[$patched_q getId]
  }
  set q_net [odb::dbNet_create $block $q_name]
  [$inst findITerm Q] connect $q_net
  dict set net_map [$patched_q getId] $q_net
  lappend added $inst
}
set cone_copies [dict create]
dict for {name cell} $cone {
  set inst [odb::dbInst_create $block [$db findMaster [[$cell getMaster] getName]] eco_dark_[$cell getId]]
  dict set cone_copies $name $inst
  lappend added $inst
}

# Find the database net for a patched net
# Registers, ports and macro outputs keep their names, so their nets are found by them.
proc frozen_net {patched_net} {
  global block net_map
  set id [$patched_net getId]
  if {[dict exists $net_map $id]} {
    return [dict get $net_map $id]
  }
  foreach bterm [$patched_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set net [[$block findBTerm [$bterm getName]] getNet]
      dict set net_map $id $net
      return $net
    }
  }
  set driver [net_driver $patched_net]
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    set net [frozen_net [[lindex [signal_iterms $inst in] 0] getNet]]
  } elseif {[[$inst getMaster] isBlock] || [is_register $inst]} {
    set frozen_inst [$block findInst [$inst getName]]
    if {[is_register $inst] && [dict exists $::frozen_registers [register_key $inst]]} {
      set frozen_inst [dict get $::frozen_registers [register_key $inst]]
    }
    if {$frozen_inst eq "NULL"} {
      error "eco: no [$inst getName] in the frozen database"
    }
    set net [[$frozen_inst findITerm [[$driver getMTerm] getName]] getNet]
  } else {
    set net [odb::dbNet_create $block eco_dark_net_$id]
  }
  dict set net_map $id $net
  return $net
}

dict for {name cell} $cone {
  set inst [dict get $cone_copies $name]
  foreach iterm [concat [signal_iterms $cell in] [signal_iterms $cell out]] {
    [$inst findITerm [[$iterm getMTerm] getName]] connect [frozen_net [$iterm getNet]]
  }
}
foreach register $added_registers {
  [[$block findInst [$register getName]] findITerm D] connect [frozen_net [[$register findITerm D] getNet]]
}

# Connect the changed endpoints to their new cones
foreach name $changed {
  [dict get $frozen_points $name] connect [frozen_net [endpoint_net [dict get $patched_points $name]]]
}

# Find the row-buffer channel between the two row-buffer banks, inside the macro halo
set banks {}
foreach inst [$block getInsts] {
  if {[string match g_row_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
lassign [lsort -integer -index 1 [lmap box $banks {list $box [$box yMin]}]] lower upper
set lower [lindex $lower 0]
set upper [lindex $upper 0]
set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set channel [list [expr {min([$lower xMin], [$upper xMin]) + $halo}] [expr {[$lower yMax] + $halo}] \
  [expr {max([$lower xMax], [$upper xMax]) - $halo}] [expr {[$upper yMin] - $halo}]]
puts [format "eco: row-buffer channel %.1f %.1f %.1f %.1f um" {*}[lmap value $channel {expr {$value / double($dbu)}}]]

# Find the free part of the channel
# The row writer fills the channel's west part. The new cells go into the longest run of
# 10 um columns that the frozen cells fill to less than 15%, so that each cone is placed
# compactly there and not scattered between frozen cells.
set column [expr {10 * $dbu}]
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set columns [expr {($channel_x1 - $channel_x0) / $column}]
for {set k 0} {$k < $columns} {incr k} {
  set used($k) 0
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box yMax] <= $channel_y0 || [$box yMin] >= $channel_y1} {
    continue
  }
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$dbu / 2}]} {
    set k [expr {($x - $channel_x0) / $column}]
    if {$k >= 0 && $k < $columns} {
      set used($k) [expr {$used($k) + 0.5 * ([$box yMax] - [$box yMin]) / double($dbu)}]
    }
  }
}
set channel_height [expr {($channel_y1 - $channel_y0) / double($dbu)}]
set best_start 0
set best_length 0
set start -1
for {set k 0} {$k <= $columns} {incr k} {
  if {$k < $columns && $used($k) < 0.15 * 10 * $channel_height} {
    if {$start < 0} {
      set start $k
    }
  } elseif {$start >= 0} {
    if {$k - $start > $best_length} {
      set best_start $start
      set best_length [expr {$k - $start}]
    }
    set start -1
  }
}
if {$best_length < 5} {
  error "eco: the channel has no free run of 50 um"
}
set region [list [expr {$channel_x0 + $best_start * $column}] $channel_y0 \
  [expr {$channel_x0 + ($best_start + $best_length) * $column}] $channel_y1]
puts [format "eco: free region of the channel %.1f %.1f %.1f %.1f um" {*}[lmap value $region {expr {$value / double($dbu)}}]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer the new port registers' inputs
# The frozen netlist had no logic on cfg_data[11:4], so these ports have no input buffer.
set port_buffers {}
foreach register $added_registers {
  set inst [$block findInst [$register getName]]
  set port_net [[$inst findITerm D] getNet]
  set bterms [$port_net getBTerms]
  if {[llength $bterms] == 0} {
    continue
  }
  set name eco_dark_input_[llength $port_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lappend port_buffers $buffer
  lappend added $buffer
}
puts "eco: [llength $port_buffers] input buffers added"

# Place each new cell at the mean of its neighbours, a few rounds over
# The port buffers and port registers stay beside their pins. All else is held in the free
# region of the channel, beside the row writer, so that the halo subtraction sits next to
# the bank write ports and each cone stays compact.
set position [dict create]
set free [dict create]
lassign $region region_x0 region_y0 region_x1 region_y1
foreach inst $added {
  dict set position [$inst getName] [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
  dict set free [$inst getName] 0
}
foreach buffer $port_buffers {
  set pin [lrange [[lindex [[[$buffer findITerm A] getNet] getBTerms] 0] getFirstPinLocation] 1 2]
  dict set position [$buffer getName] $pin
  dict set free [$buffer getName] 1
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    dict set position [[$iterm getInst] getName] $pin
    dict set free [[$iterm getInst] getName] 1
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    if {[dict get $free $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
      set net [$iterm getNet]
      set points {}
      set driver [net_driver $net]
      if {$driver ne "NULL" && [$driver getInst] ne $inst} {
        set other [[$driver getInst] getName]
        if {[dict exists $position $other]} {
          lappend points [dict get $position $other]
        } else {
          lappend points [centre [$driver getInst]]
        }
      }
      foreach load [$net getITerms] {
        set other [[$load getInst] getName]
        if {$load ne $driver && [$load getInst] ne $inst && [dict exists $position $other]} {
          lappend points [dict get $position $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [lrange [$bterm getFirstPinLocation] 1 2]
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    dict set position $name [list $x $y]
  }
}

# Spread the held cells over the free region by rank
# Clamping each cell to the region piled the cones on its west edge, beside the full row
# writer, and the detailed router then spent over 1.5 hours on that spot without finishing.
# Each cell keeps its order in x and in y among the new cells and takes the matching share of
# the region's width and height, so the cones stay in order and near each other at an even
# density.
set held {}
foreach inst $added {
  if {![dict get $free [$inst getName]]} {
    lappend held [list [$inst getName] {*}[dict get $position [$inst getName]]]
  }
}
set count [llength $held]
foreach axis {1 2} low [list $region_x0 $region_y0] high [list $region_x1 $region_y1] {
  set rank 0
  foreach entry [lsort -real -index $axis $held] {
    set value [expr {$low + ($high - $low) * ($rank + 0.5) / $count}]
    set name [lindex $entry 0]
    set point [dict get $position $name]
    dict set position $name [lreplace $point [expr {$axis - 1}] [expr {$axis - 1}] $value]
    incr rank
  }
}
puts [format "eco: %d cells spread over the free region" $count]
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
legalize_changed $block $masters
set largest 0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set largest [expr {max($largest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized, largest shift %.1f um" [expr {$largest / double($dbu)}]]
set placed_masters [cell_masters $block]

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Gather the old registers by the root of each pin's net
proc registers_by_root {pin} {
  global block
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    dict lappend roots [support frozen [[$inst findITerm $pin] getNet]] $inst
  }
  return $roots
}

proc nearest {inst candidates} {
  set best NULL
  set best_distance {}
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Reset each new register from the nearest old register on the same reset
set reset_roots [registers_by_root RESET_B]
set clock_roots [registers_by_root CLK]
set new_registers [lmap register $added_registers {$block findInst [$register getName]}]
foreach inst $new_registers {
  set patched_register [$patched findInst [$inst getName]]
  set root [support patched [[$patched_register findITerm RESET_B] getNet]]
  lassign [nearest $inst [dict get $reset_roots $root]] sibling
  [$inst findITerm RESET_B] connect [[$sibling findITerm RESET_B] getNet]
}

# Clock each new register beside a leaf of its own clock
# Registers near such a leaf get a leaf buffer of their own on the same parent net, so that
# their clock arrives with that of their neighbours and no leaf goes over eight loads.
# Registers with no leaf of their clock within 300 um get a branch of their own.
set near_registers [dict create]
set far_registers [dict create]
foreach inst $new_registers {
  set patched_register [$patched findInst [$inst getName]]
  set root [support patched [[$patched_register findITerm CLK] getNet]]
  lassign [nearest $inst [dict get $clock_roots $root]] sibling sibling_distance
  if {$sibling_distance <= 300 * $dbu} {
    dict lappend near_registers [[$sibling findITerm CLK] getNet] $inst
  } else {
    dict lappend far_registers $root $inst
  }
}

proc clock_buffer {name source location} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$source ne "NULL"} {
    [$buffer findITerm A] connect $source
  }
  [$buffer findITerm X] connect $net
  $buffer setOrient R0
  $buffer setLocation {*}[lmap value $location {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc mean_location {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set clock_buffers {}
dict for {leaf_net registers} $near_registers {
  set parent [[[net_driver $leaf_net] getInst] findITerm A]
  set leaf [clock_buffer eco_dark_clock_port_[llength $clock_buffers] [$parent getNet] [mean_location $registers]]
  foreach register $registers {
    [$register findITerm CLK] connect [[$leaf findITerm X] getNet]
  }
  lappend clock_buffers $leaf
  puts "eco: [llength $registers] registers clocked beside [$leaf_net getName], from [[$parent getNet] getName]"
}

# Build the far registers' branch: leaves of eight, two distribution buffers, and a trunk
# from the clock gate with a repeater every 400 um. The gate and each buffer drive at most
# eight pins, the library's fanout limit.
dict for {root registers} $far_registers {
  set gate [dict get $frozen_registers [string range [lindex $root 0] [string length register:] end]]
  set gate_net [[lindex [signal_iterms $gate out] 0] getNet]
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} $registers]
  set leaves {}
  for {set i 0} {$i < [llength $registers]} {incr i 8} {
    set group [lrange $registers $i [expr {$i + 7}]]
    set leaf [clock_buffer eco_dark_clock_leaf_[llength $leaves] NULL [mean_location $group]]
    foreach register $group {
      [$register findITerm CLK] connect [[$leaf findITerm X] getNet]
    }
    lappend leaves $leaf
  }
  set half [expr {([llength $leaves] + 1) / 2}]
  set branches {}
  foreach group [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set branch [clock_buffer eco_dark_clock_branch_[llength $branches] NULL [mean_location $group]]
    foreach leaf $group {
      [$leaf findITerm A] connect [[$branch findITerm X] getNet]
    }
    lappend branches $branch
  }
  # The trunk starts with a small buffer beside the gate, so that the gate's own net gains
  # only a few femtofarads and the register block's gated clock keeps its delay.
  lassign [centre $gate] x0 y0
  lassign [mean_location $branches] x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / (400.0 * $dbu)))}]
  set first [clock_buffer eco_dark_clock_trunk_0 $gate_net [list $x0 $y0]]
  $first swapMaster [$db findMaster sg13g2_buf_4]
  lappend clock_buffers $first
  set source [[$first findITerm X] getNet]
  for {set k 1} {$k < $steps} {incr k} {
    set location [list [expr {$x0 + ($x1 - $x0) * $k / $steps}] [expr {$y0 + ($y1 - $y0) * $k / $steps}]]
    set repeater [clock_buffer eco_dark_clock_trunk_$k $source $location]
    lappend clock_buffers $repeater
    set source [[$repeater findITerm X] getNet]
  }
  foreach branch $branches {
    [$branch findITerm A] connect $source
  }
  lappend clock_buffers {*}$branches {*}$leaves
  puts "eco: [llength $registers] registers clocked from [$gate getName] through [llength $clock_buffers] new buffers"
}
lappend added {*}$clock_buffers

# Trace the scan chains from their scan_in ports
# A chain link may pass through buffers and hold cells.
proc next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [[lindex [signal_iterms $inst out] 0] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

set chains [dict create]
foreach index $::env(SCAN_CHAIN_PORTS) {
  set members {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set pin [next_scan_pin $net]] ne "NULL"} {
    set inst [$pin getInst]
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  dict set chains $index $members
  puts "eco: chain $index holds [llength $members] flops"
}

# Share the new flops out among the chains and put each beside the nearest flop of its chain
set share [expr {int(ceil([llength $new_registers] / double([dict size $chains])))}]
set pairs {}
foreach inst $new_registers {
  dict for {index members} $chains {
    lassign [nearest $inst [lrange $members 0 end-1]] flop flop_distance
    lappend pairs [list $flop_distance $inst $index]
  }
}
set assigned [dict create]
set counts [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair flop_distance inst index
  if {[dict exists $assigned $inst] || ([dict exists $counts $index] && [dict get $counts $index] >= $share)} {
    continue
  }
  dict set assigned $inst $index
  dict incr counts $index
}
dict for {inst index} $assigned {
  set members [dict get $chains $index]
  set flop [lindex [nearest $inst [lrange $members 0 end-1]] 0]
  set slot [expr {[lsearch -exact $members $flop] + 1}]
  set pin [[lindex $members $slot] findITerm SCD]
  set link [$pin getNet]
  $pin disconnect
  $pin connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  dict set chains $index [linsert $members $slot $inst]
}
dict for {index members} $chains {
  set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  puts "eco: chain $index now holds [llength $members] flops, $count new"
}

# Legalize the clock buffers
legalize_changed $block $placed_masters

# Repair the new logic on placement estimates
# Every net that no new cell touches, and every cell on such nets alone, is held with
# dont_touch, so that only the change's nets are buffered and only their cells sized. The
# hold is lifted before the database is written.
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set touched_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      dict set touched_nets [$net getName] 1
      break
    }
  }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held for repair"

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
estimate_parasitics -placement
report_eco placed
set repaired_masters [cell_masters $block]
# The nets from the south port registers run about 1,300 um to the channel. Their estimate
# stays under the slew and capacitance limits, so they are buffered by length.
repair_design -max_wire_length 250
report_eco design
repair_timing -setup -setup_margin 0.5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
report_eco setup
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_eco hold

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/eco_dark_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_dark_hold.rpt

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_changed $block $repaired_masters

# Remove the wires of every net whose pins changed or moved, then route them
# Antennas are repaired in a session of their own, since repair_antennas crashed here on
# the cells that the sweep and the fill removal had destroyed.
set pins_after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires removed from $touched nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_dark_congestion.rpt

# Time the change on its global routes before the detailed route
estimate_parasitics -global_routing
report_eco global
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/eco_dark_global_setup.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_dark_route_drc.rpt -verbose 1
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_dark_route.odb
