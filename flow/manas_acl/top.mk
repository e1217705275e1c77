TOP_VIEWS ?= $(FLOW_BUILD)/acl_match/acl_match.lef $(FLOW_BUILD)/acl_match/acl_match_slow.lib \
	$(FLOW_BUILD)/acl_counter/acl_counter.lef $(FLOW_BUILD)/acl_counter/acl_counter_slow.lib
NETLIST_manas_acl ?= $(FLOW_BUILD)/manas_acl/1_synth.v
SDC_manas_acl ?= constraints/manas_acl.func.sdc
FLOW_COMMON_manas_acl := flow/lib/kit.tcl flow/manas_acl/setup.tcl rtl/acl_pkg.sv $(TOP_VIEWS)
FLOW_TIMING_manas_acl := $(wildcard $(SDC_manas_acl))
export MATCH_LEF = $(word 1,$(TOP_VIEWS))
export MATCH_LIB = $(word 2,$(TOP_VIEWS))
export COUNTER_LEF = $(word 3,$(TOP_VIEWS))
export COUNTER_LIB = $(word 4,$(TOP_VIEWS))

# the top's floorplan stage also builds its power grid; flow_stage comes from flow/flow.mk
$(eval $(call flow_stage,manas_acl,2_1_floorplan,$(NETLIST_manas_acl),flow/manas_acl/floorplan.tcl))
$(eval $(call flow_stage,manas_acl,2_3_scan_swap,$(FLOW_BUILD)/manas_acl/2_1_floorplan.odb,flow/lib/scan_swap.tcl,flow/lib/scan.tcl))
$(eval $(call flow_stage,manas_acl,3_1_global_place,$(FLOW_BUILD)/manas_acl/2_3_scan_swap.odb,flow/lib/global_place.tcl,$(FLOW_TIMING_manas_acl)))
$(eval $(call flow_stage,manas_acl,3_2_scan_stitch,$(FLOW_BUILD)/manas_acl/3_1_global_place.odb,flow/lib/scan_stitch.tcl,flow/lib/scan.tcl))
$(eval $(call flow_stage,manas_acl,3_3_detail_place,$(FLOW_BUILD)/manas_acl/3_2_scan_stitch.odb,flow/lib/detail_place.tcl,$(FLOW_TIMING_manas_acl)))

$(FLOW_BUILD)/manas_acl/2_floorplan.odb: $(FLOW_BUILD)/manas_acl/2_3_scan_swap.odb
	ln -f $< $@
	ln -f $(<:.odb=.def) $(@:.odb=.def)

$(FLOW_BUILD)/manas_acl/3_place.odb: $(FLOW_BUILD)/manas_acl/3_3_detail_place.odb
	ln -f $< $@
	ln -f $(<:.odb=.def) $(@:.odb=.def)

$(FLOW_BUILD)/manas_acl/3_place.png: $(FLOW_BUILD)/manas_acl/3_place.odb flow/lib/picture.tcl
	LEVEL=manas_acl STAGE_IN=$(FLOW_BUILD)/manas_acl/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -threads $(THREADS) flow/lib/picture.tcl > $(FLOW_BUILD)/manas_acl/3_place_picture.log 2>&1

.PHONY: manas_acl-floorplan manas_acl-place manas_acl-picture manas_acl-check-channels
manas_acl-floorplan: $(FLOW_BUILD)/manas_acl/2_floorplan.odb
manas_acl-place: $(FLOW_BUILD)/manas_acl/3_place.odb
manas_acl-picture: $(FLOW_BUILD)/manas_acl/3_place.png
	cp $< runs/manas_acl-place.png

# outline, partition slots and channels; with ROUTE=1 also the gaps' share of tracks after a global route
manas_acl-check-channels: $(FLOW_BUILD)/manas_acl/3_place.odb
	STAGE_IN=$< ROUTE=$(ROUTE) THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) scripts/check_channels.tcl > $(FLOW_BUILD)/manas_acl/channels.rpt 2>&1 \
	  || { grep "^FAIL\|^channels:" $(FLOW_BUILD)/manas_acl/channels.rpt; exit 1; }
	@grep "^channels:" $(FLOW_BUILD)/manas_acl/channels.rpt
