# Cell count by kind

# Usage: openroad -exit -no_init -no_splash -threads 1 cell_count.tcl, with COUNT_DB set to
# a database of one level (synthesized, placed or final). Only the level's own instances
# are counted; a hardened partition at the top counts as one macro.

source [file join [file dirname [info script]] cell_kind.tcl]

read_db $::env(COUNT_DB)
set block [ord::get_db_block]
puts "cell_count: [$block getName] from $::env(COUNT_DB)"

set kinds {
  sequential   "flip-flops and latches"
  clock_gate   "clock gates"
  logic        "combinational logic"
  synth_buffer "buffers from synthesis"
  clock_tree   "clock buffers and inverters"
  port_buffer  "port buffers"
  repair       "repair buffers"
  hold         "hold and delay cells"
  tie          "tie cells"
  antenna      "antenna diodes"
  macro        "macros"
  physical     "fill, decap and tap"
}
set counts [dict create]
foreach {kind label} $kinds {
  dict set counts $kind 0
}

# Sort every instance into one kind
foreach inst [$block getInsts] {
  dict incr counts [cell_kind $inst]
}

# Report the kinds and the placed total
set placed 0
foreach {kind label} $kinds {
  set count [dict get $counts $kind]
  puts [format "cell_count: %-30s %7d" $label $count]
  if {$kind ni {macro physical}} {
    incr placed $count
  }
}
puts [format "cell_count: %-30s %7d" "cells besides macros and fill" $placed]
