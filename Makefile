# marapi-tdi build and test

SHELL := /bin/bash
JOBS ?= 8
SIGNOFF ?= signoff
LEVELS := tdi_partition marapi_tdi

.PHONY: all test function early cases check-cases lanes2 fourstate scan-shift latchup-case own-checks ci signoff clean

all: test

include flow/flow.mk
include eco/eco.mk
include flow/views.mk
include flow/lanes2.mk

# Function checks at both levels: lock, design rules, bench, coverage, mutants, and the
# configuration's planted faults
function:
	@for level in $(LEVELS); do \
	  echo "== function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants,faults \
	    --out build/signoff/$$level.function || exit 1; \
	done

# Regenerate the bench's case files from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# The dark_level case files, which the derivative copies to tests/cases from the locked
# bench patch (make lanes2-cases), are not the released model's and are left out
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x floorplan_bad -x fourstate_bad.patch -x last_pair_bad.patch -x latchup_bad.py -x 'dark_level.*' tests/cases build/cases && \
	  echo "cases match the model"

# Short run of the other resampler lane setting
lanes2:
	scripts/run_lanes2.sh

# Four-state simulation: no control output unknown after reset, and its bad case
fourstate:
	scripts/fourstate.sh
	@if scripts/fourstate.sh --bad > build/fourstate_bad.log 2>&1; then \
	  echo "fourstate: the bad case passed, so the check proves nothing"; exit 1; \
	else grep -q "FOURSTATE FAIL" build/fourstate_bad.log && echo "fourstate: the bad case fails, as it must"; fi

# Scan shift through every chain of the placed partition, and its bad case
scan-shift: partition-place
	scripts/scan_shift.sh tdi_partition
	@if scripts/scan_shift.sh tdi_partition --bad > build/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift: the bad case passed, so the check proves nothing"; exit 1; \
	else grep -q "SCANSHIFT FAIL" build/scan_shift_bad.log && echo "scan-shift: the bad case fails, as it must"; fi

# The latch-up check's failing case: a small layout that breaks LU.c and LU.c1
latchup-case:
	@mkdir -p build
	@if scripts/latchup_tiled.sh --bad > build/latchup_bad.log 2>&1; then \
	  echo "latchup: the bad case passed, so the check proves nothing"; exit 1; \
	elif grep -q "LATCHUP FAIL" build/latchup_bad.log && grep -q "latchup: 2 markers" build/latchup_bad.log; then \
	  echo "latchup: the bad case fails on its two markers, as it must"; \
	else cat build/latchup_bad.log; echo "latchup: the bad case failed for another reason"; exit 1; fi

# Release 1.0's build commands, stage hashes and read files against the working tree, and
# its failing case
.PHONY: release-unchanged
release-unchanged:
	@mkdir -p build/release_unchanged
	scripts/release_unchanged.sh
	@if scripts/release_unchanged.sh --bad > build/release_unchanged/bad.log 2>&1; then \
	  echo "release-unchanged: the bad case passed, so the check proves nothing"; exit 1; \
	elif grep -q "RELEASE UNCHANGED FAIL" build/release_unchanged/bad.log && \
	    grep -q "hash differs: tdi_partition/hash/synth" build/release_unchanged/bad.log; then \
	  echo "release-unchanged: the bad case fails on the partition's stage hashes, as it must"; \
	else cat build/release_unchanged/bad.log; echo "release-unchanged: the bad case failed for another reason"; exit 1; fi

# Constraints and taps before routing, at both levels
# The top is synthesized here on the partition's views from its placement, so that CI
# does not route the partition; make signoff writes them from the routed partition.
early: partition-place
	$(MAKE) top-synth PARTITION_VIEW_SOURCE=3_place
	$(SIGNOFF) run signoff/tdi_partition.toml -j $(JOBS) --early build/tdi_partition/3_place.odb \
	  --out build/signoff/tdi_partition.early
	$(SIGNOFF) run signoff/marapi_tdi.toml -j $(JOBS) --early build/marapi_tdi/1_synth.v \
	  --out build/signoff/marapi_tdi.early

