# Clock skew at the partition interface

set phase $::env(SKEW_PHASE)

# Read the slow corner views
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}

if {$phase eq "prepare"} {
  # Write the level's netlist from its database
  read_db $::env(SKEW_ODB)
  write_verilog $::env(SKEW_NETLIST)
  puts "skew: wrote [file tail $::env(SKEW_NETLIST)] from $::env(SKEW_ODB)"

  # Estimate the wires of a level that has no extraction, from placement or from the
  # global routes that a database after global routing holds
  if {[info exists ::env(SKEW_ESTIMATE)]} {
    source $::env(SKEW_SET_RC)
    set source $::env(SKEW_ESTIMATE_FROM)
    estimate_parasitics -$source -spef_file $::env(SKEW_ESTIMATE)
    puts "skew: estimated parasitics from $source into [file tail $::env(SKEW_ESTIMATE)]"
  }
  exit 0
}

# Link the top with the partition's own netlist
read_verilog $::env(SKEW_PART_NETLIST)
read_verilog $::env(SKEW_TOP_NETLIST)
link_design marapi_tdi
set partitions {}
foreach cell [get_cells -filter "ref_name == tdi_partition" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
puts "skew: linked [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Annotate both levels, each partition instance from the partition's own parasitics
read_spef $::env(SKEW_TOP_SPEF)
puts "skew: top parasitics from $::env(SKEW_TOP_SPEF)"
foreach partition $partitions {
  read_spef -path $partition $::env(SKEW_PART_SPEF)
}
puts "skew: partition parasitics from $::env(SKEW_PART_SPEF)"

# Time the functional mode with the clock tree propagated
set ::SIGNOFF_MODE func
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Delay one partition's clock by 200 ps for the failing case
# OpenSTA ignores set_clock_latency on a pin of a propagated clock, so the delay is added to
# the wire into the partition's clock pin through an incremental SDF instead.
if {[info exists ::env(SKEW_BAD_INSTANCE)]} {
  set clock_input [get_pins $::env(SKEW_BAD_INSTANCE)/clk]
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_input]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    }
  }
  set sdf_file $::env(SKEW_BAD_SDF)
  set channel [open $sdf_file w]
  puts $channel "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"marapi_tdi\") (DIVIDER /) (TIMESCALE 1ns)"
  puts $channel " (CELL (CELLTYPE \"marapi_tdi\") (INSTANCE) (DELAY (INCREMENT"
  foreach pin [get_pins -of_objects [get_nets $::env(SKEW_BAD_INSTANCE)/clk]] {
    if {[get_property $pin direction] eq "input" && [string match "$::env(SKEW_BAD_INSTANCE)/*" [get_full_name $pin]]} {
      set load [get_full_name $pin]
      puts $channel "  (INTERCONNECT [regsub -all {[^A-Za-z0-9_/]} $driver {\\&}] [regsub -all {[^A-Za-z0-9_/]} $load {\\&}] (0.2:0.2:0.2) (0.2:0.2:0.2))"
    }
  }
  puts $channel " ))))"
  close $channel
  read_sdf $sdf_file
  puts "skew: added 200 ps to the clock of $::env(SKEW_BAD_INSTANCE) from $driver"
  sta::worst_slack_cmd max
}

# Map every register to its clock pin
foreach pin [sta::all_registers -clock_pins] {
  set clock_pin([get_full_name [$pin instance]]) $pin
}

# Rising clock arrival at a pin in ps, midway between early and late
proc arrival_at_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

# The same at a register's clock pin
proc arrival {instance} {
  global clock_pin
  return [arrival_at_pin $clock_pin($instance)]
}

# Keep the registers among a set of pins, inside or outside a partition
proc registers {pins partition inside} {
  global clock_pin
  set found {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[info exists clock_pin($instance)] && [string match "$partition/*" $instance] == $inside} {
      lappend found $instance
    }
  }
  return [lsort -unique $found]
}

