# ECO: synthesis of the patched copy with the unchanged script and options, and the router's
# netlist update as the ECO stage's hook
ECO_HOOK = tools/eco_netlist.tcl
ECO_SYNTH_DIR = build/acl_counter_eco
ECO_SYNTH_FILES = $(addprefix $(ECO_SRC)/,$(call level_files,acl_counter))

eco_synth_command = $(SYNTH) tools/synth.tcl -platform $(PLATFORM_DIR) -top acl_counter -out $(ECO_SYNTH_DIR) -threads $(THREADS) \
	-vt '$(SYNTH_VT)' -sdc constraints/acl_counter.func.sdc -macros '$(SRAM_LIBS_acl_counter)' -lefs '$(SRAM_LEFS_acl_counter)' \
	-blackbox '' -files '$(ECO_SYNTH_FILES)'

$(ECO_SYNTH_DIR)/1_synth.v: $(ECO_SYNTH_DIR)/synth.stamp
	mkdir -p $(ECO_SYNTH_DIR)
	TMPDIR=/tmp $(eco_synth_command) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	@grep -h . $(ECO_SYNTH_DIR)/synth_slack.rpt

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SRC)/source.sha256 FORCE
	$(call stamp,$(ECO_SYNTH_FILES) constraints/acl_counter.func.sdc tools/synth.tcl,$(eco_synth_command))
