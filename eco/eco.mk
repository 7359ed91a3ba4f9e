# Dark-level ECO rules

ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))

# The copy holds the repository's tracked files as they stand in the working tree
ECO_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell git -C $(PROJECT_ROOT) ls-files))

.PHONY: eco-source eco-function

$(ECO_BUILD)/hash/source: flow-force
	@$(call hash_inputs,$@,$(ECO_FILES) $(ECO_PATCHES))

# Copy the repository and apply the patches in name order
# A hunk that needs fuzz counts as failed, so that a patch never lands on moved code.
$(ECO_BUILD)/source.done: $(ECO_BUILD)/hash/source
	@echo "eco: copying the repository to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	git -C $(PROJECT_ROOT) ls-files -z | tar -C $(PROJECT_ROOT) --null -T - -cf - | tar -C $(ECO_SOURCE) -xf -
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$(basename $$patch)"; \
	  patch -d $(ECO_SOURCE) -p1 -F0 -N --batch --no-backup-if-mismatch -i $$patch || \
	    { echo "eco: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	# runs.patch adds dark_level to descriptions that already hold twelve runs, the most
	# that the sign-off command takes; the derived levels run late_stall as an extra bench
	python3 $(PROJECT_ROOT)/scripts/eco_designs.py --set-aside --copy $(ECO_SOURCE)
	# The ECO's sign-off runs from the copy's root, where the bench finds the patched case
	# files; the copy's build folder is this one
	ln -s ../.. $(ECO_SOURCE)/build
	@touch $@

eco-source: $(ECO_BUILD)/source.done

# Function checks of the patched copy at both levels
# Every level runs, and the target fails at the end if either failed.
eco-function: eco-source
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "== ECO function checks of $$level"; \
	  ( cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(ECO_BUILD)/signoff/$$level.function ) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-function: failed:$$failed"; exit 1; fi; \
	echo "eco-function: both levels passed"

# The ECO's design descriptions must be as scripts/eco_designs.py writes them from the copy,
# and the check must fail on a description with one run left out
.PHONY: eco-designs
eco-designs: eco-source
	python3 $(PROJECT_ROOT)/scripts/eco_designs.py --check
	rm -rf $(ECO_BUILD)/bad_designs && mkdir -p $(ECO_BUILD)/bad_designs/designs
	python3 -c "import json,sys; d=json.load(open('$(PROJECT_ROOT)/designs/tdi_partition_eco.json')); \
	  d['bench']['plusargs'].remove('+test=dark_level'); json.dump(d, open(sys.argv[1],'w'), indent=2)" \
	  $(ECO_BUILD)/bad_designs/designs/tdi_partition_eco.json
	cp $(PROJECT_ROOT)/designs/marapi_tdi_eco.json $(ECO_BUILD)/bad_designs/designs/
	@if python3 $(PROJECT_ROOT)/scripts/eco_designs.py --check --designs $(ECO_BUILD)/bad_designs; then \
	  echo "eco-designs: the bad case passed, so the check proves nothing"; exit 1; \
	else echo "eco-designs: the bad case fails, as it must"; fi

# Design and bench checks of the patched copy at both levels, for CI
.PHONY: eco-bench
eco-bench: eco-source eco-designs
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "== ECO bench of $$level"; \
	  ( cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only design,bench \
	    --out $(ECO_BUILD)/signoff/$$level.bench ) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi; \
	echo "eco-bench: both levels passed"

