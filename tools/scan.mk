# Scan shift simulation of a gate-level netlist

SCAN_DIR = $(BUILD)/scan/$(VARIANT)
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST_PATH = $(abspath $(SCAN_NETLIST))
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM = $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
SCAN_FAULTS = cut swap enable reset

# Netlist of a layout database
SCAN_WRITE_NETLIST = TPCC_ODB=$(1) TPCC_NETLIST_OUT=$(2) $(PNR_EXE) -exit -no_init -threads 4 $(ROOT)/flow/write_netlist.tcl

# Flops and latches get one unit of delay and every other cell none. A flop
# behind a deeper clock buffer or a clock gate then still takes its neighbour's
# old value, as it does in silicon with the hold margin met.
SCAN_SIM = $(SIM_EXE) sim --top tpcc_scan_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
    -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(SCAN_CELLS)/primitives.v -v $(SCAN_CELLS)/sky130_fd_sc_hd.v $(SCAN_SRAM)

# Trace the chains, write the testbench and shift: $(1) netlist, $(2) work folder
# A run passes only on exit status 0 with the bench's own pass line. The cell
# models warn about every port without a net type, so those lines stay in the log.
SCAN_RUN = mkdir -p $(2) && \
    { $(PYTHON) $(ROOT)/flow/scan_chains.py $(1) --report $(2)/chains.txt --testbench $(2)/tpcc_scan_tb.sv 2>&1 && \
      $(SCAN_SIM) $(1) $(2)/tpcc_scan_tb.sv 2>&1; echo $$? > $(2)/status; } | tee $(2)/scan_shift.log | grep -v ': warning: '; \
    test "$$(cat $(2)/status)" = 0 && grep -qx "SCAN SHIFT PASS" $(2)/scan_shift.log

.PHONY: scan-netlist scan-shift scan-shift-selftest

scan-netlist:
	@mkdir -p $(SCAN_DIR)
	$(call SCAN_WRITE_NETLIST,$(SCAN_ODB),$(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v) > $(SCAN_DIR)/netlist.log 2>&1 \
	    || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	@echo "scan-netlist: wrote $(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v"

scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-shift: $(SCAN_NETLIST)"
	@start=$$(date +%s); \
	if $(call SCAN_RUN,$(SCAN_NETLIST_PATH),$(SCAN_DIR)/shift); then \
	    echo "scan-shift: PASS in $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/shift/scan_shift.log"; \
	else \
	    echo "scan-shift: FAIL, log in $(SCAN_DIR)/shift/scan_shift.log"; exit 1; \
	fi

# Each fault goes into a copy of the netlist, and the check must then fail with
# its own verdict. The trace catches a cut or swapped link, and only the
# simulation catches a flop without scan enable or held in reset.
scan-shift-selftest: scan-shift
	@failed=""; \
	for fault in $(SCAN_FAULTS); do \
	    work=$(SCAN_DIR)/selftest/$$fault; \
	    mkdir -p $$work; \
	    $(PYTHON) $(ROOT)/flow/scan_chains.py $(SCAN_NETLIST_PATH) --corrupt $$fault --out $$work/netlist.v | tail -1; \
	    if { $(call SCAN_RUN,$$work/netlist.v,$$work); } > /dev/null; then \
	        echo "scan-shift-selftest: $$fault: the check passed"; failed="$$failed $$fault"; \
	    elif grep -qx "SCAN TRACE FAIL\|SCAN SHIFT FAIL" $$work/scan_shift.log; then \
	        echo "scan-shift-selftest: $$fault: caught, $$(grep -x 'SCAN [A-Z]* FAIL' $$work/scan_shift.log)"; \
	        grep -m 3 "error:\|first flop" $$work/scan_shift.log | sed 's/^/    /'; \
	    else \
	        echo "scan-shift-selftest: $$fault: failed without a verdict"; failed="$$failed $$fault"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-shift-selftest: FAIL for$$failed"; exit 1; fi; \
	echo "scan-shift-selftest: PASS, all $(words $(SCAN_FAULTS)) faults caught"
