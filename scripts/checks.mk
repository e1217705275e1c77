CHECKS_DIR ?= build/checks
FLAT_DIR ?= build/flat
CHECK_LEVELS ?= acl_match acl_counter manas_acl
CHECK_KIT ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_THREADS ?= $(or $(THREADS),4)
STA ?= sta
PYTHON ?= python3

include tools/checks.mk

.PHONY: check-own check-scan check-four-state check-slvt check-flat \
	$(addprefix check-scan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS))

# every check runs, and the target fails if any of them failed
check-own:
	@status=0; for check in check-scan check-four-state check-slvt check-flat flow-check-floorplan; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "$$check: FAIL"; }; \
	done; exit $$status

# macro views and models of each level
CHECK_LEFS_acl_match = $(SRAM_LEFS_acl_match)
CHECK_LEFS_acl_counter = $(SRAM_LEFS_acl_counter)
CHECK_LEFS_manas_acl = $(call level_dir,acl_match)/acl_match.lef $(call level_dir,acl_counter)/acl_counter.lef
CHECK_LIBS_manas_acl = $(call level_dir,acl_match)/acl_match_slow.lib $(call level_dir,acl_counter)/acl_counter_slow.lib
CHECK_MODELS_acl_match = models/fakeram7_64x256.sv models/fakeram_256x64.sv
CHECK_MODELS_acl_counter = models/fakeregfile_128x64.sv
CHECK_MODELS_manas_acl = $(CHECK_MODELS_acl_match) $(CHECK_MODELS_acl_counter)
CHECK_BLOCKS_manas_acl = acl_match acl_counter

# the plan's longest chain, where the counter's chains are traced
SCAN_PLAN_acl_counter = 240
SCAN_PLAN_manas_acl = 240

# A level's build folder and sign-off run, which LEVEL_DIR_<level> and SIGNOFF_NAME_<level> move
level_dir = $(or $(LEVEL_DIR_$(1)),build/$(1))
signoff_name = $(or $(SIGNOFF_NAME_$(1)),$(1))

# A level's layout is its final one once that exists, else its placement. Its netlist is the
# flow's own, else one written here from the layout. LAYOUT_<level> and NETLIST_<level>_CHECK
# name others.
check_layout = $(or $(LAYOUT_$(1)),$(firstword $(wildcard $(call level_dir,$(1))/6_final.def) $(call level_dir,$(1))/3_place.def))
check_netlist = $(or $(NETLIST_$(1)_CHECK),$(if $(LAYOUT_$(1)),,$(firstword $(wildcard $(call level_dir,$(1))/6_final.v $(call level_dir,$(1))/3_place.v))), \
	$(CHECKS_DIR)/netlist/$(patsubst build/%.def,%,$(call check_layout,$(1))).v)

# only the files that the checks write are made here; with none left, make is not called at all,
# since its default goal would start synthesis
check_make_inputs = $(if $(filter $(CHECKS_DIR)/%,$(1)),$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	$(filter $(CHECKS_DIR)/%,$(1)),true)

$(CHECKS_DIR)/netlist/%.v: build/%.def scripts/scan_shift.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_KIT) LAYOUT=$< NETLIST=$@ MACRO_LEFS='$(CHECK_LEFS_$(*D))' \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/scan_shift.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 5 $(@:.v=.log); exit 1; }

