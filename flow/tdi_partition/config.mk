# tdi_partition flow settings

export DESIGN_NAME = tdi_partition
export DESIGN_NICKNAME = tdi_partition
export PLATFORM = ihp-sg13g2

export FLOW_DIR = $(PROJECT_ROOT)/flow
export BLOCK_DIR = $(FLOW_DIR)/tdi_partition
export TDI_SDC = $(PROJECT_ROOT)/constraints/tdi_partition.sdc

# Kit SRAMs
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES = $(TDI_PARTITION_RTL)
export SDC_FILE = $(TDI_SDC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline holds the five SRAMs and the logic at 53% utilization.
export DIE_AREA = 0 0 1150.08 1630.44
export CORE_AREA = 10.08 11.34 1140.0 1617.84
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros_fixed.tcl
export MACRO_PLACE_HALO = 12 12
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/routing.tcl
# Metal2 and Metal3 at 0.65 and 0.5 left the west mouth of the accumulator channel with no
# horizontal capacity, and global routing did not converge.
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4-Metal5 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/stitch.tcl
export SCAN_CHAIN_PORTS = 0 1 2 3
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export PLACE_SETUP_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Clock entry: a root buffer beside the clock pin, balanced port registers, and the slew
# at the pin of the top's final clock buffer (sg13g2_buf_16 driving the root buffer)
ifeq ($(CLOCK_ENTRY),1)
export CLOCK_ENTRY
export TDI_CLOCK_SLEW = 0.05
endif

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