# Dark-level ECO on the frozen partition
# The patched copy is synthesized by its own flow rules into a build folder of its own.
# The ECO then runs in the flow variant dark of that folder, on a copy of the closure ECO's
# final database: the change and its route, antenna diodes where the check finds a gate over
# the ratio, extraction, a repair round on the extraction with its route, the antenna step
# and extraction again, a sizing round on that extraction with its route, the antenna step
# again with fill, extraction again, finish and report.
ECO_FLOW_BUILD = $(ECO_BUILD)/flow
ECO_PARTITION_BUILD = $(ECO_FLOW_BUILD)/tdi_partition
ECO_NETLIST = $(ECO_PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/base/1_synth.odb
ECO_DARK_RESULTS = $(ECO_PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/dark
ECO_DARK_SCRIPTS = $(addprefix $(PROJECT_ROOT)/eco/,dark_level.tcl dark_level_antennas.tcl dark_level_repair.tcl \
  dark_level_size.tcl dark_level_report.tcl) \
  $(PARTITION_ECO_SCRIPTS)

$(ECO_PARTITION_BUILD)/hash/dark: flow-force
	@$(call hash_inputs,$@,$(ECO_DARK_SCRIPTS))

dark_run = $(call orfs,$(ECO_PARTITION_BUILD),tdi_partition) FLOW_VARIANT=dark run \
  RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) > $(ECO_PARTITION_BUILD)/$(2).log 2>&1 || \
  { tail -20 $(ECO_PARTITION_BUILD)/$(2).log; exit 1; }; \
  grep '^eco: ' $(ECO_PARTITION_BUILD)/$(2).log | grep -v -E '^eco: (changed|added|removed|resized|moved|rerouted) '

dark_extract = $(call dark_run,$(PROJECT_ROOT)/flow/tdi_partition/eco_extract.tcl,eco_extract_$(2),ECO_DATABASE=$(1) ECO_TAG=$(2))

# The copy's own rules decide by its inputs' hashes whether to synthesize again. The file
# lists that this level exports are taken out of the environment, or the copy would read the
# frozen RTL.
$(ECO_PARTITION_BUILD)/synth.done: $(ECO_BUILD)/source.done flow-force
	env -u PROJECT_ROOT -u TDI_PARTITION_RTL -u TDI_TOP_RTL $(MAKE) --no-print-directory -C $(ECO_SOURCE) partition-synth FLOW_BUILD=$(ECO_FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)

$(ECO_PARTITION_BUILD)/dark.done: $(PARTITION_BUILD)/eco.done $(ECO_PARTITION_BUILD)/synth.done $(ECO_PARTITION_BUILD)/hash/dark
	@echo "eco: dark-level ECO on the frozen partition"
	rm -rf $(ECO_DARK_RESULTS) && mkdir -p $(ECO_DARK_RESULTS)
	cp $(PARTITION_ECO_RESULTS)/6_final.odb $(ECO_DARK_RESULTS)/6_frozen.odb
	cp $(PARTITION_ECO_RESULTS)/6_final.sdc $(ECO_DARK_RESULTS)/6_frozen.sdc
	cp $(PARTITION_ECO_RESULTS)/6_final.sdc $(ECO_DARK_RESULTS)/5_route.sdc
	cp $(PARTITION_ECO_RESULTS)/eco_eco_slow.spef $(ECO_DARK_RESULTS)/eco_frozen_slow.spef
	cp $(PARTITION_ECO_RESULTS)/eco_eco_fast.spef $(ECO_DARK_RESULTS)/eco_frozen_fast.spef
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level.tcl,5_4_dark,ECO_NETLIST=$(ECO_NETLIST))
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_antennas.tcl,5_4_dark_antennas,ANTENNA_SOURCE=5_3_dark_route.odb ANTENNA_RESULT=5_3_eco_route.odb ANTENNA_TAG=dark ANTENNA_FILL=0)
	$(call dark_extract,5_3_eco_route.odb,route)
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_repair.tcl,5_5_dark_repair)
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_antennas.tcl,5_5_dark_antennas,ANTENNA_SOURCE=5_4_dark_repair.odb ANTENNA_RESULT=5_4_eco_repair.odb ANTENNA_TAG=repair ANTENNA_FILL=0)
	$(call dark_extract,5_4_eco_repair.odb,repair)
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_size.tcl,5_6_dark_size)
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_antennas.tcl,5_6_dark_antennas,ANTENNA_SOURCE=5_5_dark_size.odb ANTENNA_RESULT=5_route.odb ANTENNA_TAG=size ANTENNA_FILL=1)
	$(call dark_extract,5_route.odb,eco)
	$(call orfs,$(ECO_PARTITION_BUILD),tdi_partition) FLOW_VARIANT=dark do-finish do-gds > $(ECO_PARTITION_BUILD)/dark_final.log 2>&1 || \
	  { tail -20 $(ECO_PARTITION_BUILD)/dark_final.log; exit 1; }
	$(call dark_run,$(PROJECT_ROOT)/eco/dark_level_report.tcl,dark_report,ECO_NETLIST=$(ECO_NETLIST))
	cp $(ECO_DARK_RESULTS)/eco_dark_level_instances.txt $(PROJECT_ROOT)/runs/
	ln -sf $(ECO_DARK_RESULTS)/6_final.odb $(ECO_PARTITION_BUILD)/6_final.odb
	ln -sf $(ECO_DARK_RESULTS)/6_final.gds $(ECO_PARTITION_BUILD)/6_final.gds
	ln -sf $(ECO_PARTITION_BUILD)/results/ihp-sg13g2/tdi_partition/base/1_2_yosys.v $(ECO_PARTITION_BUILD)/1_synth.v
	@touch $@
	@python3 $(PROJECT_ROOT)/scripts/eco_frozen_except.py --check \
	  $(ECO_PARTITION_BUILD)/reports/ihp-sg13g2/tdi_partition/dark/eco_dark_level.rpt || \
	  { echo "eco: write the exception list again with scripts/eco_frozen_except.py"; exit 1; }

