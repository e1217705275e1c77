LEVELS = manas_acl acl_match acl_counter
PARTITIONS = acl_match acl_counter

# words of a list without repeats, in their order
uniq = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))

# design files and bench runs come from designs/LEVEL.json
json_words = $(shell python3 -c 'import json, sys, functools; value = functools.reduce(dict.get, sys.argv[2:], json.load(open(sys.argv[1]))); print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))
$(foreach level,$(LEVELS),$(eval FILES_$(level) := $(call uniq,$(foreach pattern,$(call json_words,designs/$(level).json,files),$(wildcard $(pattern))))))
level_files = $(FILES_$(1))
BENCH_FILES := $(call uniq,$(foreach pattern,$(call json_words,designs/manas_acl.json,bench files),$(wildcard $(pattern))))
BENCH_TOP := $(call json_words,designs/manas_acl.json,bench top)
BENCH_RUNS := $(subst +test=,,$(call json_words,designs/manas_acl.json,bench plusargs))
MODEL_FILES := $(wildcard models/*.sv)

# content stamp: the sha256 of the files and of the command, rewritten only when one of them changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(subst ','\'',$(2))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
-include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk

.PHONY: all synth $(addprefix synth-,$(LEVELS)) bench signoff-early $(addprefix signoff-early-,$(LEVELS)) \
	check validate ci signoff FORCE
FORCE:

all: synth

# synthesis
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v

# top-level testbench, every run
bench: $(addprefix build/bench/run.,$(addsuffix .log,$(BENCH_RUNS)))
	@echo "bench: $(words $^) runs passed"

# sign-off configurations and locked limits
validate:
	for config in $(addprefix signoff/,$(addsuffix .toml,$(LEVELS))) $(wildcard signoff/*.limits.toml); do \
		signoff validate $$config || exit 1; \
	done
	signoff lock

# sign-off checks that need only sources, the three levels side by side, each in its own folder;
# jobs by the time each level's mutants took in a clean-clone run (runs/ci-clean-clone.rst)
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 4
CHECK_JOBS_manas_acl ?= 5
CHECK_JOBS_acl_match ?= 5
CHECK_JOBS_acl_counter ?= 4

.PHONY: $(addprefix check-,$(LEVELS))
check: validate
	mkdir -p build/signoff_ci
	$(MAKE) -j $(words $(LEVELS)) -k $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%: FORCE
	signoff run signoff/$*.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(CHECK_JOBS_$*) --out build/signoff_ci/$* \
		> build/signoff_ci_$*.log 2>&1; status=$$?; tail -n 25 build/signoff_ci_$*.log; exit $$status

# early sign-off of each level on its placed database, else on its netlist
EARLY_acl_match ?= build/acl_match/3_place.def
EARLY_acl_counter ?= build/acl_counter/1_synth.v
EARLY_manas_acl ?= build/manas_acl/1_synth.v
signoff-early: $(addprefix signoff-early-,$(LEVELS))

# the top is timed with the partitions' abstract and corner views, which the flow writes
PARTITION_VIEWS = $(foreach part,$(PARTITIONS),build/$(part)/$(part).lef $(foreach corner,slow typical fast,build/$(part)/$(part)_$(corner).lib))
signoff-early-manas_acl: $(PARTITION_VIEWS)

# the source checks run beside it in continuous integration, so it must not take every core
SIGNOFF_EARLY_JOBS ?= 4
$(addprefix signoff-early-,$(LEVELS)): signoff-early-%: FORCE
	$(MAKE) $(EARLY_$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(SIGNOFF_EARLY_JOBS)

# continuous integration: the flow of the main partition through placement, its placed netlist
# proved equal to the rtl, and early sign-off of every level
EQ_NETLIST_acl_match = build/acl_match/3_place.v
build/acl_match/3_place.v: build/acl_match/3_place.odb scripts/write_netlist.tcl
	LEVEL=acl_match STAGE_IN=$< NETLIST_OUT=$@ $(PNR) -exit -threads $(THREADS) scripts/write_netlist.tcl > build/acl_match/3_place_netlist.log 2>&1 \
		|| { tail -n 20 build/acl_match/3_place_netlist.log; exit 1; }

ci: check synth signoff-early equivalence $(CI_FLOW_TARGETS)

# whole sign-off, partitions first so that the top's levels check finds their runs, then the
# project's own checks; the bump sources in signoff/ must be those of the routed top, and
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures; the whole
# passes only if every run and every check passes, and under the release bars an item listed in
# signoff/pending fails the project's own checks too
signoff: export OPEN_FAILS = $(if $(findstring --release,$(SIGNOFF_ARGS)),1)
signoff: $(SIGNOFF_INPUTS) build/manas_acl/power_sources.toml
	status=0; \
	grep -v '^#' signoff/manas_acl.bumps.toml | cmp -s - build/manas_acl/power_sources.toml \
		|| { echo "signoff/manas_acl.bumps.toml is not the routed top's bump list"; status=1; }; \
	for level in $(PARTITIONS) manas_acl; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status
