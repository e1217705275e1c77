POWER_SOURCE ?= build
IDLE_DIR ?= build/power/idle
IDLE_SOURCE ?= $(POWER_SOURCE)
IDLE_LEVELS = manas_acl acl_match acl_counter
IDLE_WINDOW ?= 1200
IDLE_SEED ?= 1
IDLE_PLUSARGS ?=
IDLE_KIT ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
IDLE_THREADS ?= $(or $(THREADS),4)
IDLE_SDC ?= constraints/manas_acl.func.sdc
IDLE_MODELS ?= $(wildcard models/*.sv)
STA ?= sta
PYTHON ?= python3

# every level's netlist and parasitics come from the sign-off run of IDLE_SOURCE unless named here
$(foreach level,$(IDLE_LEVELS),$(eval IDLE_NETLIST_$(level) ?= $(IDLE_SOURCE)/signoff/$(level)/layout/final.v))
$(foreach level,$(IDLE_LEVELS),$(eval IDLE_SPEF_$(level) ?= $(IDLE_SOURCE)/signoff/$(level)/parasitics/TT.spef))
IDLE_NETLISTS = $(foreach level,$(IDLE_LEVELS),$(IDLE_NETLIST_$(level)))
IDLE_SIM_FILES = rtl/acl_pkg.sv $(IDLE_DIR)/cells/cells.v $(IDLE_MODELS) $(IDLE_NETLISTS) tests/cases/idle_power_tb.sv
IDLE_INPUTS = $(IDLE_NETLISTS) $(foreach level,$(IDLE_LEVELS),$(IDLE_SPEF_$(level))) $(IDLE_SDC) $(IDLE_MODELS) \
	signoff/acl_match.limits.toml signoff/acl_counter.limits.toml

include tools/power.mk

.PHONY: idle-power power-breakdown

# The kit's models in every flavour, with the clock-to-output delay of the scan check. A cell that
# models/ also defines is taken out of the kit's file, so that the project's model is used.
idle_cells = $(PYTHON) -c 'import pathlib, re, sys; sys.path.insert(0, "scripts"); import scan_shift; \
	cells = scan_shift.prepare_cells(sys.argv[1], pathlib.Path(sys.argv[2]), "0.01")[0]; \
	own = set(re.findall(r"^module\s+(\w+)", "".join(pathlib.Path(name).read_text() for name in sys.argv[3:]), re.M)); \
	cells.write_text(re.sub(r"^module\s+(\w+)\b.*?^endmodule\n?", lambda found: "" if found.group(1) in own else found.group(0), \
	cells.read_text(), flags=re.S | re.M))'

# sign-off macro allowances of the partitions, as pairs of sram and milliwatts
idle_allowances = $(shell $(PYTHON) -c 'import sys, tomllib; \
	print(" ".join(f"{name} {value}" for path in sys.argv[1:] for name, value in \
	tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {}).items()))' $(1))

# idle power of the whole chip: a gate-level run from both resets, then timing analysis of its window
idle-power: FORCE
	@mkdir -p $(IDLE_DIR)
	@for file in $(IDLE_INPUTS); do \
	  test -f $$file || { echo "FAIL idle power: no $$file"; exit 1; }; \
	done
	@$(idle_cells) $(IDLE_KIT)/verilog/stdcell $(IDLE_DIR)/cells $(IDLE_MODELS) > $(IDLE_DIR)/cells.log 2>&1 \
	  || { tail -n 5 $(IDLE_DIR)/cells.log; echo "FAIL idle power: cell models"; exit 1; }
	@start=$$(date +%s); $(idle_sim_command) > $(IDLE_DIR)/sim.log 2>&1; status=$$?; \
	  grep -h "^idle:\|^IDLE" $(IDLE_DIR)/sim.log; echo "simulation: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^IDLE PASS" $(IDLE_DIR)/sim.log; then \
	    tail -n 5 $(IDLE_DIR)/sim.log; echo "FAIL idle power: simulation, see $(IDLE_DIR)/sim.log"; exit 1; \
	  fi
	@test -f $(IDLE_DIR)/idle.vcd || { echo "FAIL idle power: no $(IDLE_DIR)/idle.vcd"; exit 1; }
	@unknown=$$(sed -n '/^\$$enddefinitions/,$$p' $(IDLE_DIR)/idle.vcd | grep -c '^[xXzZ]\|^b[01]*[xXzZ]'); \
	  echo "unknown values in the window: $$unknown"; \
	  [ "$$unknown" -eq 0 ] || { echo "FAIL idle power: $$unknown unknown values in $(IDLE_DIR)/idle.vcd"; exit 1; }
	@start=$$(date +%s); PLATFORM_DIR=$(IDLE_KIT) SDC=$(IDLE_SDC) VCD=$(IDLE_DIR)/idle.vcd OUT=$(IDLE_DIR) \
	  TOP_NETLIST=$(IDLE_NETLIST_manas_acl) MATCH_NETLIST=$(IDLE_NETLIST_acl_match) COUNTER_NETLIST=$(IDLE_NETLIST_acl_counter) \
	  TOP_SPEF=$(IDLE_SPEF_manas_acl) MATCH_SPEF=$(IDLE_SPEF_acl_match) COUNTER_SPEF=$(IDLE_SPEF_acl_counter) \
	  MACRO_ALLOWANCES_MW='$(call idle_allowances,signoff/acl_match.limits.toml signoff/acl_counter.limits.toml)' \
	  $(STA) -no_init -threads $(IDLE_THREADS) -exit scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1; status=$$?; \
	  if grep -q "^window:" $(IDLE_DIR)/power.log; then \
	    sed -n '/^window:/,$$p' $(IDLE_DIR)/power.log | grep -v "^Annotated\|^Warning\|^$$"; \
	  else \
	    grep -h "^FAIL" $(IDLE_DIR)/power.log; \
	  fi; \
	  echo "timing analysis: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS idle power" $(IDLE_DIR)/power.log; then \
	    grep -q "^FAIL" $(IDLE_DIR)/power.log || { tail -n 5 $(IDLE_DIR)/power.log; \
	      echo "FAIL idle power: timing analysis ended without a verdict, see $(IDLE_DIR)/power.log"; }; \
	    exit 1; \
	  fi

# workload power of each level's sign-off run, by group and by unit
power-breakdown: FORCE
	@status=0; for level in $(IDLE_LEVELS); do \
	  $(PYTHON) scripts/power_breakdown.py --build $(POWER_SOURCE) --level $$level || status=1; \
	done; exit $$status
