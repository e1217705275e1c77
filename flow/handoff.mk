HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS = acl_match acl_counter manas_acl
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_INSTANCES = u_match0 u_match1 u_match2 u_match3

# func holds scan_en at 0 by case analysis, so only the shift views have an arc on it.
HANDOFF_UNTIMED = func:scan_en

# extraction rules of each corner; the kit has one set, which serves all three
RC_RULES_slow ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_RULES_typical ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_RULES_fast ?= $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.tsv

HANDOFF_BUILD_acl_match = $(FLOW_BUILD)/acl_match
HANDOFF_BUILD_acl_counter = $(FLOW_BUILD)/acl_counter
HANDOFF_BUILD_manas_acl = $(FLOW_BUILD)/manas_acl

# abstract and timing views: the partitions' from the flow, the top's written here
HANDOFF_VIEWS_acl_match = $(HANDOFF_BUILD_acl_match)
HANDOFF_VIEWS_acl_counter = $(HANDOFF_BUILD_acl_counter)
HANDOFF_VIEWS_manas_acl = $(HANDOFF_WORK)/manas_acl

# $(1) level
define handoff_level
HANDOFF_GDS_$(1) ?= $(HANDOFF_BUILD_$(1))/6_final.gds

$(HANDOFF_DIR)/$(1)/$(1).gds: $$(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_BUILD_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_VIEWS_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_VIEWS_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# parasitics of each corner, extracted in a session of its own
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD_$(1))/6_final.odb flow/lib/handoff.tcl flow/lib/kit.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	STAGE_IN=$$< RC_RULES=$$(RC_RULES_$$*) SPEF_OUT=$$@ THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) flow/lib/handoff.tcl > $(HANDOFF_WORK)/$(1)/spef_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/spef_$$*.log; exit 1; }

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_shift.lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top's views as flow/flow.mk writes the partitions', each corner in a session of its own from
# constraints without set_driving_cell. The session reads the partitions' own views, since the
# copies of the top's run lack the typical corner.
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/manas_acl
$(HANDOFF_TOP_WORK)/views.sdc: $(SDC_manas_acl)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

handoff_top_inputs = $(TOP)/6_final.odb $(TOP)/6_final.spef $(HANDOFF_TOP_WORK)/views.sdc flow/lib/views.tcl flow/lib/kit.tcl \
	flow/manas_acl/setup.tcl $(foreach part,$(TOP_PARTITIONS),$(HANDOFF_BUILD_$(part))/$(part)_$(1).lib)

# $(1) corner, $(2) more settings
define handoff_top_view
MATCH_VIEWS=$(abspath $(HANDOFF_BUILD_acl_match)) COUNTER_VIEWS=$(abspath $(HANDOFF_BUILD_acl_counter)) \
  LEVEL=manas_acl CORNER=$(1) STAGE_IN=$(TOP)/6_final.odb SDC_FILE=$(HANDOFF_TOP_WORK)/views.sdc SPEF=$(TOP)/6_final.spef \
  VIEW_LIB=$(HANDOFF_TOP_WORK)/manas_acl_$(1).lib $(2) THREADS=$(THREADS) \
  $(PNR) -exit -threads $(THREADS) flow/lib/views.tcl > $(HANDOFF_TOP_WORK)/views_$(1).log 2>&1 \
  || { tail -n 30 $(HANDOFF_TOP_WORK)/views_$(1).log; exit 1; }
endef

$(HANDOFF_TOP_WORK)/manas_acl.lef $(HANDOFF_TOP_WORK)/manas_acl_slow.lib &: $(call handoff_top_inputs,slow)
	$(call handoff_top_view,slow,VIEW_LEF=$(HANDOFF_TOP_WORK)/manas_acl.lef)

$(HANDOFF_TOP_WORK)/manas_acl_typical.lib: $(call handoff_top_inputs,typical)
	$(call handoff_top_view,typical)

$(HANDOFF_TOP_WORK)/manas_acl_fast.lib: $(call handoff_top_inputs,fast)
	$(call handoff_top_view,fast)

