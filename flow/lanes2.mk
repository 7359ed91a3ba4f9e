# Two-lane derivative rules

# The derivative is the dark-level ECO's patched copy of the RTL, built at two resampler
# lanes with the level rules of flow.mk, its own settings folders and build folder.
LANES2_BUILD = $(FLOW_BUILD)/lanes2
LANES2_PARTITION_RTL = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tdi_partition.json'))['files']))"))
LANES2_TOP_RTL = $(filter-out %/tdi_partition.sv,$(ECO_SOURCE)/rtl/tdi_pkg.sv \
  $(filter-out %/tdi_pkg.sv,$(addprefix $(ECO_SOURCE)/rtl/,$(sort $(notdir $(wildcard $(PROJECT_ROOT)/rtl/*.sv))))))

lanes2_make = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) FLOW_BUILD=$(LANES2_BUILD) \
  PARTITION_FLOW=tdi_partition_lanes2 TOP_FLOW=marapi_tdi_lanes2 CLOCK_ENTRY=1 \
  TDI_PARTITION_RTL="$(LANES2_PARTITION_RTL)" TDI_TOP_RTL="$(LANES2_TOP_RTL)"

# Any level rule of flow.mk, for the derivative: make lanes2-partition-place, lanes2-top-route
lanes2-partition-%: eco-source
	$(lanes2_make) partition-$*

lanes2-top-%: eco-source
	$(lanes2_make) top-$*

# The dark_level case files at the project's root
# The locked bench reads tests/cases/NAME.*.hex from the folder it runs in, and sign-off
# runs it from the root. The dark_level case files are files of the locked bench patch, which
# the ECO's source step writes into the patched copy; they are copied from there to the
# root's tests/cases as build outputs, ignored by git and never committed. The copy is made
# from the tracked files, so release 1.0's ECO copy never sees them.
LANES2_CASES = $(shell sed -n 's|^+++ b/tests/cases/||p' $(PROJECT_ROOT)/eco/tests.patch)

.PHONY: lanes2-cases
lanes2-cases: eco-source
	@test -n "$(LANES2_CASES)" || { echo "lanes2-cases: no case file in eco/tests.patch"; exit 1; }
	@for file in $(LANES2_CASES); do \
	  cmp -s $(ECO_SOURCE)/tests/cases/$$file $(PROJECT_ROOT)/tests/cases/$$file || \
	    cp $(ECO_SOURCE)/tests/cases/$$file $(PROJECT_ROOT)/tests/cases/$$file || exit 1; \
	done
	@echo "lanes2-cases: $(words $(LANES2_CASES)) dark_level case files at tests/cases"

# Function checks at both levels
# They run from the project's root, so that the lock item judges the root's bench; the design
# descriptions name the patched sources in the ECO's copy.
LANES2_LEVELS = tdi_partition_lanes2 marapi_tdi_lanes2

.PHONY: lanes2-function lanes2-dark-level lanes2-checks lanes2-views lanes2-floorplan-trial
lanes2-function: lanes2-cases
	python3 $(PROJECT_ROOT)/scripts/eco_designs.py --lanes2 --check
	@failed=""; \
	for level in $(LANES2_LEVELS); do \
	  echo "== two-lane function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/$$level.function || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "lanes2-function: failed:$$failed"; exit 1; fi; \
	echo "lanes2-function: both levels passed"

# Run dark_level at two lanes from the patched copy, whose tests/cases holds its case files
# (a short run by hand; sign-off runs it from the root, with lanes2-cases)
# Set the build folder, because the copy's build/ is this one and the script's default is
# build/lanes2, the flow's folder.
lanes2-dark-level: eco-source
	BUILD_DIR=$(PROJECT_ROOT)/build/lanes2_bench TEST=dark_level $(ECO_SOURCE)/scripts/run_lanes2.sh

# Constraint, floorplan and scan checks on the placed partition
lanes2-checks: eco-source
	$(lanes2_make) partition-checks

# Floorplan trial: the derivative's netlist and outline placed with the released column in
# the middle, and both placements compared at the slow corner and by global routing
LANES2_TRIAL_BUILD = $(FLOW_BUILD)/lanes2_trial_middle
LANES2_COMPARE = $(FLOW_BUILD)/placement_compare
lanes2_compare = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tdi_partition_lanes2/config.mk WORK_HOME=$(LANES2_COMPARE)/$(1) NUM_CORES=4 \
  OR_ARGS=-gui run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/placement_compare.tcl RUN_LOG_NAME_STEM=placement_compare \
  COMPARE_DB=$(2)/tdi_partition/results/ihp-sg13g2/tdi_partition/base/3_place.odb COMPARE_OUT=$(LANES2_COMPARE)/$(1) \
  > $(LANES2_COMPARE)/$(1).log 2>&1 && grep '^placement_compare: ' $(LANES2_COMPARE)/$(1).log

lanes2-floorplan-trial: lanes2-partition-place
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) FLOW_BUILD=$(LANES2_TRIAL_BUILD) \
	  PARTITION_FLOW=tdi_partition_lanes2 TOP_FLOW=marapi_tdi_lanes2 CLOCK_ENTRY=1 \
	  TDI_PARTITION_RTL="$(LANES2_PARTITION_RTL)" FOOTPRINT_TCL=$(PROJECT_ROOT)/flow/tdi_partition/floorplan.tcl \
	  FLOW_THREADS=4 partition-place
	@mkdir -p $(LANES2_COMPARE)
	$(call lanes2_compare,east,$(LANES2_BUILD))
	$(call lanes2_compare,middle,$(LANES2_TRIAL_BUILD))

# Layout pictures of the derivative's final databases (build/lanes2/pictures)
.PHONY: lanes2-pictures
lanes2-pictures:
	$(lanes2_make) pictures

# Hand-off views of the derivative, from both closure ECOs' databases and its sign-off runs
LANES2_PARTITION_ECO = $(LANES2_BUILD)/tdi_partition/results/ihp-sg13g2/tdi_partition/eco
LANES2_TOP_ECO = $(LANES2_BUILD)/marapi_tdi/results/ihp-sg13g2/marapi_tdi/eco
lanes2-views: HANDOFF_PIN_ORDER = $(PROJECT_ROOT)/flow/marapi_tdi_lanes2/pins_south.txt
lanes2-views: eco-source
	$(lanes2_make) top-abstract
	@echo "flow: hand-off views of the two-lane derivative in $(VIEWS)/lanes2"
	@HANDOFF_SET_LATENCY=1 $(call handoff,$(VIEWS)/lanes2,$(LANES2_PARTITION_ECO),$(LANES2_BUILD)/tdi_partition/abstract,$(LANES2_TOP_ECO),$(LANES2_BUILD)/marapi_tdi/abstract,$(SIGNOFF_BUILD)/tdi_partition_lanes2,$(PROJECT_ROOT)/constraints,$(ECO_SCRIPTS),$(SIGNOFF_BUILD)/marapi_tdi_lanes2)

# Sign-off of the derivative from a clean checkout, with the steps of make signoff
# The flow of both levels, the sign-off command at each, the views and the project's own
# checks. Both sign-off runs copy the dark_level case files to the root first (lanes2-cases).
LANES2_STEPS = lanes2-partition-flow lanes2-partition-signoff lanes2-top-flow lanes2-top-signoff \
  lanes2-views lanes2-flat-timing lanes2-interface-skew lanes2-partition-current lanes2-top-current \
  lanes2-partition-scan-shift lanes2-top-scan-shift lanes2-partition-latchup lanes2-top-latchup \
  lanes2-checks lanes2-release-unchanged
LANES2_SPEF = parasitics/slow_1p08V_125C.spef

.PHONY: $(addprefix step-,$(LANES2_STEPS)) signoff-lanes2
step-lanes2-partition-flow:
	@$(call run_step,lanes2-partition-flow,$(STEP_MAKE) lanes2-partition-eco)
step-lanes2-checks: step-lanes2-partition-flow
	@$(call run_step,lanes2-checks,$(STEP_MAKE) lanes2-checks)
step-lanes2-partition-signoff: step-lanes2-partition-flow
	@$(call run_step,lanes2-partition-signoff,{ $(STEP_MAKE) lanes2-cases && $(SIGNOFF) run signoff/tdi_partition_lanes2.toml -j $(JOBS); })
step-lanes2-top-flow: step-lanes2-partition-flow
	@$(call run_step,lanes2-top-flow,$(STEP_MAKE) lanes2-top-eco)
step-lanes2-top-signoff: step-lanes2-top-flow step-lanes2-partition-signoff
	@$(call run_step,lanes2-top-signoff,{ $(STEP_MAKE) lanes2-cases && $(SIGNOFF) run signoff/marapi_tdi_lanes2.toml -j $(JOBS); })
step-lanes2-views: step-lanes2-partition-signoff step-lanes2-top-signoff
	@$(call run_step,lanes2-views,$(STEP_MAKE) lanes2-views)
step-lanes2-flat-timing: step-lanes2-partition-signoff step-lanes2-top-signoff
	@$(call run_step,lanes2-flat-timing,env FLAT_TOP=marapi_tdi_lanes2 FLAT_PARTITION=tdi_partition_lanes2 \
	  BUILD_DIR=build/flat_lanes2 scripts/flat_timing.sh)
step-lanes2-interface-skew: step-lanes2-partition-signoff step-lanes2-top-signoff
	@$(call run_step,lanes2-interface-skew,env BUILD_DIR=build/interface_skew_lanes2 \
	  SKEW_TOP_ODB=build/lanes2/marapi_tdi/6_final.odb SKEW_PART_ODB=build/lanes2/tdi_partition/6_final.odb \
	  SKEW_TOP_SPEF=build/signoff/marapi_tdi_lanes2/$(LANES2_SPEF) \
	  SKEW_PART_SPEF=build/signoff/tdi_partition_lanes2/$(LANES2_SPEF) scripts/interface_skew.sh)
step-lanes2-partition-current: step-lanes2-partition-signoff
	@$(call run_step,lanes2-partition-current,env DENSITY_ODB=build/lanes2/tdi_partition/6_final.odb \
	  DENSITY_IR_DIR=build/signoff/tdi_partition_lanes2/ir BUILD_DIR=build/current_density_lanes2 \
	  scripts/current_density.sh tdi_partition)
step-lanes2-top-current: step-lanes2-top-signoff
	@$(call run_step,lanes2-top-current,env DENSITY_ODB=build/lanes2/marapi_tdi/6_final.odb \
	  DENSITY_IR_DIR=build/signoff/marapi_tdi_lanes2/ir BUILD_DIR=build/current_density_lanes2 \
	  scripts/current_density.sh marapi_tdi)
step-lanes2-partition-scan-shift: step-lanes2-partition-flow
	@$(call run_step,lanes2-partition-scan-shift,env FLOW_BUILD=$(LANES2_BUILD) BUILD_DIR=build/scan_shift_lanes2 \
	  scripts/scan_shift.sh tdi_partition)
step-lanes2-top-scan-shift: step-lanes2-top-flow
	@$(call run_step,lanes2-top-scan-shift,env FLOW_BUILD=$(LANES2_BUILD) BUILD_DIR=build/scan_shift_lanes2 \
	  scripts/scan_shift.sh marapi_tdi)
step-lanes2-partition-latchup: step-lanes2-partition-flow
	@$(call run_step,lanes2-partition-latchup,env LATCHUP_GDS=build/lanes2/tdi_partition/6_final.gds \
	  BUILD_DIR=build/latchup_lanes2 scripts/latchup_tiled.sh tdi_partition)
step-lanes2-top-latchup: step-lanes2-top-flow
	@$(call run_step,lanes2-top-latchup,env LATCHUP_GDS=build/lanes2/marapi_tdi/6_final.gds \
	  BUILD_DIR=build/latchup_lanes2 scripts/latchup_tiled.sh marapi_tdi)
step-lanes2-release-unchanged:
	@$(call run_step,lanes2-release-unchanged,$(STEP_MAKE) release-unchanged)

signoff-lanes2: $(addprefix step-,$(LANES2_STEPS))
	@failed=""; open=""; for step in $(LANES2_STEPS); do \
	  status=$$(cat $(STEPS)/$$step.status 2>/dev/null || echo missing); \
	  printf '%-32s %s\n' $$step $$status; \
	  case $$status in pass) ;; open) open="$$open $$step" ;; *) failed="$$failed $$step" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-lanes2: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-lanes2: not signed off, open (pending rows only):$$open"; exit 0; fi; \
	echo "signoff-lanes2: both levels and every own check passed"

# The latency writer's failing case: a report cut off before its latency row
.PHONY: lanes2-latency-case
lanes2-latency-case:
	@mkdir -p build
	@if scripts/liberty_set_latency.py --bad > build/latency_bad.log 2>&1; then \
	  echo "liberty_set_latency: the bad case passed, so the check proves nothing"; exit 1; \
	elif grep -q "FAIL, .*no latency row" build/latency_bad.log; then \
	  echo "liberty_set_latency: the bad case fails on its cut report, as it must"; \
	else cat build/latency_bad.log; echo "liberty_set_latency: the bad case failed for another reason"; exit 1; fi

# Checks of the derivative for CI: lock, design and bench at both levels, dark_level among
# the runs, the partition through placement with its checks, and the early
# sign-off at both levels, the top on views from the partition's placement
.PHONY: lanes2-ci
lanes2-ci: lanes2-cases lanes2-latency-case
	python3 $(PROJECT_ROOT)/scripts/eco_designs.py --lanes2 --check
	@for level in $(LANES2_LEVELS); do \
	  echo "== two-lane bench of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench \
	    --out build/signoff/$$level.bench || exit 1; \
	done
	$(lanes2_make) partition-checks
	$(lanes2_make) top-synth PARTITION_VIEW_SOURCE=3_place
	$(SIGNOFF) run signoff/tdi_partition_lanes2.toml -j $(JOBS) --early $(LANES2_BUILD)/tdi_partition/3_place.odb \
	  --out build/signoff/tdi_partition_lanes2.early
	$(SIGNOFF) run signoff/marapi_tdi_lanes2.toml -j $(JOBS) --early $(LANES2_BUILD)/marapi_tdi/1_synth.v \
	  --out build/signoff/marapi_tdi_lanes2.early