# Sign-off of every level from a clean checkout: the flow to GDS with the partition's
# closure ECO, the sign-off command at each level, the project's own checks, and the
# dark-level ECO on the frozen partition and the top with it, each with its own sign-off,
# views, flat timing and interface skew.
# Each step is a target of its own. It writes its output to build/signoff/steps/STEP.log and
# its outcome to STEP.status, and never stops make, so every step runs and `make -j4 signoff`
# runs the independent ones side by side: the frozen top's sign-off, whose DRC takes about
# three hours, beside the dark-level ECO. Each step waits for the steps whose results it
# reads. The target fails at the end if any step failed.
STEPS = build/signoff/steps
# Steps are listed longest path first, since make starts them in this order: the dark-level
# ECO, its partition's sign-off and its top's sign-off are the run's critical path.
SIGNOFF_STEPS = partition-flow eco-source partition-dark-eco partition-dark-eco-signoff top-flow \
  top-dark-eco top-dark-eco-signoff top-signoff partition-signoff eco-views eco-flat-timing \
  eco-interface-skew views flat-timing partition-current top-current interface-skew \
  top-scan-shift partition-latchup top-latchup fourstate partition-dark-eco-scan-shift
# A step runs only if the steps that it waits for passed or are open; the flow's own rules are
# not written for parallel jobs, so each step's make runs one job at a time.
# A step's status is pass, open (its log ends in SIGNOFF OPEN: only pending rows failed, and
# `signoff` exits 0) or fail. A step that passed or is open at the same clean commit is kept
# when `make signoff` is started again, so a run that a stop ended goes on from the steps that
# had not ended; `rm -rf build/signoff/steps` starts every step again.
STEP_MAKE = $(MAKE) -j1
STEP_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -dirty)
run_step = mkdir -p $(STEPS); \
  if [ -n "$(STEP_COMMIT)" ] && [ -z "$(findstring -dirty,$(STEP_COMMIT))" ] && \
     [ "$$(cat $(STEPS)/$(1).commit 2>/dev/null)" = "$(STEP_COMMIT)" ] && \
     grep -qxE 'pass|open' $(STEPS)/$(1).status 2>/dev/null; then \
    echo "== $(1) $$(cat $(STEPS)/$(1).status), kept from an earlier run at this commit"; exit 0; fi; \
  rm -f $(STEPS)/$(1).status $(STEPS)/$(1).commit; \
  for need in $(patsubst step-%,%,$^); do \
    grep -qxE 'pass|open' $(STEPS)/$$need.status 2>/dev/null || echo "not run: step $$need did not pass"; \
  done > $(STEPS)/$(1).log; \
  if [ -s $(STEPS)/$(1).log ]; then echo fail > $(STEPS)/$(1).status; cat $(STEPS)/$(1).log; \
  else echo "== $(1) started $$(date +%H:%M)"; \
    if $(2) > $(STEPS)/$(1).log 2>&1; then \
      if grep -q 'SIGNOFF OPEN' $(STEPS)/$(1).log; then echo open; else echo pass; fi > $(STEPS)/$(1).status; \
      echo "$(STEP_COMMIT)" > $(STEPS)/$(1).commit; \
    else echo fail > $(STEPS)/$(1).status; tail -20 $(STEPS)/$(1).log; fi; fi; \
  echo "== $(1) $$(cat $(STEPS)/$(1).status) at $$(date +%H:%M)"

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))
step-partition-flow:
	@$(call run_step,partition-flow,$(STEP_MAKE) partition-eco)
step-partition-signoff: step-partition-flow
	@$(call run_step,partition-signoff,$(SIGNOFF) run signoff/tdi_partition.toml -j $(JOBS))
step-top-flow: step-partition-flow
	@$(call run_step,top-flow,$(STEP_MAKE) top-eco)
# The top's LVS item reads the partition's sign-off, which a run empties first
step-top-signoff: step-top-flow step-partition-signoff
	@$(call run_step,top-signoff,$(SIGNOFF) run signoff/marapi_tdi.toml -j $(JOBS))
step-views: step-partition-signoff step-top-signoff
	@$(call run_step,views,$(STEP_MAKE) views)
step-flat-timing: step-partition-signoff step-top-signoff
	@$(call run_step,flat-timing,scripts/flat_timing.sh)
