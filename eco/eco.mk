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

# Design and bench checks of the patched copy at both levels, for CI
.PHONY: eco-bench
eco-bench: eco-source
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "== ECO bench of $$level"; \
	  ( cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only design,bench \
	    --out $(ECO_BUILD)/signoff/$$level.bench ) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi; \
	echo "eco-bench: both levels passed"
