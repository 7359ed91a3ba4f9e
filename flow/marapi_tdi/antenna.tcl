# Antenna diodes at the partition edges

# The partition's abstract carries no antenna areas, so the router can't see the gates and
# drivers behind its pins. Put a diode beside each partition input and beside each top gate
# that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "antenna: sg13g2_antennanp not found"
}

# Collect the nets and the places to protect them
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdi_partition"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $net $x $y]
    } else {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set box [[$sink getInst] getBBox]
          lappend places [list $net [$box xMin] [$box yMin]]
        }
      }
    }
  }
}

# Add a diode at each place
set count 0
foreach place $places {
  lassign $place net x y
  set inst [odb::dbInst_create $block $diode "partition_antenna_$count"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "antenna: $count diodes at the partition edges"

# Legalize the diodes and connect their supplies
detailed_placement
global_connect
