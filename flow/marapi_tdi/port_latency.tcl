# tdi_partition's port latency for release 1.0's interface clock balancing
# Sourced on the partition's final database as the view script is, one corner (slow), with
# the settings under which that script writes the latency table beside the view: each data
# port's registers, their earliest and latest late clock arrival from the clock port, and
# their number. The clock port takes a 50 ps slew, as in the derivative's table. The view
# and abstract that the script writes as well go to a folder of their own.
set ::env(CLOCK_ENTRY) 1
set ::env(TDI_CLOCK_SLEW) 0.05
source $::env(PROJECT_ROOT)/flow/common/abstract.tcl
