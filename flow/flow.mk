FLOW_BUILD ?= build
FLOW_LEVELS ?= acl_match acl_counter
THREADS ?= 4

# stand-ins until the tool include defines them
PNR ?= openroad
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.PHONY: flow-force

# A stage runs again when the content of its inputs changes, not their dates: each stage has a
# digest of its inputs that is rewritten only when a sum differs.
define flow_digest
	@mkdir -p $(@D)
	@md5sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) stage, $(3) input netlist or database, $(4) script, $(5) other inputs,
# $(6) constraints when not the level's own
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).sum: $(3) $(4) $(5) $(6) $$(FLOW_COMMON_$(1)) flow-force
	$$(flow_digest)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	@echo "$(1): $(2)"
	@LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$(FLOW_BUILD)/$(1)/$(2) SDC_FILE=$(if $(6),$(6),$$(SDC_$(1))) THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) $(4) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }
	@test -f $(FLOW_BUILD)/$(1)/$(2).def
endef

define flow_level
NETLIST_$(1) ?= $(FLOW_BUILD)/$(1)/1_synth.v
SDC_$(1) ?= constraints/$(1).func.sdc
FLOW_COMMON_$(1) := flow/lib/kit.tcl flow/$(1)/setup.tcl rtl/acl_pkg.sv
FLOW_TIMING_$(1) := $$(wildcard $$(SDC_$(1)))

$(call flow_stage,$(1),2_1_floorplan,$$(NETLIST_$(1)),flow/$(1)/floorplan.tcl,flow/lib/floorplan.tcl)
$(call flow_stage,$(1),2_2_pdn,$(FLOW_BUILD)/$(1)/2_1_floorplan.odb,flow/lib/pdn.tcl)
$(call flow_stage,$(1),2_3_scan_swap,$(FLOW_BUILD)/$(1)/2_2_pdn.odb,flow/lib/scan_swap.tcl,flow/lib/scan.tcl)
$(call flow_stage,$(1),3_1_global_place,$(FLOW_BUILD)/$(1)/2_3_scan_swap.odb,flow/lib/global_place.tcl,$$(FLOW_TIMING_$(1)))
$(call flow_stage,$(1),3_2_scan_stitch,$(FLOW_BUILD)/$(1)/3_1_global_place.odb,flow/lib/scan_stitch.tcl,flow/lib/scan.tcl)
$(call flow_stage,$(1),3_3_detail_place,$(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb,flow/lib/detail_place.tcl,$$(FLOW_TIMING_$(1)))

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_3_scan_swap.odb
	ln -f $$< $$@
	ln -f $$(<:.odb=.def) $$(@:.odb=.def)

$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/3_3_detail_place.odb
	ln -f $$< $$@
	ln -f $$(<:.odb=.def) $$(@:.odb=.def)

# every stage writes its layout as DEF beside the database
$(FLOW_BUILD)/$(1)/3_place.def: $(FLOW_BUILD)/$(1)/3_place.odb

$(FLOW_BUILD)/$(1)/3_place.png: $(FLOW_BUILD)/$(1)/3_place.odb flow/lib/picture.tcl
	LEVEL=$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/3_place.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -gui -threads $(THREADS) flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/3_place_picture.log 2>&1

.PHONY: $(1)-floorplan $(1)-place $(1)-picture $(1)-check-floorplan
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(FLOW_BUILD)/$(1)/3_place.odb
$(1)-picture: $(FLOW_BUILD)/$(1)/3_place.png
	mkdir -p runs
	cp $$< runs/$(1)-place.png
$(1)-check-floorplan: $(FLOW_BUILD)/$(1)/3_place.odb
	LEVEL=$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/3_place.odb THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) scripts/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

.PHONY: flow-place flow-check-floorplan
flow-place: $(foreach level,$(FLOW_LEVELS),$(level)-place)
flow-check-floorplan: $(foreach level,$(FLOW_LEVELS),$(level)-check-floorplan)

# levels with the scan enable ECO on the routed database, between routing and fill
ROUTED_ECO_LEVELS ?= acl_match acl_counter

# Past placement every stage times the slow and fast corners together, from a copy of the
# constraints in which the scan enable is free, so that hold repair also covers the shift paths.
# Sign-off holds scan_en by case analysis in both modes, so its own paths are left untimed.
define flow_routed_level
$(FLOW_BUILD)/$(1)/flow.sdc: $$(SDC_$(1))
	mkdir -p $$(@D)
	sed -e '/set_case_analysis.*scan_en/c\set_false_path -from [get_ports scan_en]' $$< > $$@