# Compare the registers on both sides of every interface pin
set failures 0
set worst_difference 0.0
set worst_place ""
set unused {}
foreach partition $partitions {
  set instance_times {}
  set instance_top {}
  set instance_own {}
  set instance_worst 0.0
  foreach interface {pix drift cfg res} {
    set interface_times {}
    set interface_worst 0.0
    set interface_place ""
    set top_count 0
    set partition_count 0
    foreach pin [get_pins $partition/${interface}_*] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        set top [registers [get_fanin -to $pin -flat -startpoints_only] $partition 0]
        set own [registers [get_fanout -from $pin -flat -endpoints_only] $partition 1]
      } else {
        set top [registers [get_fanout -from $pin -flat -endpoints_only] $partition 0]
        set own [registers [get_fanin -to $pin -flat -startpoints_only] $partition 1]
      }
      # A pin that no register drives or takes on one side carries no path to compare
      if {[llength $top] == 0 || [llength $own] == 0} {
        lappend unused $name
        continue
      }
      set top_times {}
      set own_times {}
      foreach register $top {
        set time [arrival $register]
        if {$time eq ""} {
          puts "skew: no clock arrival at $register"
          incr failures
          continue
        }
        set time_of($register) $time
        lappend top_times $time
      }
      foreach register $own {
        set time [arrival $register]
        if {$time eq ""} {
          puts "skew: no clock arrival at $register"
          incr failures
          continue
        }
        set time_of($register) $time
        lappend own_times $time
      }
      if {[llength $top_times] == 0 || [llength $own_times] == 0} {
        continue
      }
      set instance_top [concat $instance_top $top_times]
      set instance_own [concat $instance_own $own_times]
      incr top_count [llength $top]
      incr partition_count [llength $own]
      set interface_times [concat $interface_times $top_times $own_times]

      # Take the widest pair across the pin
      set top_early [tcl::mathfunc::min {*}$top_times]
      set top_late [tcl::mathfunc::max {*}$top_times]
      set own_early [tcl::mathfunc::min {*}$own_times]
      set own_late [tcl::mathfunc::max {*}$own_times]
      set difference [expr {max($top_late - $own_early, $own_late - $top_early)}]
      if {$difference > $interface_worst} {
        set interface_worst $difference
        set interface_place [format "%s (top %.0f..%.0f ps, partition %.0f..%.0f ps)" \
          $name $top_early $top_late $own_early $own_late]
      }
    }
    if {[llength $interface_times] == 0} {
      puts "skew: $partition ${interface}_ has no timed registers"
      incr failures
      continue
    }
    set early [tcl::mathfunc::min {*}$interface_times]
    set late [tcl::mathfunc::max {*}$interface_times]
    puts [format "skew: %s %-5s %4d top and %4d partition register pins, arrivals %.0f..%.0f ps, spread %.0f ps, worst pair %.0f ps at %s" \
      $partition ${interface}_ $top_count $partition_count $early $late [expr {$late - $early}] $interface_worst $interface_place]
    set instance_times [concat $instance_times $interface_times]
    set instance_worst [expr {max($instance_worst, $interface_worst)}]
    if {$interface_worst > $worst_difference} {
      set worst_difference $interface_worst
      set worst_place $interface_place
    }
  }
  if {[llength $instance_times] > 0} {
    set early [tcl::mathfunc::min {*}$instance_times]
    set late [tcl::mathfunc::max {*}$instance_times]
    puts [format "skew: %s all interfaces, arrivals %.0f..%.0f ps, spread %.0f ps, worst pair %.0f ps" \
      $partition $early $late [expr {$late - $early}] $instance_worst]
    # Where the spread comes from: the clock at the partition's pin, and each side's registers
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $partition/clk]]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} { set driver $pin }
    }
    set clock_at [expr {$driver eq "" ? "" : [arrival_at_pin $driver]}]
    puts [format "skew: %s clock pin driven at %s ps (%s); partition registers %.0f..%.0f ps, top registers %.0f..%.0f ps" \
      $partition [expr {$clock_at eq "" ? "?" : [format %.0f $clock_at]}] [expr {$driver eq "" ? "no driver" : [get_full_name $driver]}] \
      [tcl::mathfunc::min {*}$instance_own] [tcl::mathfunc::max {*}$instance_own] \
      [tcl::mathfunc::min {*}$instance_top] [tcl::mathfunc::max {*}$instance_top]]
  }
}

if {[llength $unused] > 0} {
  puts "skew: [llength $unused] pins without a register on one side: [lsort -dictionary $unused]"
}

# Judge the largest difference between registers that talk across the boundary
puts [format "skew: largest top to partition difference %.0f ps at %s" $worst_difference $worst_place]
if {$failures > 0 || $worst_difference > 100.0} {
  puts "SKEW FAIL"
  exit 1
}
puts "SKEW PASS"
exit 0
