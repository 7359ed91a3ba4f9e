# Physical flow rules

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

FLOW_THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_ROOT)/build

# The platform bars these cells. The clock gate that the RTL instantiates stays usable.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

TDI_RTL_FILES ?= $(PROJECT_ROOT)/rtl/tdi_pkg.sv \
  $(filter-out %/tdi_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
TDI_PARTITION_RTL ?= $(TDI_RTL_FILES)
# The top reads the partition as its hardened view, not its RTL
TDI_TOP_RTL ?= $(filter-out %/tdi_partition.sv,$(TDI_RTL_FILES))
export TDI_PARTITION_RTL TDI_TOP_RTL

PARTITION_BUILD = $(FLOW_BUILD)/tdi_partition
TOP_BUILD = $(FLOW_BUILD)/marapi_tdi
PARTITION_RESULTS = $(PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marapi_tdi/base
export PARTITION_RESULTS

FLOW_COMMON = $(wildcard $(PROJECT_ROOT)/flow/common/*.tcl)

# Run the stock flow for one level: $(1) build folder, $(2) block settings
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk WORK_HOME=$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Record a stage's inputs by content: the hash file changes only when they do
hash_inputs = mkdir -p $(dir $(1)) && \
  sha256sum $(2) | sed 's| .*/| |' | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

.PHONY: flow-force
flow-force:

# Partition stages
PARTITION_SYNTH_INPUTS = $(TDI_PARTITION_RTL) $(PROJECT_ROOT)/constraints/tdi_partition.sdc \
  $(PROJECT_ROOT)/flow/tdi_partition/config.mk
PARTITION_FLOORPLAN_INPUTS = $(wildcard $(PROJECT_ROOT)/flow/tdi_partition/*.tcl) \
  $(PROJECT_ROOT)/flow/tdi_partition/config.mk $(FLOW_COMMON)
PARTITION_PLACE_INPUTS = $(PROJECT_ROOT)/flow/tdi_partition/config.mk $(FLOW_COMMON)

$(PARTITION_BUILD)/hash/synth: flow-force
	@$(call hash_inputs,$@,$(PARTITION_SYNTH_INPUTS))
$(PARTITION_BUILD)/hash/floorplan: flow-force
	@$(call hash_inputs,$@,$(PARTITION_FLOORPLAN_INPUTS))
$(PARTITION_BUILD)/hash/place: flow-force
	@$(call hash_inputs,$@,$(PARTITION_PLACE_INPUTS))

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
	$(call orfs,$(PARTITION_BUILD),tdi_partition) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_RESULTS)/3_place.odb
	ln -sf $(PARTITION_RESULTS)/3_place.odb $(PARTITION_BUILD)/3_place.odb
	@touch $@

# Write the partition's views one corner a session, so the fast view keeps its own delays
$(PARTITION_BUILD)/abstract.done: $(PARTITION_BUILD)/place.done
	@echo "flow: tdi_partition abstract"
	$(call orfs,$(PARTITION_BUILD),tdi_partition) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(call orfs,$(PARTITION_BUILD),tdi_partition) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	sed -i 's/^library *(\(tdi_partition\))/library (\1_slow)/' $(PARTITION_RESULTS)/tdi_partition_slow.lib
	sed -i 's/^library *(\(tdi_partition\))/library (\1_fast)/' $(PARTITION_RESULTS)/tdi_partition_fast.lib
	@touch $@

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-abstract
partition-synth: $(PARTITION_BUILD)/synth.done
partition-floorplan: $(PARTITION_BUILD)/floorplan.done
partition-global-place: $(PARTITION_BUILD)/global_place.done
partition-place: $(PARTITION_BUILD)/place.done
partition-abstract: $(PARTITION_BUILD)/abstract.done

# Top stages
TOP_SYNTH_INPUTS = $(TDI_TOP_RTL) $(PROJECT_ROOT)/constraints/marapi_tdi.sdc \
  $(PROJECT_ROOT)/flow/marapi_tdi/config.mk \
  $(PARTITION_RESULTS)/tdi_partition.lef $(PARTITION_RESULTS)/tdi_partition_slow.lib
TOP_FLOORPLAN_INPUTS = $(wildcard $(PROJECT_ROOT)/flow/marapi_tdi/*.tcl) \
  $(PROJECT_ROOT)/flow/marapi_tdi/config.mk $(FLOW_COMMON)
TOP_PLACE_INPUTS = $(PROJECT_ROOT)/flow/marapi_tdi/config.mk $(FLOW_COMMON)

$(TOP_BUILD)/hash/synth: flow-force $(PARTITION_BUILD)/abstract.done
	@$(call hash_inputs,$@,$(TOP_SYNTH_INPUTS))
$(TOP_BUILD)/hash/floorplan: flow-force
	@$(call hash_inputs,$@,$(TOP_FLOORPLAN_INPUTS))
$(TOP_BUILD)/hash/place: flow-force
	@$(call hash_inputs,$@,$(TOP_PLACE_INPUTS))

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
	$(call orfs,$(TOP_BUILD),marapi_tdi) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb
	@touch $@

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/place.done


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
	$(call check_floorplan,$(PARTITION_RESULTS)/3_place.odb,tdi_partition)

top-checks: $(TOP_BUILD)/place.done
	@$(call flow_checks,$(TOP_BUILD),marapi_tdi,3_place)
	$(call check_floorplan,$(TOP_RESULTS)/3_place.odb,marapi_tdi)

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
