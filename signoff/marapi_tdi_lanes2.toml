# marapi_tdi_lanes2 sign-off configuration
include = "signoff/marapi_tdi_lanes2.limits.toml"
design = "designs/marapi_tdi_lanes2.json"
# The command's own time-outs. The kit's latch-up deck (LU.c, LU.c1), which the command runs
# flat on one core, did not end on the released top; at 1 it stops at the command's
# time-out, so that the run ends in a verdict.
patience = 1

[files]
synth = "build/lanes2/marapi_tdi/1_synth.v"
odb = "build/lanes2/marapi_tdi/6_final.odb"
gds = "build/lanes2/marapi_tdi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marapi_tdi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marapi_tdi.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tdi_partition"
lef = "build/lanes2/tdi_partition/abstract/tdi_partition.lef"
gds = "build/lanes2/tdi_partition/6_final.gds"
lib = { slow = "build/lanes2/tdi_partition/abstract/tdi_partition_slow.lib", typical = "build/lanes2/tdi_partition/abstract/tdi_partition_typ.lib", fast = "build/lanes2/tdi_partition/abstract/tdi_partition_fast.lib" }
report = "build/signoff/tdi_partition_lanes2/report.json"

# Scan chains are stitched after placement; the RTL declares the scan ports only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement"

# Metrology crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_met_receiver.u_fifo.rd_binary[3]", "u_met_receiver.u_fifo.rd_gray", "u_met_receiver.u_fifo.wr_binary[3]", "u_met_receiver.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer; synthesis shares the top pointer bit between the binary and the Gray count"

[[crossing]]
scheme = "synchroniser"
from = ["u_met_receiver.read_alive"]
reason = "the read side's release, confirmed to the write side through a two-flop synchronizer before met_ready may rise"

[[crossing]]
scheme = "qualified"
from = ["u_met_receiver.u_fifo.storage"]
to = ["u_met_receiver.u_fifo.rd_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_met_receiver.u_write_reset.stage1", "u_met_receiver.u_write_reset.stage2"]
reason = "the core reset asserts the FIFO's write side asynchronously, released by its own met_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_met_receiver.u_write_reset.stage2"]
reason = "the write side's reset, low from either pin's assertion until a met_clk period or more after its release, taken into clk through a two-flop synchronizer; its output resets the FIFO's read side and the packet parser just after a clk edge, so that a packet is committed whole or lost whole"

# The metrology words carry their fields in the low bits and the header mark in bit 31.
[[allow]]
what = "unread_input"
names = ["met_data[16]", "met_data[17]", "met_data[18]", "met_data[19]", "met_data[20]", "met_data[21]", "met_data[22]", "met_data[23]", "met_data[24]", "met_data[25]", "met_data[26]", "met_data[27]"]
reason = "bits 27 to 16 of a metrology word are unused in every packet format (header bits 27:12 and payload bits 30:16 are ignored)"

# late_stall, a run of the released levels' testbench that this level's description leaves
# out, since dark_level takes the twelfth place of the sign-off command's twelve runs
# (scripts/eco_designs.py). As an extra bench it counts for coverage and mutants; the bench
# item does not run it, and a release run does not count it.
[[extra_bench]]
top = "marapi_tdi_tb"
files = ["build/eco/src/tb/marapi_tdi_tb.sv"]
inc = ["build/eco/src"]
timescale = "1ns/1ps"
plusargs = ["+test=late_stall"]

# The kit's extra DRC rules run on one core each and took over 40 minutes on the partition;
# above 10,000 cells a release leaves them out, so the working runs do too.
[decks]
extra_rules = false
