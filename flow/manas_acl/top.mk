TOP_PARTITIONS = acl_match acl_counter
TOP = $(FLOW_BUILD)/manas_acl

# The top works on a copy of the partitions' abstracts, timing views and GDS, taken when they
# change, so that a partition written again during a run of the top leaves that run whole.
TOP_VIEW_DIR = $(TOP)/views
TOP_VIEWS ?= $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(part).lef \
	$(foreach corner,slow fast,$(TOP_VIEW_DIR)/$(part)_$(corner).lib $(TOP_VIEW_DIR)/$(part)_$(corner).clock))
export MATCH_VIEWS = $(abspath $(TOP_VIEW_DIR))
export COUNTER_VIEWS = $(abspath $(TOP_VIEW_DIR))
$(TOP_VIEW_DIR)/%: $(FLOW_BUILD)/acl_match/% flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
$(TOP_VIEW_DIR)/%: $(FLOW_BUILD)/acl_counter/% flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
$(TOP_VIEW_DIR)/acl_match.gds: $(FLOW_BUILD)/acl_match/6_final.gds flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
$(TOP_VIEW_DIR)/acl_counter.gds: $(FLOW_BUILD)/acl_counter/6_final.gds flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
NETLIST_manas_acl ?= $(FLOW_BUILD)/manas_acl/1_synth.v
SDC_manas_acl ?= constraints/manas_acl.func.sdc
FLOW_COMMON_manas_acl := flow/lib/kit.tcl flow/manas_acl/setup.tcl rtl/acl_pkg.sv $(TOP_VIEWS)
FLOW_TIMING_manas_acl := $(wildcard $(SDC_manas_acl))

# the top's floorplan stage also builds its power grid; flow_stage comes from flow/flow.mk
$(eval $(call flow_stage,manas_acl,2_1_floorplan,$(NETLIST_manas_acl),flow/manas_acl/floorplan.tcl))
$(eval $(call flow_stage,manas_acl,2_3_scan_swap,$(TOP)/2_1_floorplan.odb,flow/lib/scan_swap.tcl,flow/lib/scan.tcl))
$(eval $(call flow_stage,manas_acl,3_1_global_place,$(TOP)/2_3_scan_swap.odb,flow/lib/global_place.tcl,$(FLOW_TIMING_manas_acl)))
$(eval $(call flow_stage,manas_acl,3_2_scan_stitch,$(TOP)/3_1_global_place.odb,flow/lib/scan_stitch.tcl,flow/lib/scan.tcl))
$(eval $(call flow_stage,manas_acl,3_3_detail_place,$(TOP)/3_2_scan_stitch.odb,flow/lib/detail_place.tcl,$(FLOW_TIMING_manas_acl)))

$(TOP)/2_floorplan.odb: $(TOP)/2_3_scan_swap.odb
	ln -f $< $@
	ln -f $(<:.odb=.def) $(@:.odb=.def)

$(TOP)/3_place.odb: $(TOP)/3_3_detail_place.odb
	ln -f $< $@
	ln -f $(<:.odb=.def) $(@:.odb=.def)

# Past placement every stage times the slow and fast corners together, from a copy of the
# constraints in which the scan enable is free, so that hold repair also covers the shift paths.
$(TOP)/flow.sdc: $(SDC_manas_acl)
	mkdir -p $(@D)
	sed -e '/set_case_analysis.*scan_en/c\set_false_path -from [get_ports scan_en]' $< > $@

$(eval $(call flow_stage,manas_acl,4_cts,$(TOP)/3_place.odb,flow/manas_acl/clock.tcl,flow/lib/clock.tcl flow/manas_acl/balance.tcl,$(TOP)/flow.sdc))
$(eval $(call flow_stage,manas_acl,5_1_grt,$(TOP)/4_cts.odb,flow/manas_acl/global_route.tcl,flow/lib/clock.tcl flow/manas_acl/balance.tcl,$(TOP)/flow.sdc))
$(eval $(call flow_stage,manas_acl,5_2_drt,$(TOP)/5_1_grt.odb,flow/lib/detail_route.tcl,,$(TOP)/flow.sdc))
$(eval $(call flow_stage,manas_acl,5_3_eco,$(TOP)/5_2_drt.odb,flow/manas_acl/eco.tcl,flow/lib/clock.tcl flow/lib/scan.tcl flow/manas_acl/port_hold.tcl,$(TOP)/flow.sdc))
$(eval $(call flow_stage,manas_acl,5_4_fill,$(TOP)/5_3_eco.odb,flow/lib/fill.tcl))
$(eval $(call flow_stage,manas_acl,6_final,$(TOP)/5_4_fill.odb,flow/manas_acl/final.tcl,flow/lib/clock.tcl flow/manas_acl/balance.tcl,$(TOP)/flow.sdc))