$(call flow_stage,$(1),4_cts,$(FLOW_BUILD)/$(1)/3_place.odb,flow/$(1)/clock.tcl,flow/lib/clock.tcl,$(FLOW_BUILD)/$(1)/flow.sdc)
$(call flow_stage,$(1),5_1_grt,$(FLOW_BUILD)/$(1)/4_cts.odb,flow/lib/global_route.tcl,,$(FLOW_BUILD)/$(1)/flow.sdc)
$(call flow_stage,$(1),5_2_drt,$(FLOW_BUILD)/$(1)/5_1_grt.odb,flow/lib/detail_route.tcl,,$(FLOW_BUILD)/$(1)/flow.sdc)
$(if $(filter $(1),$(ROUTED_ECO_LEVELS)),$(call flow_stage,$(1),5_2_eco,$(FLOW_BUILD)/$(1)/5_2_drt.odb,flow/lib/routed_eco.tcl,flow/lib/clock.tcl,$(FLOW_BUILD)/$(1)/flow.sdc))
$(call flow_stage,$(1),5_3_fill,$(FLOW_BUILD)/$(1)/$(if $(filter $(1),$(ROUTED_ECO_LEVELS)),5_2_eco,5_2_drt).odb,flow/lib/fill.tcl)
$(call flow_stage,$(1),6_final,$(FLOW_BUILD)/$(1)/5_3_fill.odb,flow/lib/final.tcl,flow/lib/clock.tcl,$(FLOW_BUILD)/$(1)/flow.sdc)

$(FLOW_BUILD)/$(1)/6_final.v $(FLOW_BUILD)/$(1)/6_final.spef $(FLOW_BUILD)/$(1)/6_final.def: $(FLOW_BUILD)/$(1)/6_final.odb

# cells from the kit's GDS; the SRAMs have none and stay black boxes
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb flow/lib/gds.py
	klayout -zz -rd design=$(1) -rd def=$(FLOW_BUILD)/$(1)/6_final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(SRAM_LEFS_$(1))' -rd gds='$(FLOW_CELL_GDS)' \
	  -rd allow_empty='fake.*' -rd out=$$@ -r flow/lib/gds.py > $(FLOW_BUILD)/$(1)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/6_final_gds.log; exit 1; }

# abstract and one timing view a corner for the top, each corner in a session of its own, from
# constraints without set_driving_cell, which the model would count into every arc
$(FLOW_BUILD)/$(1)/views.sdc: $$(SDC_$(1))
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_slow.lib $(FLOW_BUILD)/$(1)/$(1)_slow.clock &: $(call flow_view_inputs,$(1))
	$$(call flow_view,$(1),slow,VIEW_LEF=$(FLOW_BUILD)/$(1)/$(1).lef)

$(FLOW_BUILD)/$(1)/$(1)_typical.lib $(FLOW_BUILD)/$(1)/$(1)_typical.clock &: $(call flow_view_inputs,$(1))
	$$(call flow_view,$(1),typical)

$(FLOW_BUILD)/$(1)/$(1)_fast.lib $(FLOW_BUILD)/$(1)/$(1)_fast.clock &: $(call flow_view_inputs,$(1))
	$$(call flow_view,$(1),fast)

$(FLOW_BUILD)/$(1)/6_final.png: $(FLOW_BUILD)/$(1)/6_final.odb flow/lib/picture.tcl
	LEVEL=$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/6_final.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -gui -threads $(THREADS) flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/6_final_picture.log 2>&1

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-views
$(1)-cts: $(FLOW_BUILD)/$(1)/4_cts.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/5_2_drt.odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds
$(1)-gds: $(FLOW_BUILD)/$(1)/6_final.gds
$(1)-views: $(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
endef

FLOW_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# views come from the routed partition; VIEW_STAGE=3_place gives early ones from the placement
VIEW_STAGE ?= 6_final
flow_view_inputs = $(FLOW_BUILD)/$(1)/$(VIEW_STAGE).odb flow/lib/views.tcl $(FLOW_BUILD)/$(1)/views.sdc \
	flow/lib/kit.tcl flow/$(1)/setup.tcl

# $(1) level, $(2) corner, $(3) more settings
define flow_view
LEVEL=$(1) CORNER=$(2) STAGE_IN=$(FLOW_BUILD)/$(1)/$(VIEW_STAGE).odb SDC_FILE=$(FLOW_BUILD)/$(1)/views.sdc \
  SPEF=$(FLOW_BUILD)/$(1)/$(VIEW_STAGE).spef VIEW_LIB=$(FLOW_BUILD)/$(1)/$(1)_$(2).lib $(3) THREADS=$(THREADS) \
  $(PNR) -exit -threads $(THREADS) flow/lib/views.tcl > $(FLOW_BUILD)/$(1)/views_$(2).log 2>&1 \
  || { tail -n 30 $(FLOW_BUILD)/$(1)/views_$(2).log; exit 1; }
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_routed_level,$(level))))

.PHONY: flow-final flow-views
flow-final: $(foreach level,$(FLOW_LEVELS),$(level)-final)
flow-views: $(foreach level,$(FLOW_LEVELS),$(level)-views)

# whole sign-off reads the routed partitions and their GDS
SIGNOFF_INPUTS += $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/6_final.def $(FLOW_BUILD)/$(level)/6_final.gds \
	$(FLOW_BUILD)/$(level)/$(level).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(level)/$(level)_$(corner).lib))

# continuous integration places the partitions and holds them to the floorplan targets
CI_FLOW_TARGETS += flow-check-floorplan

# the top's flow, which takes the partitions' views
include flow/manas_acl/top.mk
