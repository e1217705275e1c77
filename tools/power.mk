# Gate-level idle run of the three routed levels. Every level starts from random two-state values,
# so no register or sram word is unknown, and the cell models run without their timing checks.
idle_sim_command = $(SIM) sim --threads $(IDLE_THREADS) --build-threads $(IDLE_THREADS) --cache $(IDLE_DIR)/cache \
	-nospecify --two-state=random:$(IDLE_SEED) $(addprefix --two-state-module ,$(IDLE_LEVELS)) \
	$(IDLE_SIM_FILES) --top idle_power_tb +window=$(IDLE_WINDOW) +vcd=$(IDLE_DIR)/idle.vcd $(IDLE_PLUSARGS)
