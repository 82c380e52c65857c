# Tool settings and rules

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Layout flow
# The layout flow runs on the router, which takes OpenROAD's command line.
# The router stops a detailed routing call after 45 minutes. The ECO stage
# extracts the routed wires with the extractor that sign-off runs
# (HANDOFF_EXTRACTOR, tools/handoff.mk).
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) TPCC_ROUTE_LIMIT_ARGS="-droute_time_limit 2700" \
    TPCC_EXTRACTOR="$(HANDOFF_EXTRACTOR)"
ROUTER = $(PNR_EXE) -exit -no_init -threads $(THREADS)
# Stepping A1 adds no cell: the router's own cure of antenna violations in
# detailed routing inserts diodes unless it is held to metal bridges
A1_ROUTE_ARGS = -bridge_antennas

# Late change
# The router's setting that keeps the start database's logic in stepping B0
KEEP_LOGIC_TCL = $(ROOT)/tools/keep_logic.tcl

# Equivalence
EQUIV = SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE) $(ROOT)/tools/equiv.sh

# Synthesis
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp*

$(NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: building $(NETLIST)"
	SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(SLOW_LIB) \
	SYNTH_SRAM_LIB=$(VIEWS_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(abspath $(RTL))" \
	SYNTH_KEEP_MODULES="$(UNIT_MODULES)" \
	SYNTH_PARAMETERS="NTERMS=$(NTERMS)" \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_SDC=$(ROOT)/constraints/tpcc.sdc \
	SYNTH_OUT=$(SYNTH_DIR) \
	TPCC_MODE=func \
	$(SYNTH_EXE) $(ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log
