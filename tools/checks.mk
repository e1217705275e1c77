# four-state run of the top from reset: registers and memories start unknown, so no two-state
# option may be given here
FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_FILES ?= $(FILES_manas_acl) $(MODEL_FILES) tests/cases/four_state_tb.sv

.PHONY: four-state-sim
four-state-sim: FORCE
	mkdir -p $(FOUR_STATE_DIR)
	$(SIM) sim $(FOUR_STATE_FILES) --top four_state_tb --cache $(FOUR_STATE_DIR)/cache > $(FOUR_STATE_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(FOUR_STATE_DIR)/run.log; exit 1; }
	@grep -q "^FOUR STATE PASS" $(FOUR_STATE_DIR)/run.log || { tail -n 20 $(FOUR_STATE_DIR)/run.log; exit 1; }
	@grep -h "^four-state:" $(FOUR_STATE_DIR)/run.log
