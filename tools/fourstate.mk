# Four-state simulation after reset

FOURSTATE_DIR := $(BUILD)/fourstate/$(VARIANT)
# The RTL under test, the patched copy for stepping A1
FOURSTATE_RTL ?= $(RTL)
FOURSTATE_TB := $(ROOT)/tests/fourstate/tpcc_fourstate_tb.sv
FOURSTATE_SRAM := $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
FOURSTATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOURSTATE_ORDERS := core_first ring_first

# The simulator runs in four states by default. The kit's cell models are
# read as a library for the clock gate cell only.
FOURSTATE_SIM = $(SIM_EXE) sim --top tpcc_fourstate_tb --seed 1 --threads 4 --build-threads 4 \
    -DFUNCTIONAL -DUNIT_DELAY= $(FOURSTATE_SRAM) $(1) $(FOURSTATE_TB) \
    -v $(FOURSTATE_CELLS)/primitives.v -v $(FOURSTATE_CELLS)/sky130_fd_sc_hd.v

# Run one reset order: $(1) RTL files, $(2) order, $(3) log without suffix
# A run passes only on exit status 0 with the bench's own pass line.
FOURSTATE_RUN = { $(call FOURSTATE_SIM,$(1)) +order=$(2) 2>&1; echo $$? > $(3).status; } | tee $(3).log; \
    test "$$(cat $(3).status)" = 0 && grep -qx "FOUR-STATE PASS" $(3).log

# Bad input: the NCO's received-sample valid line without its reset
FOURSTATE_BAD_DIR := $(FOURSTATE_DIR)/bad
FOURSTATE_BAD_FILE := tpcc_nco.sv
FOURSTATE_BAD_LINE := line_valid <= '0;
FOURSTATE_BAD_RTL := $(filter-out %/$(FOURSTATE_BAD_FILE),$(RTL)) $(FOURSTATE_BAD_DIR)/$(FOURSTATE_BAD_FILE)

.PHONY: four-state four-state-selftest

four-state:
	@mkdir -p $(FOURSTATE_DIR)
	@cd $(FOURSTATE_DIR) && failed=""; \
	for order in $(FOURSTATE_ORDERS); do \
	    echo "four-state: reset order $$order"; \
	    $(call FOURSTATE_RUN,$(FOURSTATE_RTL),$$order,$(FOURSTATE_DIR)/$$order) || failed="$$failed $$order"; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state: FAIL in$$failed"; exit 1; fi; \
	echo "four-state: PASS in both reset orders"

four-state-selftest:
	@mkdir -p $(FOURSTATE_BAD_DIR)
	@sed "/$(FOURSTATE_BAD_LINE)/d" $(ROOT)/rtl/$(FOURSTATE_BAD_FILE) > $(FOURSTATE_BAD_DIR)/$(FOURSTATE_BAD_FILE)
	@removed=$$(( $$(wc -l < $(ROOT)/rtl/$(FOURSTATE_BAD_FILE)) - $$(wc -l < $(FOURSTATE_BAD_DIR)/$(FOURSTATE_BAD_FILE)) )); \
	if [ "$$removed" != 1 ]; then \
	    echo "four-state-selftest: expected to remove one line from $(FOURSTATE_BAD_FILE), removed $$removed"; exit 1; \
	fi
	@echo "four-state-selftest: $(FOURSTATE_BAD_FILE) without \"$(FOURSTATE_BAD_LINE)\", expecting a failure"
	@cd $(FOURSTATE_BAD_DIR) && if $(call FOURSTATE_RUN,$(FOURSTATE_BAD_RTL),core_first,$(FOURSTATE_BAD_DIR)/core_first); then \
	    echo "four-state-selftest: FAIL, the bench passed on the bad RTL"; exit 1; \
	fi; \
	if ! grep -qi "ERROR can_tvalid is x" $(FOURSTATE_BAD_DIR)/core_first.log; then \
	    echo "four-state-selftest: FAIL, the bench failed but did not report can_tvalid"; exit 1; \
	fi; \
	echo "four-state-selftest: PASS, the bench caught the unknown can_tvalid"
