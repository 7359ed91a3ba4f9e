# marapi-tdi build and test

SHELL := /bin/bash
JOBS ?= 8
SIGNOFF ?= signoff
LEVELS := tdi_partition marapi_tdi

.PHONY: all test function early cases check-cases lanes2 ci signoff clean

all: test

include flow/flow.mk

# Function checks at both levels: lock, design rules, bench, mutants
function:
	@for level in $(LEVELS); do \
	  echo "== function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants \
	    --out build/signoff/$$level.function || exit 1; \
	done

# Regenerate the bench's case files from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x floorplan_bad tests/cases build/cases && echo "cases match the model"

# Short run of the other resampler lane setting
lanes2:
	scripts/run_lanes2.sh

# Constraints and taps before routing, at both levels
early: partition-place top-synth
	$(SIGNOFF) run signoff/tdi_partition.toml -j $(JOBS) --early build/tdi_partition/3_place.odb \
	  --out build/signoff/tdi_partition.early
	$(SIGNOFF) run signoff/marapi_tdi.toml -j $(JOBS) --early build/marapi_tdi/1_synth.v \
	  --out build/signoff/marapi_tdi.early

test: check-cases function lanes2

ci: test ci-flow early

clean:
	rm -rf build/*
