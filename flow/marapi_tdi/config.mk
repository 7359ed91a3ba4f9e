# marapi_tdi flow settings

export DESIGN_NAME = marapi_tdi
export DESIGN_NICKNAME = marapi_tdi
export PLATFORM = ihp-sg13g2

export FLOW_DIR = $(PROJECT_ROOT)/flow
export BLOCK_DIR = $(FLOW_DIR)/marapi_tdi
export TDI_SDC = $(PROJECT_ROOT)/constraints/marapi_tdi.sdc

# Partition views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/tdi_partition.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/tdi_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/tdi_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_VIEWS)/tdi_partition_typ.lib
export ADDITIONAL_GDS = $(PARTITION_FINAL_GDS)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Give synthesis the SRAM views too, so that the wrappers in the partition's RTL elaborate
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis
export VERILOG_FILES = $(TDI_TOP_RTL)
export SDC_FILE = $(TDI_SDC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Four partitions in a row along the north, the top logic in the strip below them.
export DIE_AREA = 0 0 4790.40 1901.34
export CORE_AREA = 10.08 11.34 4780.32 1890.0
export PARTITION_CHANNEL = 40.32
export PIN_ORDER = $(BLOCK_DIR)/pins_south.txt
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros_fixed.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/registers.tcl
export MACRO_PLACE_HALO = 6 6
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/routing.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4-TopMetal1 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/stitch.tcl
export SCAN_CHAIN_PORTS = 16 17 18 19
export SCAN_CHAIN_CLOCKS = clk clk clk met_clk
export PLACE_SETUP_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.08
# Sign-off's slow extraction reads up to 2% more load than the flow's estimate: four nets
# from the top's registers to the partitions read 304 to 306 fF against 300.
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.05

# Clock entry: an H-tree of sg13g2_buf_16 to the partition pins, the top's registers on a
# branch of their own, matched to the latency of the partition's port registers
ifeq ($(CLOCK_ENTRY),1)
export CLOCK_ENTRY
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export BALANCE_LATENCY = $(PARTITION_VIEWS)/tdi_partition_port_latency.txt
endif

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