.PHONY: partition-dark-eco
partition-dark-eco: $(ECO_PARTITION_BUILD)/dark.done

# Timing views and abstract of the ECO'd partition, one corner a session
ECO_PARTITION_VIEW_DIR = $(ECO_PARTITION_BUILD)/abstract
$(ECO_PARTITION_BUILD)/abstract.done: $(ECO_PARTITION_BUILD)/dark.done
	@echo "eco: views of the ECO'd partition"
	@mkdir -p $(ECO_PARTITION_VIEW_DIR)
	$(call write_view,$(ECO_PARTITION_BUILD),tdi_partition,6_final,$(ECO_PARTITION_VIEW_DIR),slow,dark)
	$(call write_view,$(ECO_PARTITION_BUILD),tdi_partition,6_final,$(ECO_PARTITION_VIEW_DIR),typ,dark)
	$(call write_view,$(ECO_PARTITION_BUILD),tdi_partition,6_final,$(ECO_PARTITION_VIEW_DIR),fast,dark)
	@touch $@

# The top with the ECO'd partition
# The top starts from the frozen top's routed database and extraction and takes the ECO'd
# partition's views and GDS; its database is built again from DEF on the ECO's abstract alone
# (eco/dark_top_rebase.tcl), so that it holds one tdi_partition master. eco/dark_top.tcl times
# it at both corners: setup or hold misses stop the rule, and the top's drivers that miss slew
# or capacitance get the next drive strength, with their nets routed again (5_5_dark_top.odb),
# since the top is changed only where its timing needs it. A second round sizes on the first
# one's extraction, since a rerouted net can push a neighbour over its limit, and its database
# is extracted and checked again. Finish and GDS then run in the flow variant dark of the
# ECO's top folder.
ECO_TOP_DARK_BUILD = $(ECO_FLOW_BUILD)/marapi_tdi
ECO_TOP_DARK_RESULTS = $(ECO_TOP_DARK_BUILD)/results/ihp-sg13g2/marapi_tdi/dark
TOP_FROZEN_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marapi_tdi/eco
eco_top_orfs = $(call orfs,$(ECO_TOP_DARK_BUILD),marapi_tdi) FLOW_VARIANT=dark \
  PARTITION_VIEWS=$(ECO_PARTITION_VIEW_DIR) PARTITION_FINAL_GDS=$(ECO_DARK_RESULTS)/6_final.gds