$(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.def: $(TOP)/6_final.odb
$(TOP)/3_place.def: $(TOP)/3_place.odb

# cells from the kit's GDS, partitions from their own routed GDS; the SRAMs inside them stay black boxes
TOP_PARTITION_GDS = $(foreach part,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(part).gds)
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/manas_acl/gds.py $(TOP_PARTITION_GDS)
	klayout -zz -rd design=manas_acl -rd def=$(TOP)/6_final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(abspath $(filter %.lef,$(TOP_VIEWS)))' -rd gds='$(FLOW_CELL_GDS)' \
	  -rd blocks='$(TOP_PARTITION_GDS)' -rd blocks_names='$(TOP_PARTITIONS)' -rd allow_empty='fake.*' -rd out=$@ \
	  -r flow/manas_acl/gds.py > $(TOP)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(TOP)/6_final_gds.log; exit 1; }

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/lib/picture.tcl
	LEVEL=manas_acl STAGE_IN=$(TOP)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -gui -threads $(THREADS) flow/lib/picture.tcl > $(TOP)/3_place_picture.log 2>&1

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/lib/picture.tcl
	LEVEL=manas_acl STAGE_IN=$(TOP)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -gui -threads $(THREADS) flow/lib/picture.tcl > $(TOP)/6_final_picture.log 2>&1

# bump sources of both supplies for the sign-off drop analysis
$(TOP)/power_sources.toml: $(TOP)/6_final.odb flow/manas_acl/bumps.tcl
	STAGE_IN=$< SOURCES=$@ THREADS=$(THREADS) $(PNR) -exit -threads $(THREADS) flow/manas_acl/bumps.tcl \
	  > $(TOP)/bumps.log 2>&1 || { tail -n 20 $(TOP)/bumps.log; exit 1; }

.PHONY: manas_acl-floorplan manas_acl-place manas_acl-picture manas_acl-check-channels manas_acl-cts \
	manas_acl-grt manas_acl-route manas_acl-eco manas_acl-final manas_acl-gds manas_acl-sources
manas_acl-floorplan: $(TOP)/2_floorplan.odb
manas_acl-place: $(TOP)/3_place.odb
manas_acl-picture: $(TOP)/3_place.png
	mkdir -p runs
	cp $< runs/manas_acl-place.png
manas_acl-cts: $(TOP)/4_cts.odb
manas_acl-grt: $(TOP)/5_1_grt.odb
manas_acl-route: $(TOP)/5_2_drt.odb
manas_acl-eco: $(TOP)/5_3_eco.odb
manas_acl-final: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/power_sources.toml
manas_acl-gds: $(TOP)/6_final.gds
manas_acl-sources: $(TOP)/power_sources.toml

# outline, partition slots and channels; with ROUTE=1 also the gaps' share of tracks after the global route
CHANNELS_DB = $(if $(filter 1,$(ROUTE)),$(TOP)/5_1_grt.odb,$(TOP)/3_place.odb)
manas_acl-check-channels: $(CHANNELS_DB)
	STAGE_IN=$< ROUTE=$(ROUTE) THREADS=$(THREADS) \
	  $(PNR) -exit -threads $(THREADS) scripts/check_channels.tcl > $(TOP)/channels.rpt 2>&1 \
	  || { grep "^FAIL\|^channels:" $(TOP)/channels.rpt; exit 1; }
	@grep "^channels:" $(TOP)/channels.rpt

SIGNOFF_INPUTS += $(TOP)/6_final.def $(TOP)/6_final.gds

# Static drop estimate of the top's grid with each partition at the power of its own sign-off run,
# and its split by layer. It reads the DEF in OpenROAD, whose analysis is the one sign-off uses.
signoff_power = $(shell awk -F, '$$1 == "$(1)" && $$2 == "power_mw" { print $$3 / 1000 }' runs/signoff.csv)
IR_TOP_POWER = $(shell awk -F, '$$2 == "power_mw" { power[$$1] = $$3 } END { print (power["manas_acl"] - 4 * power["acl_match"]) / 1000 }' runs/signoff.csv)
IR_STAGE ?= 6_final
$(TOP)/ir_split.rpt: $(TOP)/$(IR_STAGE).def $(TOP)/power_sources.toml flow/manas_acl/ir_split.tcl runs/signoff.csv
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(abspath $(filter %.lef,$(TOP_VIEWS)))' STAGE_IN=$< \
	  SOURCES=$(TOP)/power_sources.toml SPLIT_DIR=$(TOP)/ir_split SPLIT_NETS='VDD VSS' SPLIT_GROUPS='$(IR_GROUPS)' \
	  PARTITION_POWER='$(foreach index,0 1 2 3,u_match$(index) $(call signoff_power,acl_match)) u_counter $(call signoff_power,acl_counter)' \
	  TOP_POWER=$(IR_TOP_POWER) $(OPENROAD) -exit -threads $(THREADS) flow/manas_acl/ir_split.tcl > $(TOP)/ir_split.log 2>&1 \
	  || { tail -n 20 $(TOP)/ir_split.log; exit 1; }
	cp $(TOP)/ir_split/split.rpt $@
	cat $@

.PHONY: manas_acl-ir
manas_acl-ir: $(TOP)/ir_split.rpt