# scan shift through every chain, a level and the levels below it
check-scan:
	@status=0; for level in $(CHECK_LEVELS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-$$level || status=1; \
	done; exit $$status
$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: FORCE
	@$(call check_make_inputs,$(foreach level,$* $(CHECK_BLOCKS_$*),$(call check_netlist,$(level))))
	@mkdir -p $(CHECKS_DIR)/scan/$*
	@$(PYTHON) scripts/scan_shift.py --top $* $(foreach level,$* $(CHECK_BLOCKS_$*),--netlist $(call check_netlist,$(level))) \
	  --cells $(CHECK_KIT)/verilog/stdcell --models $(CHECK_MODELS_$*) --plan $(or $(SCAN_PLAN_$*),225) --out $(CHECKS_DIR)/scan/$* \
	  > $(CHECKS_DIR)/scan/$*.log 2>&1; status=$$?; \
	  grep -h "FAIL\|^chains\|^PASS\|^scan\|^shifted" $(CHECKS_DIR)/scan/$*.log | head -n 40; exit $$status

# no control output unknown after reset, in a four-state run of the top
check-four-state: four-state-sim

# share of SLVT cells in each level's layout
SLVT_LIMIT ?= 28
check-slvt:
	@status=0; for level in $(CHECK_LEVELS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-slvt-$$level || status=1; \
	done; exit $$status
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%: FORCE
	@mkdir -p $(CHECKS_DIR)/slvt
	@PLATFORM_DIR=$(CHECK_KIT) LEVEL=$* DESIGN=$(or $(SLVT_DESIGN_$*),$(call check_layout,$*)) SLVT_LIMIT=$(SLVT_LIMIT) \
	  MACROS='$(CHECK_LEFS_$*) $(SRAM_LIBS_$*) $(CHECK_LIBS_$*)' \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt/$*.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL" $(CHECKS_DIR)/slvt/$*.log || tail -n 5 $(CHECKS_DIR)/slvt/$*.log; \
	  grep -q "^PASS" $(CHECKS_DIR)/slvt/$*.log && exit $$status || exit 1

# Flat timing of the whole hierarchy. Each level is read from the sign-off run's netlist and
# extracted parasitics once these exist, else from the flow's final netlist and parasitics, else
# from its placement with parasitics estimated here. FLAT_NETLIST_<level> and FLAT_SPEF_<level>
# name others; a SPEF of none times that level without wires.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typical fast
FLAT_TAG_slow = SS
FLAT_TAG_typical = TT
FLAT_TAG_fast = FF
FLAT_VAR_manas_acl = TOP
FLAT_VAR_acl_match = MATCH
FLAT_VAR_acl_counter = COUNTER
FLAT_LEVELS = manas_acl acl_match acl_counter

signoff_spef = $(firstword $(wildcard build/signoff/$(call signoff_name,$(1))/parasitics/$(FLAT_TAG_$(2)).spef \
	build/signoff/$(call signoff_name,$(1))/parasitics/$(2).spef))
flat_signoff = $(and $(wildcard build/signoff/$(call signoff_name,$(1))/layout/final.v),$(call signoff_spef,$(1),$(2)))
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(if $(LAYOUT_$(1)),,$(if $(call flat_signoff,$(1),$(2)),build/signoff/$(call signoff_name,$(1))/layout/final.v)), \
	$(call check_netlist,$(1)))
flat_spef = $(firstword $(FLAT_SPEF_$(1)) $(if $(FLAT_NETLIST_$(1)),none) \
	$(if $(LAYOUT_$(1)),,$(if $(call flat_signoff,$(1),$(2)),$(call signoff_spef,$(1),$(2)))) \
	$(if $(filter $(call level_dir,$(1))/6_final.v,$(call check_netlist,$(1))),$(call level_dir,$(1))/6_final.spef) \
	$(CHECKS_DIR)/netlist/$(patsubst build/%.def,%,$(call check_layout,$(1))).spef)

$(CHECKS_DIR)/netlist/%.spef: build/%.def scripts/flat_timing.tcl
	mkdir -p $(@D)
	STEP=estimate PLATFORM_DIR=$(CHECK_KIT) LAYOUT=$< SPEF=$@ MACRO_LEFS='$(CHECK_LEFS_$(*D))' MACRO_LIBS='$(CHECK_LIBS_$(*D))' \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(@:.spef=.spef.log) 2>&1 \
	  || { tail -n 5 $(@:.spef=.spef.log); exit 1; }

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
.PHONY: $(addprefix check-flat-,$(FLAT_RUNS))
check-flat:
	@status=0; for run in $(FLAT_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-$$run || status=1; \
	done; \
	echo "flat timing summaries:"; for run in $(FLAT_RUNS); do \
		grep -h "^FAIL\|^PASS flat" $(FLAT_DIR)/$$run/summary.txt 2>/dev/null || echo "FAIL flat $$run: no summary"; \
	done; exit $$status

flat_inputs = $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level),$(1)) $(filter-out none,$(call flat_spef,$(level),$(1))))
$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%: FORCE
	@$(call check_make_inputs,$(call flat_inputs,$(lastword $(subst _, ,$*))))
	@rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)/$*
	@MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(FLAT_DIR)/$* PLATFORM_DIR=$(CHECK_KIT) \
	  SDC=$(or $(FLAT_SDC_$(firstword $(subst _, ,$*))),constraints/manas_acl.$(firstword $(subst _, ,$*)).sdc) \
	  $(foreach level,$(FLAT_LEVELS),$(FLAT_VAR_$(level))_NETLIST=$(call flat_netlist,$(level),$(lastword $(subst _, ,$*))) \
	    $(FLAT_VAR_$(level))_SPEF=$(filter-out none,$(call flat_spef,$(level),$(lastword $(subst _, ,$*))))) \
	  $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^netlist\|^parasitics" $(FLAT_DIR)/$*.log || tail -n 5 $(FLAT_DIR)/$*.log; \
	  grep -q "^PASS flat" $(FLAT_DIR)/$*.log && exit $$status || exit 1