step-partition-current: step-partition-signoff
	@$(call run_step,partition-current,scripts/current_density.sh tdi_partition)
step-top-current: step-top-signoff
	@$(call run_step,top-current,scripts/current_density.sh marapi_tdi)
step-interface-skew: step-partition-signoff step-top-signoff
	@$(call run_step,interface-skew,scripts/interface_skew.sh)
step-top-scan-shift: step-top-flow
	@$(call run_step,top-scan-shift,scripts/scan_shift.sh marapi_tdi)
step-partition-latchup: step-partition-flow
	@$(call run_step,partition-latchup,scripts/latchup_tiled.sh tdi_partition)
step-top-latchup: step-top-flow
	@$(call run_step,top-latchup,scripts/latchup_tiled.sh marapi_tdi)
step-fourstate:
	@$(call run_step,fourstate,$(STEP_MAKE) fourstate)
step-eco-source:
	@$(call run_step,eco-source,$(STEP_MAKE) eco-source)
step-partition-dark-eco: step-partition-flow step-eco-source
	@$(call run_step,partition-dark-eco,$(STEP_MAKE) partition-dark-eco)
step-partition-dark-eco-signoff: step-partition-dark-eco
	@$(call run_step,partition-dark-eco-signoff,bash -c "cd build/eco/src && $(SIGNOFF) run \
	  signoff/tdi_partition_eco.toml -j $(JOBS) --out $(CURDIR)/build/signoff/tdi_partition_eco")
step-partition-dark-eco-scan-shift: step-partition-dark-eco
	@$(call run_step,partition-dark-eco-scan-shift,env PARTITION_DB=build/eco/flow/tdi_partition/6_final.odb \
	  BUILD_DIR=build/scan_shift_eco scripts/scan_shift.sh tdi_partition)
step-top-dark-eco: step-partition-dark-eco step-top-flow
	@$(call run_step,top-dark-eco,$(STEP_MAKE) top-dark-eco)
step-top-dark-eco-signoff: step-top-dark-eco step-partition-dark-eco-signoff
	@$(call run_step,top-dark-eco-signoff,bash -c "cd build/eco/src && $(SIGNOFF) run \
	  signoff/marapi_tdi_eco.toml -j $(JOBS) --out $(CURDIR)/build/signoff/marapi_tdi_eco")
step-eco-views: step-partition-dark-eco-signoff step-top-dark-eco-signoff
	@$(call run_step,eco-views,$(STEP_MAKE) eco-top-abstract eco-views)
step-eco-flat-timing: step-partition-dark-eco-signoff step-top-dark-eco-signoff
	@$(call run_step,eco-flat-timing,env FLAT_TOP=marapi_tdi_eco FLAT_PARTITION=tdi_partition_eco \
	  BUILD_DIR=build/flat_eco scripts/flat_timing.sh)
step-eco-interface-skew: step-partition-dark-eco-signoff step-top-dark-eco-signoff
	@$(call run_step,eco-interface-skew,env BUILD_DIR=build/interface_skew_eco \
	  SKEW_TOP_ODB=build/eco/flow/marapi_tdi/6_final.odb SKEW_PART_ODB=build/eco/flow/tdi_partition/6_final.odb \
	  SKEW_TOP_SPEF=build/signoff/marapi_tdi_eco/parasitics/slow_1p08V_125C.spef \
	  SKEW_PART_SPEF=build/signoff/tdi_partition_eco/parasitics/slow_1p08V_125C.spef scripts/interface_skew.sh)

signoff: $(addprefix step-,$(SIGNOFF_STEPS))
	@failed=""; open=""; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(STEPS)/$$step.status 2>/dev/null || echo missing); \
	  printf '%-32s %s\n' $$step $$status; \
	  case $$status in pass) ;; open) open="$$open $$step" ;; *) failed="$$failed $$step" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: not signed off, open (pending rows only):$$open"; exit 0; fi; \
	echo "signoff: every level and every own check passed"

test: check-cases function lanes2 fourstate

ci: test eco-bench ci-flow scan-shift latchup-case early lanes2-ci

clean:
	rm -rf build/*
