# Functional ECO of the counter partition on its routed release database. The patched RTL is
# synthesized with the unchanged script (tools/eco.mk), the patch is placed and routed on the routed
# database with every start cell in place, and the level's final files are written again under
# their usual names in a folder of their own, so that sign-off, the checks and the hand-off take
# either build by its folder.
ECO_BUILD ?= $(FLOW_BUILD)/acl_counter_eco
ECO_START = $(FLOW_BUILD)/acl_counter/6_final.odb
ECO_SDC = $(FLOW_BUILD)/acl_counter/flow.sdc

.PHONY: acl_counter_eco-final acl_counter_eco-views acl_counter_eco manas_acl_eco-gds

$(ECO_BUILD)/eco_patch.sum: $(ECO_START) $(ECO_BUILD)/1_synth.v $(ECO_SDC) flow/lib/functional_eco.tcl flow/lib/eco_cones.py \
	flow/acl_counter/eco.tcl flow/lib/clock.tcl $(ECO_HOOK) $(FLOW_COMMON_acl_counter) flow-force
	$(flow_digest)

$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/eco_patch.sum
	@echo "acl_counter: eco_patch"
	@LEVEL=acl_counter STAGE_IN=$(ECO_START) STAGE_OUT=$(ECO_BUILD)/eco_patch SDC_FILE=$(ECO_SDC) \
	  ECO_HOOK=$(ECO_HOOK) ECO_NETLIST=$(ECO_BUILD)/1_synth.v PYTHON=$(PYTHON) THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) flow/lib/functional_eco.tcl > $(ECO_BUILD)/eco_patch.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/eco_patch.log; exit 1; }
	@grep -h "^eco:" $(ECO_BUILD)/eco_patch.log

# $(1) stage, $(2) input stage, $(3) script, $(4) more inputs
define eco_stage
$(ECO_BUILD)/$(1).sum: $(ECO_BUILD)/$(2).odb $(3) $(4) $$(FLOW_COMMON_acl_counter) flow-force
	$$(flow_digest)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sum
	@echo "acl_counter: $(1)"
	@LEVEL=acl_counter STAGE_IN=$(ECO_BUILD)/$(2).odb STAGE_OUT=$(ECO_BUILD)/$(1) SDC_FILE=$(ECO_SDC) THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) $(3) > $(ECO_BUILD)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/$(1).log; exit 1; }
	@test -f $(ECO_BUILD)/$(1).def
endef

$(eval $(call eco_stage,eco_fill,eco_patch,flow/lib/fill.tcl))
$(eval $(call eco_stage,6_final,eco_fill,flow/lib/final.tcl,flow/lib/clock.tcl $(ECO_SDC)))

$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/lib/gds.py
	klayout -zz -rd design=acl_counter -rd def=$(ECO_BUILD)/6_final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(SRAM_LEFS_acl_counter)' -rd gds='$(FLOW_CELL_GDS)' \
	  -rd allow_empty='fake.*' -rd out=$@ -r flow/lib/gds.py > $(ECO_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/6_final_gds.log; exit 1; }

# abstract and timing views, each corner in a session of its own, as for the release views
eco_view_inputs = $(ECO_BUILD)/6_final.odb flow/lib/views.tcl $(FLOW_BUILD)/acl_counter/views.sdc flow/lib/kit.tcl \
	flow/acl_counter/setup.tcl

# $(1) corner, $(2) more settings
define eco_view
LEVEL=acl_counter CORNER=$(1) STAGE_IN=$(ECO_BUILD)/6_final.odb SDC_FILE=$(FLOW_BUILD)/acl_counter/views.sdc \
  SPEF=$(ECO_BUILD)/6_final.spef VIEW_LIB=$(ECO_BUILD)/acl_counter_$(1).lib $(2) THREADS=$(THREADS) \
  $(PNR) -exit -threads $(THREADS) flow/lib/views.tcl > $(ECO_BUILD)/views_$(1).log 2>&1 \
  || { tail -n 30 $(ECO_BUILD)/views_$(1).log; exit 1; }
endef

$(ECO_BUILD)/acl_counter.lef $(ECO_BUILD)/acl_counter_slow.lib $(ECO_BUILD)/acl_counter_slow.clock &: $(eco_view_inputs)
	$(call eco_view,slow,VIEW_LEF=$(ECO_BUILD)/acl_counter.lef)

$(ECO_BUILD)/acl_counter_typical.lib $(ECO_BUILD)/acl_counter_typical.clock &: $(eco_view_inputs)
	$(call eco_view,typical)

$(ECO_BUILD)/acl_counter_fast.lib $(ECO_BUILD)/acl_counter_fast.clock &: $(eco_view_inputs)
	$(call eco_view,fast)

ECO_VIEWS = $(ECO_BUILD)/acl_counter.lef $(foreach corner,slow typical fast,$(ECO_BUILD)/acl_counter_$(corner).lib)

acl_counter_eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds
acl_counter_eco-views: $(ECO_VIEWS)
acl_counter_eco: acl_counter_eco-final acl_counter_eco-views

# The top keeps its routed layout, whose partition pins the ECO leaves in place. Its GDS is merged
# again with the ECO counter's.
ECO_TOP ?= $(FLOW_BUILD)/manas_acl_eco
ECO_TOP_GDS = $(TOP_VIEW_DIR)/acl_match.gds $(ECO_BUILD)/6_final.gds
$(ECO_TOP)/6_final.gds: $(TOP)/6_final.odb flow/manas_acl/gds.py $(ECO_TOP_GDS) $(ECO_BUILD)/acl_counter.lef
	mkdir -p $(@D)
	klayout -zz -rd design=manas_acl -rd def=$(TOP)/6_final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(abspath $(TOP_VIEW_DIR)/acl_match.lef $(ECO_BUILD)/acl_counter.lef)' \
	  -rd gds='$(FLOW_CELL_GDS)' -rd blocks='$(ECO_TOP_GDS)' -rd blocks_names='acl_match acl_counter' \
	  -rd allow_empty='fake.*' -rd out=$@ -r flow/manas_acl/gds.py > $(ECO_TOP)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/6_final_gds.log; exit 1; }

manas_acl_eco-gds: $(ECO_TOP)/6_final.gds

ECO_SIGNOFF_INPUTS = $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds $(ECO_VIEWS) $(ECO_TOP)/6_final.gds

# The ECO's sign-off excepts the cells that the patch removes from the frozen placement. The table
# is generated from the ECO stage's changes and committed; make signoff fails when they differ.
ECO_FROZEN = signoff/acl_counter_eco.frozen.toml
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/eco_patch.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_BUILD)/eco_patch_changes.txt $@

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN)
eco-frozen-check: $(ECO_BUILD)/frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { echo "$(ECO_FROZEN) is not the ECO stage's list of removed cells: make eco-frozen"; exit 1; }

# worst setup and hold of the read-modify-write loop before and after, from the two sign-off runs
.PHONY: eco-loop-timing
eco-loop-timing:
	@for run in acl_counter acl_counter_eco; do \
		echo "$$run"; \
		RUN=$(abspath build/signoff/$$run) PLATFORM_DIR=$(PLATFORM_DIR) \
		  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/loop_timing.tcl > build/signoff/$$run.loop.log 2>&1 \
		  || { tail -n 5 build/signoff/$$run.loop.log; exit 1; }; \
		grep "^loop" build/signoff/$$run.loop.log; \
	done
