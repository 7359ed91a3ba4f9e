# Port budgets of a level in one mode

set mode $::env(BUDGET_MODE)
set table $::env(BUDGET_TABLE)

# Read the final database and its slow corner
read_db $::env(BUDGET_DB)
foreach liberty $::env(BUDGET_LIBS) {
  read_liberty $liberty
}

# Read the parasitics ahead of the constraints
# The budgets count from the register nearest the mean clock arrival, which the constraints
# pick while they are read, so the parasitics must be in place by then.
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(BUDGET_SDC)

# Write the constraints as the tool holds them and take the port delays from them
set resolved [file rootname $table].$mode.sdc
write_sdc -no_timestamp $resolved
set handle [open $resolved]
set lines [split [string map [list "\\\n" ""] [read $handle]] "\n"]
close $handle

set budgets [dict create]
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) .*-clock \[get_clocks \{([^\}]+)\}\].* -(min|max)} $line -> direction value clock side]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    continue
  }
  set reference "clock edge"
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
  if {![dict exists $budgets $port $direction]} {
    dict set budgets $port $direction [dict create min - max - clock $clock reference $reference]
  }
  dict set budgets $port $direction clock $clock
  dict set budgets $port $direction reference $reference
  dict set budgets $port $direction $side [format %.3f $value]
}

# Group the bits of a bus that share a budget
set groups [dict create]
foreach port [lsort -dictionary [dict keys $budgets]] {
  set base $port
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $port -> base bit
  dict for {direction fields} [dict get $budgets $port] {
    set key [list $base $direction [dict get $fields min] [dict get $fields max] \
      [dict get $fields clock] [dict get $fields reference]]
    dict lappend groups $key $bit
  }
}

# Append one row a group
set out [open $table a]
dict for {key bits} $groups {
  lassign $key base direction min max clock reference
  set name $base
  if {[lindex $bits 0] ne ""} {
    set numbers [lsort -integer $bits]
    set low [lindex $numbers 0]
    set high [lindex $numbers end]
    if {$high - $low + 1 == [llength $numbers]} {
      set name "$base\[$high:$low\]"
    } else {
      set name "$base\[[join [lsort -integer -decreasing $bits] ,]\]"
    }
  }
  puts $out [join [list $name $direction $mode $min $max $clock $reference] ,]
}
close $out
file delete $resolved
puts "port_budgets: [dict size $groups] port groups in mode $mode"
