# tool commands
SYNTH ?= gatesyn
PNR ?= laypnr
OPENROAD ?= openroad
SIM ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# threshold voltage flavours for synthesis, the first gives the flops and clock buffers
SYNTH_VT ?= RVT

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_LIBS_acl_match = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LIBS_acl_counter = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEFS_acl_match = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LEFS_acl_counter = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The top reads the partitions as black boxes without timing. Read only once they existed, their
# views made a clean build and a later one synthesize the top differently.
BLACKBOX_manas_acl = acl_match acl_counter
CLOCKS_manas_acl = clk ring_clk
CLOCKS_acl_match = clk
CLOCKS_acl_counter = clk

synth_command = $(SYNTH) tools/synth.tcl -platform $(PLATFORM_DIR) -top $(1) -out build/$(1) -threads $(THREADS) -vt '$(SYNTH_VT)' \
	-sdc constraints/$(1).func.sdc -macros '$(SRAM_LIBS_$(1)) $(PARTITION_LIBS_$(1))' -lefs '$(SRAM_LEFS_$(1))' \
	-blackbox '$(BLACKBOX_$(1))' -files '$(call level_files,$(1))'

# synthesis, redone when the stamp of its inputs changes
$(foreach level,$(LEVELS),build/$(level)/1_synth.v): build/%/1_synth.v: build/%/synth.stamp
	mkdir -p build/$*
	TMPDIR=/tmp $(call synth_command,$*) > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; false)
	@grep -h "FLOW-040" build/$*/synth.log || true
	@grep -h . build/$*/synth_slack.rpt

$(foreach level,$(LEVELS),build/$(level)/synth.stamp): build/%/synth.stamp: FORCE
	$(call stamp,$(call level_files,$*) constraints/$*.func.sdc tools/synth.tcl $(PARTITION_LIBS_$*),$(call synth_command,$*))

# testbench runs in the simulator, one log a run
.PRECIOUS: build/bench/run.%.log
build/bench/run.%.log: FORCE
	mkdir -p build/bench
	$(SIM) sim $(FILES_manas_acl) $(MODEL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --cache build/bench/cache +test=$* > $@ 2>&1 || true
	@grep -q "BENCH PASS" $@ || (tail -5 $@; false)

# equivalence of the last netlist of each level with its rtl; flow/flow.mk may name a later netlist
EQ_NETLIST_acl_match ?= build/acl_match/1_synth.v
EQ_NETLIST_acl_counter ?= build/acl_counter/1_synth.v
EQ_NETLIST_manas_acl ?= build/manas_acl/1_synth.v
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
comma = ,
quoted_list = [$(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))]

# the checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one below; scan outputs are taken off both sides and scan_en is held low
.PHONY: equivalence $(addprefix equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))
$(addprefix equivalence-,$(LEVELS)): equivalence-%: FORCE
	$(MAKE) $(EQ_NETLIST_$*)
	rm -rf build/$*/eqcheck
	mkdir -p build/$*/eqcheck/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS_$*)) $(addprefix --blackbox ,$(BLACKBOX_$*)) \
		--remove-port scan_out -o build/$*/eqcheck/in/ref.v --findings build/$*/eqcheck/in/ref.findings \
		$(call level_files,$*) > build/$*/eqcheck/ref.log 2>&1 || (tail -5 build/$*/eqcheck/ref.log; false)
	sed -e 's/^\(\s*\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' -e '1,/);/ {s/\bscan_out\s*,\s*//; s/,\s*scan_out\s*);/);/}' \
		$(EQ_NETLIST_$*) > build/$*/eqcheck/in/net.v
	cp -r build/$*/stages build/$*/eqcheck/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$*'" "verilog_design2_top: '$*'" \
		"liberty_files: $(call quoted_list,$(CELL_LIBS) $(SRAM_LIBS_$*))" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" \
		"clock: $(call quoted_list,$(CLOCKS_$*))" "$(if $(filter manas_acl,$*),control_rule: off)" \
		"constants: {scan_en: 0}" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" \
		"report_json: report.json" "log_file: eqcheck.log" > build/$*/eqcheck/job.yaml
	cd $$(readlink -f build)/$*/eqcheck && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -5 run.log; false)
	@grep -h "Verdict" build/$*/eqcheck/run.log
