# Tool rules of stepping A1

# Synthesis of the patched RTL, with the frozen netlist's script and settings
A1_NETLIST := $(A1_DIR)/synth/tpcc.v
A1_SYNTH_STAMP := $(STAMPS)/a1/synth.stamp

.PHONY: a1-synth
a1-synth: $(A1_NETLIST)

$(A1_SYNTH_STAMP): FORCE $(A1_DESIGN) $(VIEWS_LIB)
	$(STAMP) $@ $(A1_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(ROOT)/tools/eco.mk $(SDC) \
	    $(SLOW_LIB) $(VIEWS_LIB) "=$(UNIT_MODULES) NTERMS=$(NTERMS)"

$(A1_NETLIST): $(A1_SYNTH_STAMP)
	@mkdir -p $(A1_DIR)/synth
	@echo "a1-synth: building $(A1_NETLIST)"
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(SLOW_LIB) \
	SYNTH_SRAM_LIB=$(VIEWS_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(A1_RTL)" \
	SYNTH_KEEP_MODULES="$(UNIT_MODULES)" \
	SYNTH_PARAMETERS="NTERMS=$(NTERMS)" \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_SDC=$(ROOT)/constraints/tpcc.sdc \
	SYNTH_OUT=$(A1_DIR)/synth \
	TPCC_MODE=func \
	$(SYNTH_EXE) $(ROOT)/tools/synth.tcl > $(A1_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(A1_DIR)/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(A1_DIR)/synth/synth.log
