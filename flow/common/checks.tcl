# Placed-design checks for one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "checks: FAIL $message"
}

# Read the constraints of the mode
# Every STA warning between the two markers is a constraint that matched nothing.
set ::SIGNOFF_MODE $::env(CHECK_MODE)
puts "checks: sdc begin"
read_sdc $::env(TDI_SDC)
puts "checks: sdc end"

# Check for unconstrained endpoints and untimed registers
puts "checks: setup begin"
check_setup -verbose
puts "checks: setup end"
estimate_parasitics -placement
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

# Check the macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {int(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros checked"

# Check that every supply pin is connected and every supply reaches the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

puts "checks: $failures failures in mode $::env(CHECK_MODE)"
if {$failures} {
  exit 1
}
