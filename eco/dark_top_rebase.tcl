# marapi_tdi with the dark-level ECO's partition: the frozen top's database on the ECO's abstract
# The frozen top's routed database holds the frozen partition's abstract as a library of its
# own. Reading the ECO's abstract beside it left two masters named tdi_partition in one
# database, and whatever looks a master up by name found the frozen one first. So the top's
# database is built again here from its DEF, with the technology, the cell library and the
# ECO'd partition's abstract alone, in two sessions:
#   DARK_TOP_REBASE=def  reads DARK_TOP_SOURCE and writes it as DEF;
#   DARK_TOP_REBASE=odb  reads the LEFs and that DEF and writes DARK_TOP_RESULT.
# The DEF holds the placement, the fill, the pins, the power grid and every routed wire.

set def_file $::env(RESULTS_DIR)/[file rootname $::env(DARK_TOP_SOURCE)].def

if {$::env(DARK_TOP_REBASE) eq "def"} {
  read_db $::env(RESULTS_DIR)/$::env(DARK_TOP_SOURCE)
  write_def $def_file
  puts "eco: [file tail $def_file] written from $::env(DARK_TOP_SOURCE)"
} elseif {$::env(DARK_TOP_REBASE) eq "odb"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  # ADDITIONAL_LEFS is the ECO'd partition's abstract, from PARTITION_VIEWS
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster tdi_partition]
    if {$master ne "NULL"} {
      lappend masters "[$lib getName]/[$master getName]"
    }
  }
  if {[llength $masters] != 1} {
    error "eco: the rebuilt database holds [llength $masters] tdi_partition masters: $masters"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdi_partition"} {
      incr count
    }
  }
  if {$count != 4} {
    error "eco: the rebuilt database holds $count tdi_partition instances, not 4"
  }
  puts "eco: top rebuilt from [file tail $def_file]: [llength [$block getInsts]] instances,\
    [llength [$block getNets]] nets, partitions on [lindex $masters 0]"
  write_db $::env(RESULTS_DIR)/$::env(DARK_TOP_RESULT)
} else {
  error "eco: DARK_TOP_REBASE is def or odb, not $::env(DARK_TOP_REBASE)"
}
