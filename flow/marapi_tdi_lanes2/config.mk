# marapi_tdi_lanes2 flow settings

include $(PROJECT_ROOT)/flow/marapi_tdi/config.mk

export LANES2_DIR = $(FLOW_DIR)/marapi_tdi_lanes2

# Synthesis
export VERILOG_DEFINES = -DTDI_LANES2

# Floorplan
# Four partitions in a row along the north, the top logic in the strip below them. The
# released floorplan script places them, with this level's pin order.
export DIE_AREA = 0 0 4590.72 1867.32
export CORE_AREA = 10.08 11.34 4580.64 1855.98
export PARTITION_CHANNEL = 40.32
export PIN_ORDER = $(LANES2_DIR)/pins_south.txt
export FOOTPRINT_TCL = $(LANES2_DIR)/floorplan.tcl

# Clock tree
# After the released clock step, which matches the interface registers to the partition's
# port branch, the step stops on a setup or rst_n recovery miss at any partition. Before it,
# every data input that meets logic directly gets a buffer.
export POST_CTS_TCL = $(LANES2_DIR)/clock.tcl

# The balancing cells that drive registers are buffers: with the default ladder, delay
# cells at the end of the interface registers' clock gave 149 clock pins up to 237 ps of
# slew at the typical corner, over the 150 ps limit (a delay cell may still lead a chain).
export BALANCE_LADDER = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2

# Repair to 70% of each capacitance limit, as in the partition: sign-off's slow extraction
# read a buffer on a net to two partitions at 600.6 fF against 600 fF, which the ECO's own
# extraction had read within the limit.
export CAP_MARGIN = 30

# Closure ECO
# The first round balances the interface clocks on the routed extraction: the four partition
# clock pins to one arrival, and each top register at a partition data port to that arrival
# plus the partition's latency at its ports (scripts/clock_balance_top.tcl), then repairs
# hold at both corners; the second round resizes those cells on the first one's extraction.
# Without it the routed top kept hold misses of 0.049 ns (slow) and 0.073 ns (fast).
export BALANCE_INTERFACE = 1
