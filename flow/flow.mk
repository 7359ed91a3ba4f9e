# Physical flow rules

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

FLOW_THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_ROOT)/build

# The platform bars these cells. The clock gate that the RTL instantiates stays usable.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

TDI_RTL_FILES ?= $(PROJECT_ROOT)/rtl/tdi_pkg.sv \
  $(filter-out %/tdi_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
# The partition is synthesized from its own file list, so that a change at the top
# leaves the partition's stages as they are
TDI_PARTITION_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tdi_partition.json'))['files']))"))
# The top reads the partition as its hardened view, not its RTL
TDI_TOP_RTL ?= $(filter-out %/tdi_partition.sv,$(TDI_RTL_FILES))
export TDI_PARTITION_RTL TDI_TOP_RTL

PARTITION_BUILD = $(FLOW_BUILD)/tdi_partition
TOP_BUILD = $(FLOW_BUILD)/marapi_tdi
PARTITION_RESULTS = $(PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marapi_tdi/base
PARTITION_VIEWS = $(PARTITION_BUILD)/abstract
# The partition is handed on from its closure ECO, which the flow variant eco holds
PARTITION_ECO_RESULTS = $(PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/eco
PARTITION_FINAL_GDS = $(PARTITION_ECO_RESULTS)/6_final.gds
export PARTITION_RESULTS PARTITION_VIEWS PARTITION_FINAL_GDS

FLOW_COMMON = $(wildcard $(PROJECT_ROOT)/flow/common/*.tcl)

# Clock entry (CLOCK_ENTRY=1): a root buffer beside each partition's clock pin, the
# partition timed with the top's slew at that pin, and an H-tree from the top's clock pin
# to the four partition pins. The default build leaves it off.
CLOCK_ENTRY ?= 0
PARTITION_CLOCK_ENTRY = $(if $(filter 1,$(CLOCK_ENTRY)),$(PROJECT_ROOT)/flow/tdi_partition/clock_entry.tcl \
  $(addprefix $(PROJECT_ROOT)/scripts/,clock_balance_eco.tcl clock_balance_partition.tcl port_latency.tcl))
TOP_CLOCK_ENTRY = $(if $(filter 1,$(CLOCK_ENTRY)),$(addprefix $(PROJECT_ROOT)/flow/marapi_tdi/,clock_tree.tcl clock_entry.tcl) \
  $(addprefix $(PROJECT_ROOT)/scripts/,clock_balance_eco.tcl clock_balance_top.tcl) \
  $(PARTITION_VIEWS)/tdi_partition_port_latency.txt)

# Settings folders of the two levels under flow/
# The derivative builds with the same rules and settings folders of its own, which take in
# the released ones (make signoff-lanes2).
PARTITION_FLOW ?= tdi_partition
TOP_FLOW ?= marapi_tdi
flow_settings = $(if $(filter tdi_partition,$(1)),$(PARTITION_FLOW),$(if $(filter marapi_tdi,$(1)),$(TOP_FLOW),$(1)))
# A derivative's settings file is an input of every stage, and its scripts of the stage that
# names them: $(1) level, $(2) default folder, $(3) stage's scripts
flow_extra = $(if $(filter-out $(2),$(1)),$(PROJECT_ROOT)/flow/$(1)/config.mk $(wildcard $(addprefix $(PROJECT_ROOT)/flow/$(1)/,$(3))))
flow_constraints = $(if $(filter-out $(2),$(1)),$(wildcard $(PROJECT_ROOT)/constraints/$(1).sdc))

# Run the stock flow for one level: $(1) build folder, $(2) block
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(call flow_settings,$(2))/config.mk WORK_HOME=$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Record a stage's inputs by content: the hash file changes only when they do
hash_inputs = mkdir -p $(dir $(1)) && \
  sha256sum $(2) | sed 's| .*/| |' | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

.PHONY: flow-force
flow-force:

# Repair setup after placement and keep the result as the placed database: $(1) build
# folder, $(2) block, $(3) results folder
place_repair = rm -f $(3)/3_6_place_repair_timing.odb && \
  $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/place_repair.tcl \
    RUN_LOG_NAME_STEM=3_6_place_repair_timing > $(1)/place_repair.log 2>&1 && \
  { grep -E '^(worst slack|tns)' $(1)/place_repair.log || true; } && \
  cp $(3)/3_6_place_repair_timing.odb $(3)/3_place.odb

# Link the final database, GDS and netlist beside the stages
link_final = ln -sf $(2)/6_final.odb $(1)/6_final.odb && ln -sf $(2)/6_final.gds $(1)/6_final.gds && \
  ln -sf $(2)/1_2_yosys.v $(1)/1_synth.v

# Write one corner's timing view and the abstract: $(1) build folder, $(2) block,
# $(3) source stage, $(4) view folder, $(5) corner, $(6) flow variant (default base)
write_view = rm -f $(4)/$(2)_$(5).lib && \
  $(call orfs,$(1),$(2)) FLOW_VARIANT=$(if $(6),$(6),base) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
    RUN_LOG_NAME_STEM=view_$(5) CORNERS=$(5) VIEW_SOURCE=$(3) VIEW_DIR=$(4) > $(1)/view_$(5).log 2>&1 && \
  test -s $(4)/$(2)_$(5).lib

# Report one corner's clock latency with the partitions' own trees: the arguments of write_view
view_latency = $(call orfs,$(1),$(2)) FLOW_VARIANT=$(if $(6),$(6),base) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/view_latency.tcl \
    RUN_LOG_NAME_STEM=view_latency_$(5) CORNERS=$(5) VIEW_SOURCE=$(3) VIEW_DIR=$(4) > $(1)/view_latency_$(5).log 2>&1 && \
  test -s $(4)/$(2)_latency_$(5).txt

# Finish an ECO variant and link its database and GDS as the level's final ones, keeping
# the base's as 6_final_pre_eco: $(1) build folder, $(2) block, $(3) base results, $(4) ECO results
eco_finish = $(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-finish do-gds > $(1)/eco_final.log 2>&1 || \
    { tail -20 $(1)/eco_final.log; exit 1; }; \
  ln -sf $(3)/6_final.odb $(1)/6_final_pre_eco.odb && ln -sf $(3)/6_final.gds $(1)/6_final_pre_eco.gds && \
  ln -sf $(4)/6_final.odb $(1)/6_final.odb && ln -sf $(4)/6_final.gds $(1)/6_final.gds

# Partition stages
PARTITION_ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/tdi_partition/,eco.tcl eco_extract.tcl eco_resize.tcl eco_timing.tcl)
PARTITION_SYNTH_INPUTS = $(TDI_PARTITION_RTL) $(PROJECT_ROOT)/constraints/tdi_partition.sdc \
  $(PROJECT_ROOT)/flow/tdi_partition/config.mk
PARTITION_FLOORPLAN_INPUTS = $(filter-out $(PARTITION_ECO_SCRIPTS),$(wildcard $(PROJECT_ROOT)/flow/tdi_partition/*.tcl)) \
  $(PROJECT_ROOT)/flow/tdi_partition/config.mk $(FLOW_COMMON)
PARTITION_PLACE_INPUTS = $(PROJECT_ROOT)/flow/tdi_partition/config.mk $(FLOW_COMMON)
PARTITION_CTS_INPUTS = $(PROJECT_ROOT)/flow/tdi_partition/clock.tcl $(PROJECT_ROOT)/flow/tdi_partition/config.mk \
  $(PARTITION_CLOCK_ENTRY)
PARTITION_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/tdi_partition/config.mk $(FLOW_COMMON)

$(PARTITION_BUILD)/hash/synth: flow-force
	@$(call hash_inputs,$@,$(PARTITION_SYNTH_INPUTS) $(call flow_extra,$(PARTITION_FLOW),tdi_partition,) \
	  $(call flow_constraints,$(PARTITION_FLOW),tdi_partition))
$(PARTITION_BUILD)/hash/floorplan: flow-force
	@$(call hash_inputs,$@,$(PARTITION_FLOORPLAN_INPUTS) $(call flow_extra,$(PARTITION_FLOW),tdi_partition,floorplan*.tcl setup*.tcl pdn*.tcl))
$(PARTITION_BUILD)/hash/place: flow-force
	@$(call hash_inputs,$@,$(PARTITION_PLACE_INPUTS) $(call flow_extra,$(PARTITION_FLOW),tdi_partition,place*.tcl))
$(PARTITION_BUILD)/hash/cts: flow-force
	@$(call hash_inputs,$@,$(PARTITION_CTS_INPUTS) $(call flow_extra,$(PARTITION_FLOW),tdi_partition,clock*.tcl))
$(PARTITION_BUILD)/hash/route: flow-force
	@$(call hash_inputs,$@,$(PARTITION_ROUTE_INPUTS) $(call flow_extra,$(PARTITION_FLOW),tdi_partition,route*.tcl))
$(PARTITION_BUILD)/hash/eco: flow-force
	@$(call hash_inputs,$@,$(PARTITION_ECO_SCRIPTS) $(PARTITION_ECO_LAST))

$(PARTITION_BUILD)/synth.done: $(PARTITION_BUILD)/hash/synth
	@echo "flow: tdi_partition synthesis"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_BUILD)/1_synth.v
	@touch $@

$(PARTITION_BUILD)/floorplan.done: $(PARTITION_BUILD)/synth.done $(PARTITION_BUILD)/hash/floorplan
	@echo "flow: tdi_partition floorplan"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-floorplan
	@touch $@

$(PARTITION_BUILD)/global_place.done: $(PARTITION_BUILD)/floorplan.done $(PARTITION_BUILD)/hash/place
	@echo "flow: tdi_partition global placement"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(PARTITION_BUILD)/place.done: $(PARTITION_BUILD)/global_place.done
	@echo "flow: tdi_partition placement"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call place_repair,$(PARTITION_BUILD),tdi_partition,$(PARTITION_RESULTS))
	ln -sf $(PARTITION_RESULTS)/3_place.odb $(PARTITION_BUILD)/3_place.odb
	@touch $@

$(PARTITION_BUILD)/cts.done: $(PARTITION_BUILD)/place.done $(PARTITION_BUILD)/hash/cts
	@echo "flow: tdi_partition clock tree"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-cts
	@touch $@

$(PARTITION_BUILD)/route.done: $(PARTITION_BUILD)/cts.done $(PARTITION_BUILD)/hash/route
	@echo "flow: tdi_partition routing"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-route
	@touch $@

$(PARTITION_BUILD)/final.done: $(PARTITION_BUILD)/route.done
	@echo "flow: tdi_partition final database and GDS"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-finish do-gds
	$(call link_final,$(PARTITION_BUILD),$(PARTITION_RESULTS))
	@touch $@

# Write the partition's views one corner a session, so the fast view keeps its own delays
# The final views come from the closure ECO's database; an early top may take them from
# placement or the tree.
PARTITION_VIEW_SOURCE ?= 6_final
PARTITION_VIEW_STAGE = $(if $(filter 6_final,$(PARTITION_VIEW_SOURCE)),eco,$(if $(filter 4_cts,$(PARTITION_VIEW_SOURCE)),cts,place))
PARTITION_VIEW_VARIANT = $(if $(filter 6_final,$(PARTITION_VIEW_SOURCE)),eco,base)
$(PARTITION_BUILD)/abstract.done: $(PARTITION_BUILD)/$(PARTITION_VIEW_STAGE).done
	@echo "flow: tdi_partition abstract and timing views from $(PARTITION_VIEW_SOURCE)"
	@mkdir -p $(PARTITION_VIEWS)
	$(call write_view,$(PARTITION_BUILD),tdi_partition,$(PARTITION_VIEW_SOURCE),$(PARTITION_VIEWS),slow,$(PARTITION_VIEW_VARIANT))
	$(call write_view,$(PARTITION_BUILD),tdi_partition,$(PARTITION_VIEW_SOURCE),$(PARTITION_VIEWS),typ,$(PARTITION_VIEW_VARIANT))
	$(call write_view,$(PARTITION_BUILD),tdi_partition,$(PARTITION_VIEW_SOURCE),$(PARTITION_VIEWS),fast,$(PARTITION_VIEW_VARIANT))
	@touch $@

# Closure ECO on the routed partition
# It starts from the routed database before fill and writes the flow variant eco beside
# base, so the pre-ECO database stays in base as 6_final_pre_eco. After its route the ECO is
# extracted again and, where setup still fails, sized once more before fill. The final links
# move to the ECO's database and GDS.
partition_eco_extract = $(call orfs,$(PARTITION_BUILD),tdi_partition) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/tdi_partition/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(2) \
  ECO_DATABASE=$(1) ECO_TAG=$(2) > $(PARTITION_BUILD)/eco_extract_$(2).log 2>&1 && \
  grep '^eco: ' $(PARTITION_BUILD)/eco_extract_$(2).log

# A derivative's last closure round on the ECO's own extraction, where its settings folder
# holds one (eco_last.tcl)
PARTITION_ECO_LAST = $(if $(filter-out tdi_partition,$(PARTITION_FLOW)),$(wildcard $(PROJECT_ROOT)/flow/$(PARTITION_FLOW)/eco_last.tcl))
partition_eco_last = $(if $(PARTITION_ECO_LAST),$(call orfs,$(PARTITION_BUILD),tdi_partition) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(PARTITION_ECO_LAST) RUN_LOG_NAME_STEM=5_6_eco_last > $(PARTITION_BUILD)/eco_last.log 2>&1 || \
  { tail -20 $(PARTITION_BUILD)/eco_last.log; exit 1; }; grep '^eco: ' $(PARTITION_BUILD)/eco_last.log && \
  $(call partition_eco_extract,5_route.odb,last))

$(PARTITION_BUILD)/eco.done: $(PARTITION_BUILD)/final.done $(PARTITION_BUILD)/hash/eco
	@echo "flow: tdi_partition closure ECO"
	mkdir -p $(PARTITION_ECO_RESULTS)
	cp $(PARTITION_RESULTS)/5_2_route.odb $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_ECO_RESULTS)/
	$(call partition_eco_extract,5_2_route.odb,routed)
	$(call orfs,$(PARTITION_BUILD),tdi_partition) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/tdi_partition/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(PARTITION_BUILD)/eco.log 2>&1 || \
	  { tail -20 $(PARTITION_BUILD)/eco.log; exit 1; }
	@grep '^eco: ' $(PARTITION_BUILD)/eco.log
	$(call partition_eco_extract,5_3_eco_route.odb,route)
	$(call orfs,$(PARTITION_BUILD),tdi_partition) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/tdi_partition/eco_resize.tcl RUN_LOG_NAME_STEM=5_5_eco_resize > $(PARTITION_BUILD)/eco_resize.log 2>&1 || \
	  { tail -20 $(PARTITION_BUILD)/eco_resize.log; exit 1; }
	@grep '^eco: ' $(PARTITION_BUILD)/eco_resize.log
	$(call partition_eco_extract,5_route.odb,eco)
	$(partition_eco_last)
	$(call eco_finish,$(PARTITION_BUILD),tdi_partition,$(PARTITION_RESULTS),$(PARTITION_ECO_RESULTS))
	@touch $@

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-cts \
  partition-route partition-final partition-abstract partition-eco
partition-synth: $(PARTITION_BUILD)/synth.done
partition-floorplan: $(PARTITION_BUILD)/floorplan.done
partition-global-place: $(PARTITION_BUILD)/global_place.done
partition-place: $(PARTITION_BUILD)/place.done
partition-cts: $(PARTITION_BUILD)/cts.done
partition-route: $(PARTITION_BUILD)/route.done
partition-final: $(PARTITION_BUILD)/final.done
partition-abstract: $(PARTITION_BUILD)/abstract.done
partition-eco: $(PARTITION_BUILD)/eco.done

# Release 1.0's top balances its interface clocks after its closure ECO's second round
# (flow/marapi_tdi/eco_balance.tcl), on the partition's port latency: for each data port, the
# earliest and latest clock arrival of its registers from the clock port, at the slow corner
# on the partition's final database (flow/marapi_tdi/port_latency.tcl), in a folder of its own,
# so that the views that the top reads stay as they are. The derivative balances in its own
# closure rounds (BALANCE_INTERFACE in its settings), and its stages leave these out.
TOP_ECO_BALANCE = $(if $(filter marapi_tdi,$(TOP_FLOW)),$(PROJECT_ROOT)/flow/marapi_tdi/eco_balance.tcl \
  $(addprefix $(PROJECT_ROOT)/scripts/,clock_balance_top.tcl clock_balance_eco.tcl))
PARTITION_LATENCY_DIR = $(PARTITION_BUILD)/port_latency
TOP_ECO_BALANCE_LATENCY = $(if $(TOP_ECO_BALANCE),$(PARTITION_LATENCY_DIR)/tdi_partition_port_latency.txt)
# The table is an input of the top's closure ECO by content. Set PARTITION_VIEWS_READY=1 to
# take it as it stands, as the views.
TOP_ECO_BALANCE_LATENCY_DONE = $(if $(TOP_ECO_BALANCE),$(if $(PARTITION_VIEWS_READY),,$(PARTITION_BUILD)/port_latency.done))
PARTITION_LATENCY_INPUTS = $(PROJECT_ROOT)/flow/marapi_tdi/port_latency.tcl $(PROJECT_ROOT)/flow/common/abstract.tcl \
  $(addprefix $(PROJECT_ROOT)/scripts/,port_latency.tcl clock_balance_eco.tcl)
$(PARTITION_BUILD)/hash/port_latency: flow-force
	@$(call hash_inputs,$@,$(PARTITION_LATENCY_INPUTS))
$(PARTITION_BUILD)/port_latency.done: $(PARTITION_BUILD)/eco.done $(PARTITION_BUILD)/hash/port_latency
	@echo "flow: tdi_partition port latency at the slow corner from 6_final"
	@mkdir -p $(PARTITION_LATENCY_DIR)
	rm -f $(PARTITION_LATENCY_DIR)/tdi_partition_port_latency.txt
	$(call orfs,$(PARTITION_BUILD),tdi_partition) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/marapi_tdi/port_latency.tcl \
	  RUN_LOG_NAME_STEM=port_latency_slow CORNERS=slow VIEW_SOURCE=6_final VIEW_DIR=$(PARTITION_LATENCY_DIR) \
	  > $(PARTITION_BUILD)/port_latency_slow.log 2>&1 || { tail -20 $(PARTITION_BUILD)/port_latency_slow.log; exit 1; }
	test -s $(PARTITION_LATENCY_DIR)/tdi_partition_port_latency.txt
	@touch $@

# Top stages
TOP_SYNTH_INPUTS = $(TDI_TOP_RTL) $(PROJECT_ROOT)/constraints/marapi_tdi.sdc \
  $(PROJECT_ROOT)/flow/marapi_tdi/config.mk \
  $(PARTITION_VIEWS)/tdi_partition.lef $(PARTITION_VIEWS)/tdi_partition_slow.lib
TOP_ECO_SCRIPTS = $(PROJECT_ROOT)/flow/marapi_tdi/eco.tcl $(addprefix $(PROJECT_ROOT)/flow/tdi_partition/,eco_extract.tcl eco_timing.tcl)
TOP_FLOORPLAN_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/marapi_tdi/,floorplan.tcl setup.tcl registers.tcl pdn.tcl \
  pin_order.tcl pins_south.txt config.mk) $(FLOW_COMMON)
TOP_PLACE_INPUTS = $(PROJECT_ROOT)/flow/marapi_tdi/config.mk $(FLOW_COMMON)
TOP_CTS_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/marapi_tdi/,clock.tcl clock_report.tcl config.mk) \
  $(TOP_CLOCK_ENTRY)
TOP_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/marapi_tdi/config.mk $(PROJECT_ROOT)/flow/marapi_tdi/antenna.tcl \
  $(PROJECT_ROOT)/flow/marapi_tdi/route_setup.tcl $(FLOW_COMMON)

# The top builds on the partition's views. Set PARTITION_VIEWS_READY=1 to take the views as they
# stand while the partition is rebuilt.
TOP_PARTITION_DEPENDENCY = $(if $(PARTITION_VIEWS_READY),,$(PARTITION_BUILD)/abstract.done)
$(TOP_BUILD)/hash/synth: flow-force $(TOP_PARTITION_DEPENDENCY)
	@$(call hash_inputs,$@,$(TOP_SYNTH_INPUTS) $(call flow_extra,$(TOP_FLOW),marapi_tdi,) \
	  $(call flow_constraints,$(TOP_FLOW),marapi_tdi))
$(TOP_BUILD)/hash/floorplan: flow-force
	@$(call hash_inputs,$@,$(TOP_FLOORPLAN_INPUTS) $(call flow_extra,$(TOP_FLOW),marapi_tdi,floorplan*.tcl setup*.tcl pdn*.tcl pin*))
$(TOP_BUILD)/hash/place: flow-force
	@$(call hash_inputs,$@,$(TOP_PLACE_INPUTS) $(call flow_extra,$(TOP_FLOW),marapi_tdi,place*.tcl))
$(TOP_BUILD)/hash/cts: flow-force
	@$(call hash_inputs,$@,$(TOP_CTS_INPUTS) $(call flow_extra,$(TOP_FLOW),marapi_tdi,clock*.tcl))
$(TOP_BUILD)/hash/route: flow-force
	@$(call hash_inputs,$@,$(TOP_ROUTE_INPUTS) $(call flow_extra,$(TOP_FLOW),marapi_tdi,route*.tcl antenna*.tcl))
$(TOP_BUILD)/hash/eco: flow-force $(TOP_ECO_BALANCE_LATENCY_DONE)
	@$(call hash_inputs,$@,$(TOP_ECO_SCRIPTS) $(TOP_ECO_LAST) $(TOP_ECO_BALANCE) $(TOP_ECO_BALANCE_LATENCY))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/hash/synth
	@echo "flow: marapi_tdi synthesis"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	@touch $@

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.done $(TOP_BUILD)/hash/floorplan
	@echo "flow: marapi_tdi floorplan"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-floorplan
	@touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(TOP_BUILD)/hash/place
	@echo "flow: marapi_tdi placement"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-place
	$(call place_repair,$(TOP_BUILD),marapi_tdi,$(TOP_RESULTS))
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb
	@touch $@

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(TOP_BUILD)/hash/cts
	@echo "flow: marapi_tdi clock tree"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-cts
	@touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/cts.done $(TOP_BUILD)/hash/route
	@echo "flow: marapi_tdi routing"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-route
	@touch $@

# The top's GDS takes in the partition's, from its closure ECO
$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done $(PARTITION_BUILD)/eco.done
	@echo "flow: marapi_tdi final database and GDS"
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-finish do-gds
	$(call link_final,$(TOP_BUILD),$(TOP_RESULTS))
	@touch $@

# Closure ECO on the routed top, in the flow variant eco beside base
# The partition's extraction script serves, with its own procedures (BLOCK_DIR).
TOP_ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marapi_tdi/eco
top_eco_extract = $(call orfs,$(TOP_BUILD),marapi_tdi) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/tdi_partition/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(2) \
  BLOCK_DIR=$(PROJECT_ROOT)/flow/tdi_partition ECO_DATABASE=$(1) ECO_TAG=$(2) > $(TOP_BUILD)/eco_extract_$(2).log 2>&1 && \
  grep '^eco: ' $(TOP_BUILD)/eco_extract_$(2).log

# A round: $(1) source database, $(2) its extraction, $(3) result, $(4) fill, $(5) round
top_eco_round = $(call orfs,$(TOP_BUILD),marapi_tdi) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/marapi_tdi/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(5) \
  ECO_SOURCE=$(1) ECO_PARASITICS=$(2) ECO_RESULT=$(3) ECO_FILL=$(4) > $(TOP_BUILD)/eco_$(5).log 2>&1 || \
  { tail -20 $(TOP_BUILD)/eco_$(5).log; exit 1; }; \
  grep '^eco: ' $(TOP_BUILD)/eco_$(5).log

# Release 1.0's interface clock balancing, a pass and its extraction: $(1) pass, $(2) the
# extraction it times on
top_eco_balance = $(if $(TOP_ECO_BALANCE),$(call orfs,$(TOP_BUILD),marapi_tdi) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(firstword $(TOP_ECO_BALANCE)) RUN_LOG_NAME_STEM=5_5_eco_balance_$(1) BALANCE_PASS=$(1) ECO_PARASITICS=$(2) \
  BALANCE_LATENCY=$(TOP_ECO_BALANCE_LATENCY) > $(TOP_BUILD)/eco_balance_$(1).log 2>&1 || \
  { tail -20 $(TOP_BUILD)/eco_balance_$(1).log; exit 1; }; \
  grep -E '^(eco: balance|balance: (partition|routed|balanced|[0-9]+ (pins|cells)))' $(TOP_BUILD)/eco_balance_$(1).log)
top_eco_balance_extract = $(if $(TOP_ECO_BALANCE),$(call top_eco_extract,5_route.odb,balance$(1)))

# A last closure round on the ECO's own extraction, where the settings folder holds one
# (eco_last.tcl)
TOP_ECO_LAST = $(wildcard $(PROJECT_ROOT)/flow/$(TOP_FLOW)/eco_last.tcl)
top_eco_last = $(if $(TOP_ECO_LAST),$(call orfs,$(TOP_BUILD),marapi_tdi) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(TOP_ECO_LAST) RUN_LOG_NAME_STEM=5_5_eco_last BLOCK_DIR=$(PROJECT_ROOT)/flow/tdi_partition \
  > $(TOP_BUILD)/eco_last.log 2>&1 || { tail -20 $(TOP_BUILD)/eco_last.log; exit 1; }; \
  grep '^eco: ' $(TOP_BUILD)/eco_last.log && $(call top_eco_extract,5_route.odb,last))

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/final.done $(TOP_BUILD)/hash/eco
	@echo "flow: marapi_tdi closure ECO"
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	$(call top_eco_extract,5_2_route.odb,routed)
	$(call top_eco_round,5_2_route.odb,routed,5_3_eco_route.odb,0,1)
	$(call top_eco_extract,5_3_eco_route.odb,route)
	$(call top_eco_round,5_3_eco_route.odb,route,5_route.odb,1,2)
	$(call top_eco_extract,5_route.odb,eco)
	$(call top_eco_balance,1,eco)
	$(call top_eco_balance_extract,1)
	$(call top_eco_balance,2,balance1)
	$(call top_eco_balance_extract,2)
	$(top_eco_last)
	$(call eco_finish,$(TOP_BUILD),marapi_tdi,$(TOP_RESULTS),$(TOP_ECO_RESULTS))
	@touch $@

# Write the top's views one corner a session, from its closure ECO's database
TOP_VIEWS = $(TOP_BUILD)/abstract
$(TOP_BUILD)/abstract.done: $(TOP_BUILD)/eco.done
	@echo "flow: marapi_tdi abstract and timing views from 6_final"
	@mkdir -p $(TOP_VIEWS)
	$(call write_view,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),slow,eco)
	$(call write_view,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),typ,eco)
	$(call write_view,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),fast,eco)
	$(call view_latency,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),slow,eco)
	$(call view_latency,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),typ,eco)
	$(call view_latency,$(TOP_BUILD),marapi_tdi,6_final,$(TOP_VIEWS),fast,eco)
	@touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-abstract
top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/place.done
top-cts: $(TOP_BUILD)/cts.done
top-route: $(TOP_BUILD)/route.done
top-final: $(TOP_BUILD)/final.done
top-eco: $(TOP_BUILD)/eco.done
top-abstract: $(TOP_BUILD)/abstract.done

# Global routing alone, for trials that are judged there
.PHONY: partition-global-route top-global-route
partition-global-route: $(PARTITION_BUILD)/cts.done
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-5_1_grt
top-global-route: $(TOP_BUILD)/cts.done
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-5_1_grt


# Layout pictures and cell counts of both levels' final databases
PICTURES = $(FLOW_BUILD)/pictures
PICTURE_PARTITION_DB ?= $(PARTITION_BUILD)/6_final.odb
PICTURE_TOP_DB ?= $(TOP_BUILD)/6_final.odb
picture_shapes = PICTURE_DB=$(1) PICTURE_SHAPES=$(2) \
  openroad -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/scripts/picture_shapes.tcl > $(2).log 2>&1 && \
  grep '^picture_shapes: ' $(2).log
cell_count = COUNT_DB=$(1) openroad -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/scripts/cell_count.tcl 2>&1 | \
  grep '^cell_count: '

.PHONY: pictures cell-count
pictures:
	@mkdir -p $(PICTURES)
	$(call picture_shapes,$(PICTURE_PARTITION_DB),$(PICTURES)/tdi_partition.shapes)
	$(call picture_shapes,$(PICTURE_TOP_DB),$(PICTURES)/marapi_tdi.shapes)
	klayout -zz -rd shapes=$(PICTURES)/tdi_partition.shapes -rd png=$(PICTURES)/tdi_partition.png \
	  -r $(PROJECT_ROOT)/flow/common/picture.py
	klayout -zz -rd shapes=$(PICTURES)/marapi_tdi.shapes -rd child=$(PICTURES)/tdi_partition.shapes \
	  -rd png=$(PICTURES)/marapi_tdi.png -r $(PROJECT_ROOT)/flow/common/picture.py

cell-count:
	@$(call cell_count,$(PICTURE_PARTITION_DB))
	@$(call cell_count,$(PICTURE_TOP_DB))

# Checks on a placed level: constraints in each mode, macros and supplies, then the
# floorplan and scan targets
flow_checks = for mode in func shift; do \
	  echo "flow: $(2) checks, mode $$mode"; \
	  $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/checks.tcl \
	    RUN_LOG_NAME_STEM=checks_$$mode CHECK_MODE=$$mode CHECK_STAGE=$(3) > $(1)/checks_$$mode.log 2>&1; \
	  status=$$?; \
	  sdc=$$(sed -n '/^checks: sdc begin/,/^checks: sdc end/p' $(1)/checks_$$mode.log | grep -c -i 'warning'); \
	  setup=$$(sed -n '/^checks: setup begin/,/^checks: setup end/p' $(1)/checks_$$mode.log | grep -c -i 'warning'); \
	  grep -E '^checks: |STA-' $(1)/checks_$$mode.log | head -40; \
	  echo "flow: $$sdc constraint warnings, $$setup timing set-up warnings, exit $$status"; \
	  if [ $$status -ne 0 ] || [ $$sdc -ne 0 ] || [ $$setup -ne 0 ] || ! grep -q '^checks: 0 failures' $(1)/checks_$$mode.log; then \
	    echo "flow: $(2) checks FAILED in mode $$mode"; exit 1; \
	  fi; \
	done

check_floorplan = CHECK_LEVEL=$(2) CHECK_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk CHECK_DB=$(1) \
	openroad -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl

.PHONY: partition-checks top-checks check-floorplan-case ci-flow
partition-checks: $(PARTITION_BUILD)/place.done
	@$(call flow_checks,$(PARTITION_BUILD),tdi_partition,3_place)
	$(call check_floorplan,$(PARTITION_RESULTS)/3_place.odb,$(PARTITION_FLOW))

top-checks: $(TOP_BUILD)/place.done
	@$(call flow_checks,$(TOP_BUILD),marapi_tdi,3_place)
	$(call check_floorplan,$(TOP_RESULTS)/3_place.odb,$(TOP_FLOW))

# The floorplan check must fail on its bad case: a turned SRAM and a port on the north edge
FLOORPLAN_CASE = $(PROJECT_ROOT)/tests/cases/floorplan_bad
check-floorplan-case:
	@echo "flow: floorplan check on $(FLOORPLAN_CASE), which must fail"
	@if CHECK_LEVEL=tdi_partition CHECK_CONFIG=$(FLOORPLAN_CASE)/config.mk CHECK_DEF=$(FLOORPLAN_CASE)/floorplan.def \
	    CHECK_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
	    openroad -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_case.log 2>&1; then \
	  cat $(FLOW_BUILD)/floorplan_case.log; echo "flow: the floorplan check passed a bad case"; exit 1; \
	fi
	@grep '^check_floorplan' $(FLOW_BUILD)/floorplan_case.log
	@for expected in 'is R180' 'not on the south edge' 'not Metal5'; do \
	  grep -q "$$expected" $(FLOW_BUILD)/floorplan_case.log || { echo "flow: bad case missed '$$expected'"; exit 1; }; \
	done
	@echo "flow: the floorplan check failed on its bad case, as it must"

ci-flow: partition-checks check-floorplan-case

# Clock balancing trial on the partition, for the interface skew target: the flow's tree
# rebuilt in a variant of its own, then balanced at the port registers and at all of them
# (scripts/clock_balance.tcl); and the flow's tree step with the ports balanced, taken to
# global routing and compared there with the base. Nothing of the build uses it.
.PHONY: partition-balance-trial
partition-balance-trial: $(PARTITION_BUILD)/route.done
	FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_THREADS=$(FLOW_THREADS) scripts/clock_balance_trial.sh $(PARTITION_BUILD) ports
	FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_THREADS=$(FLOW_THREADS) scripts/clock_balance_trial.sh $(PARTITION_BUILD) all
	FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_THREADS=$(FLOW_THREADS) scripts/clock_balance_trial.sh $(PARTITION_BUILD) flow

# Interface clock balancing trial on the routed databases: copies of both levels in
# BALANCE_TRIAL_DIR, the partition's ECO with its port registers balanced, its views, the
# top again on them with its interface balanced in its ECO, and the interface skew
# (scripts/interface_balance_trial.sh). Nothing of the build uses it.
BALANCE_TRIAL_DIR ?= $(FLOW_BUILD)/balance_trial
.PHONY: interface-balance-trial
interface-balance-trial: $(PARTITION_BUILD)/eco.done $(TOP_BUILD)/eco.done
	FLOW_THREADS=$(FLOW_THREADS) scripts/interface_balance_trial.sh $(BALANCE_TRIAL_DIR)

# Clock entry trial (scripts/clock_entry_trial.sh): both levels from placement with
# CLOCK_ENTRY=1, the partition's views from its tree, global routing of both, and the
# interface skew there. Nothing of the build uses it.
.PHONY: clock-entry-trial
clock-entry-trial: $(PARTITION_BUILD)/place.done $(TOP_BUILD)/place.done
	FLOW_THREADS=$(FLOW_THREADS) scripts/clock_entry_trial.sh $(FLOW_BUILD)