dark_top_run = $(eco_top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/dark_top.tcl RUN_LOG_NAME_STEM=$(1) \
  DARK_TOP_SOURCE=$(2) DARK_TOP_PARASITICS=$(3) DARK_TOP_RESULT=$(4) > $(ECO_TOP_DARK_BUILD)/$(1).log 2>&1 || \
  { tail -20 $(ECO_TOP_DARK_BUILD)/$(1).log; exit 1; }; \
  grep '^eco: ' $(ECO_TOP_DARK_BUILD)/$(1).log

dark_top_rebase = $(eco_top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/dark_top_rebase.tcl RUN_LOG_NAME_STEM=5_4_rebase_$(1) \
  DARK_TOP_REBASE=$(1) DARK_TOP_SOURCE=$(2) DARK_TOP_RESULT=$(3) > $(ECO_TOP_DARK_BUILD)/5_4_rebase_$(1).log 2>&1 || \
  { tail -20 $(ECO_TOP_DARK_BUILD)/5_4_rebase_$(1).log; exit 1; }; \
  grep '^eco: ' $(ECO_TOP_DARK_BUILD)/5_4_rebase_$(1).log

dark_top_extract = $(eco_top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tdi_partition/eco_extract.tcl \
  RUN_LOG_NAME_STEM=eco_extract_$(2) BLOCK_DIR=$(PROJECT_ROOT)/flow/tdi_partition ECO_DATABASE=$(1) ECO_TAG=$(2) \
  > $(ECO_TOP_DARK_BUILD)/eco_extract_$(2).log 2>&1 || { tail -20 $(ECO_TOP_DARK_BUILD)/eco_extract_$(2).log; exit 1; }; \
  grep '^eco: ' $(ECO_TOP_DARK_BUILD)/eco_extract_$(2).log

$(ECO_TOP_DARK_BUILD)/hash/dark: flow-force
	@$(call hash_inputs,$@,$(PROJECT_ROOT)/eco/dark_top.tcl $(PROJECT_ROOT)/eco/dark_top_rebase.tcl $(addprefix $(PROJECT_ROOT)/flow/tdi_partition/,eco_timing.tcl eco_extract.tcl))

$(ECO_TOP_DARK_BUILD)/dark.done: $(TOP_BUILD)/eco.done $(ECO_PARTITION_BUILD)/abstract.done $(ECO_TOP_DARK_BUILD)/hash/dark
	@echo "eco: the top with the ECO'd partition"
	rm -rf $(ECO_TOP_DARK_RESULTS) && mkdir -p $(ECO_TOP_DARK_RESULTS)
	cp $(TOP_FROZEN_RESULTS)/5_route.sdc $(ECO_TOP_DARK_RESULTS)/
	cp $(TOP_FROZEN_RESULTS)/5_route.odb $(ECO_TOP_DARK_RESULTS)/5_4_frozen.odb
	cp $(TOP_FROZEN_RESULTS)/eco_last_slow.spef $(ECO_TOP_DARK_RESULTS)/eco_frozen_slow.spef
	cp $(TOP_FROZEN_RESULTS)/eco_last_fast.spef $(ECO_TOP_DARK_RESULTS)/eco_frozen_fast.spef
	$(call dark_top_rebase,def,5_4_frozen.odb,)
	$(call dark_top_rebase,odb,5_4_frozen.odb,5_4_rebased.odb)
	$(call dark_top_run,5_4_dark_top,5_4_rebased.odb,frozen,5_5_dark_top.odb)
	$(call dark_top_extract,5_5_dark_top.odb,dark)
	$(call dark_top_run,5_5_dark_top,5_5_dark_top.odb,dark,5_6_dark_top.odb)
	$(call dark_top_extract,5_6_dark_top.odb,dark2)
	$(call dark_top_run,5_6_dark_top_check,5_6_dark_top.odb,dark2,)
	cp $(ECO_TOP_DARK_RESULTS)/5_6_dark_top.odb $(ECO_TOP_DARK_RESULTS)/5_route.odb
	$(eco_top_orfs) do-finish do-gds > $(ECO_TOP_DARK_BUILD)/dark_final.log 2>&1 || \
	  { tail -20 $(ECO_TOP_DARK_BUILD)/dark_final.log; exit 1; }
	ln -sf $(ECO_TOP_DARK_RESULTS)/6_final.odb $(ECO_TOP_DARK_BUILD)/6_final.odb
	ln -sf $(ECO_TOP_DARK_RESULTS)/6_final.gds $(ECO_TOP_DARK_BUILD)/6_final.gds
	ln -sf $(TOP_BUILD)/1_synth.v $(ECO_TOP_DARK_BUILD)/1_synth.v
	@touch $@

.PHONY: partition-dark-views top-dark-eco
partition-dark-views: $(ECO_PARTITION_BUILD)/abstract.done
top-dark-eco: $(ECO_TOP_DARK_BUILD)/dark.done