# Shift views of every level, written like the func ones from the shift constraints. The top's
# session reads the partitions' shift views of its corner, which keep the func names in folders
# of their own, since that is where the top's setup looks for them.
HANDOFF_SHIFT_SETTINGS_manas_acl = MATCH_VIEWS=$(abspath $(HANDOFF_WORK)/acl_match/shift) \
	COUNTER_VIEWS=$(abspath $(HANDOFF_WORK)/acl_counter/shift)
handoff_shift_partitions_manas_acl = $(foreach part,$(TOP_PARTITIONS),$(HANDOFF_WORK)/$(part)/shift/$(part)_$(1).lib)

$(HANDOFF_WORK)/%/shift.sdc: constraints/%.shift.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# $(1) level, $(2) corner
define handoff_shift_view
$(HANDOFF_WORK)/$(1)/shift/$(1)_$(2).lib: $(HANDOFF_BUILD_$(1))/6_final.odb $(HANDOFF_BUILD_$(1))/6_final.spef \
	$(HANDOFF_WORK)/$(1)/shift.sdc flow/lib/views.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl \
	$(call handoff_shift_partitions_$(1),$(2))
	@mkdir -p $$(@D)
	$(HANDOFF_SHIFT_SETTINGS_$(1)) LEVEL=$(1) CORNER=$(2) STAGE_IN=$(HANDOFF_BUILD_$(1))/6_final.odb \
	  SDC_FILE=$(HANDOFF_WORK)/$(1)/shift.sdc SPEF=$(HANDOFF_BUILD_$(1))/6_final.spef VIEW_LIB=$$@ THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) flow/lib/views.tcl > $$(@D)/views_$(2).log 2>&1 \
	  || { tail -n 30 $$(@D)/views_$(2).log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_shift.lib: $(HANDOFF_WORK)/$(1)/shift/$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_shift_view,$(level),$(corner)))))

# Flat timing of the whole hierarchy from the hand-off's own netlists and parasitics, by the
# check-flat rules of scripts/checks.mk. A run that ends with a verdict is kept whether it passed
# or not, and one without a verdict stops the hand-off.
HANDOFF_FLAT = $(HANDOFF_WORK)/flat
HANDOFF_FLAT_REPORTS = summary.txt setup.rpt hold.rpt $(addsuffix .rpt,$(HANDOFF_INSTANCES))

# $(1) mode, $(2) corner
define handoff_flat
$(HANDOFF_FLAT)/$(1)_$(2)/summary.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v \
	$(HANDOFF_DIR)/$(level)/$(level)_$(2).spef) constraints/manas_acl.$(1).sdc scripts/flat_timing.tcl
	@mkdir -p $(HANDOFF_FLAT)
	-PATH_INSTANCES='$(HANDOFF_INSTANCES)' $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) check-flat-$(1)_$(2) \
	  FLAT_DIR=$(HANDOFF_FLAT) $(foreach level,$(HANDOFF_LEVELS),FLAT_NETLIST_$(level)=$(HANDOFF_DIR)/$(level)/$(level).v \
	  FLAT_SPEF_$(level)=$(HANDOFF_DIR)/$(level)/$(level)_$(2).spef) > $(HANDOFF_FLAT)/$(1)_$(2).make.log 2>&1
	@tail -n 1 $$@ | grep -q "^\(PASS\|FAIL\) flat $(1) $(2)$$$$" || { tail -n 5 $(HANDOFF_FLAT)/$(1)_$(2).log; exit 1; }
	@grep -h "^FAIL\|^PASS flat" $$@

$(HANDOFF_DIR)/manas_acl/timing/$(1)_$(2)/%: $(HANDOFF_FLAT)/$(1)_$(2)/summary.txt
	@mkdir -p $$(@D)
	cp $(HANDOFF_FLAT)/$(1)_$(2)/$$* $$@

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/manas_acl/timing/$(1)_$(2)/,$(HANDOFF_FLAT_REPORTS))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

# Every file with its checksum and the commit it was built from, which is taken when make starts,
# so that a commit made during the build fails the manifest instead of being named in it.
HANDOFF_START_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py --dir $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) --top manas_acl \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --instances $(HANDOFF_INSTANCES) \
	  --untimed $(HANDOFF_UNTIMED) --start-commit '$(HANDOFF_START_COMMIT)' --out $@
