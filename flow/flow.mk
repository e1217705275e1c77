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

# $(1) level, $(2) stage, $(3) input netlist or database, $(4) script, $(5) other inputs
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).sum: $(3) $(4) $(5) $$(FLOW_COMMON_$(1)) flow-force
	$$(flow_digest)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	@echo "$(1): $(2)"
	@LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$(FLOW_BUILD)/$(1)/$(2) SDC_FILE=$$(SDC_$(1)) THREADS=$(THREADS) \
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

$(FLOW_BUILD)/$(1)/3_place.png: $(FLOW_BUILD)/$(1)/3_place.odb flow/lib/picture.tcl
	LEVEL=$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/3_place.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -gui -threads $(THREADS) flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/3_place_picture.log 2>&1

# outline, pins and slow corner timing of the placed partition for the top
$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_slow.lib &: $(FLOW_BUILD)/$(1)/3_place.odb flow/lib/views.tcl $$(FLOW_TIMING_$(1))
	grep -v set_driving_cell $$(SDC_$(1)) > $(FLOW_BUILD)/$(1)/views.sdc
	LEVEL=$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/3_place.odb SDC_FILE=$(FLOW_BUILD)/$(1)/views.sdc THREADS=$(THREADS) \
	  VIEW_LEF=$(FLOW_BUILD)/$(1)/$(1).lef VIEW_LIB=$(FLOW_BUILD)/$(1)/$(1)_slow.lib \
	  $(PNR) -exit -threads $(THREADS) flow/lib/views.tcl > $(FLOW_BUILD)/$(1)/views.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/views.log; exit 1; }

.PHONY: $(1)-floorplan $(1)-place $(1)-picture $(1)-check-floorplan $(1)-views
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(FLOW_BUILD)/$(1)/3_place.odb
$(1)-views: $(FLOW_BUILD)/$(1)/$(1).lef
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

# clock tree on the placed partition, the first stage past placement
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),4_1_cts,$(FLOW_BUILD)/$(level)/3_place.odb,flow/$(level)/clock.tcl,$$(FLOW_TIMING_$(level)))))
$(foreach level,$(FLOW_LEVELS),$(eval .PHONY: $(level)-cts))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)-cts: $(FLOW_BUILD)/$(level)/4_1_cts.odb))

# continuous integration places the partitions and holds them to the floorplan targets
CI_FLOW_TARGETS += flow-check-floorplan
