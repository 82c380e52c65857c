# Tanganyika-PCC build

ROOT := $(abspath .)
BUILD := $(ROOT)/build
STEPPING ?= A0
# A trial builds the stepping in a folder of its own, with extra floorplan options
TRIAL ?=
FLOORPLAN_ARGS ?=
VARIANT := $(STEPPING)$(TRIAL)
THREADS := 8
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
PYTHON ?= python3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
NTERMS ?= 6

# Sources
RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))
UNIT_MODULES := tpcc_symwin tpcc_shaper tpcc_mpk tpcc_nco tpcc_rls tpcc_ring tpcc_rstsync
SDC := $(ROOT)/constraints/tpcc.sdc

# Kit views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Build folders
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
VIEWS := $(FLOW_DIR)/views
VIEWS_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
VIEWS_LEF := $(VIEWS)/$(SRAM).lef
NETLIST := $(SYNTH_DIR)/tpcc.v
FLOORPLAN := $(FLOW_DIR)/floorplan/$(VARIANT)
RESULTS := $(FLOW_DIR)/results/sky130hd/tpcc/$(VARIANT)
CHECKS := $(FLOW_DIR)/checks/$(VARIANT)
REPORTS := $(FLOW_DIR)/reports/sky130hd/tpcc/$(VARIANT)
LOGS := $(FLOW_DIR)/logs/sky130hd/tpcc/$(VARIANT)
IMAGES := $(FLOW_DIR)/images

# Stage stamps
SYNTH_STAMP := $(STAMPS)/synth.stamp
VIEWS_STAMP := $(STAMPS)/views.stamp
FLOORPLAN_STAMP := $(STAMPS)/$(VARIANT)/floorplan.stamp
GLOBAL_PLACE_STAMP := $(STAMPS)/$(VARIANT)/global_place.stamp
PLACE_STAMP := $(STAMPS)/$(VARIANT)/place.stamp
CTS_STAMP := $(STAMPS)/$(VARIANT)/cts.stamp
GRT_STAMP := $(STAMPS)/$(VARIANT)/grt.stamp
ROUTE_STAMP := $(STAMPS)/$(VARIANT)/route.stamp
ECO_STAMP := $(STAMPS)/$(VARIANT)/eco.stamp
FINAL_STAMP := $(STAMPS)/$(VARIANT)/final.stamp

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/fourstate.mk
include $(ROOT)/tools/scan.mk
include $(ROOT)/tools/mutants.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/eco/sources.mk
include $(ROOT)/tools/eco.mk

# Equivalence runs of the surviving mutants, and the control that must differ
MUTANTS_DIR := $(BUILD)/mutants
MUTANTS_RUN = $(MUTANT_EQUIV_ENV) $(PYTHON) $(ROOT)/tests/mutants/run_mutants.py --build $(MUTANTS_DIR) \
    --prover $(MUTANT_EQUIV) --cell-lib $(SLOW_LIB) --sram-lib $(VIEWS_LIB)

STAMP = @$(PYTHON) $(ROOT)/flow/stamp.py
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) $(FLOW_TOOLS) \
    TPCC_ROOT=$(ROOT) TPCC_STEPPING=$(STEPPING) TPCC_VARIANT=$(VARIANT) TPCC_NETLIST=$(NETLIST) \
    TPCC_VIEWS=$(VIEWS) TPCC_FLOORPLAN=$(FLOORPLAN)
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) TPCC_ROOT=$(ROOT) TPCC_SDC=$(SDC) TPCC_RESULTS=$(RESULTS) TPCC_CHECKS=$(CHECKS) \
    TPCC_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF)" \
    TPCC_SLOW_LIBS="$(SLOW_LIB) $(VIEWS_LIB)" TPCC_FAST_LIBS="$(FAST_LIB) $(VIEWS_LIB)"

.PHONY: layout-inputs-diff all synth views floorplan global_place place cts grt route eco final gds clocks timing picture power-sources signoff signoff-stepping sram-slacks a1-paths compare-pins pin-table steppings-table mutant-proofs mutant-proofs-selftest congestion congestion-selftest ci-scan routed-picture a1-picture ci ci-signoff-a1 lef-pins-a1 ci-flow ci-early ci-fpcheck ci-signoff unit-tests early fpcheck fpcheck-final lef-pins release-table \
    equiv test-checks FORCE
FORCE:

all: place

# Each stage runs again only when the content of one of its inputs changes.

# Run-time SRAM views
views: $(VIEWS_LIB) $(VIEWS_LEF)

$(VIEWS_STAMP): FORCE
	$(STAMP) $@ $(ROOT)/flow/macro_views.py $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(SRAM).lef

$(VIEWS_LIB) $(VIEWS_LEF) &: $(VIEWS_STAMP)
	$(PYTHON) $(ROOT)/flow/macro_views.py --lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib \
	    --lef $(SRAM_DIR)/lef/$(SRAM).lef --out $(VIEWS)

# Synthesis
synth: $(NETLIST)

$(SYNTH_STAMP): FORCE $(VIEWS_LIB)
	$(STAMP) $@ $(RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SDC) $(SLOW_LIB) $(VIEWS_LIB) \
	    "=$(UNIT_MODULES) NTERMS=$(NTERMS)"

ifeq ($(STEPPING),B0)
# Stepping B0, a late change on A0's final database
# The logic, scan chains included, comes from A0; the clock tree, fill, taps,
# wires and power grid are redone at the narrower outline.
# A0_TRIAL names a trial of A0 to start from
A0_TRIAL ?=
START_RESULTS := $(FLOW_DIR)/results/sky130hd/tpcc/A0$(A0_TRIAL)
START_ODB := $(START_RESULTS)/6_final.odb
include $(ROOT)/flow/late_change.mk
ORFS += $(LATE_CHANGE_SETTINGS)

floorplan: $(RESULTS)/2_floorplan.odb

.PHONY: start-database
start-database:
	$(MAKE) --no-print-directory final STEPPING=A0 TRIAL=$(A0_TRIAL)

$(START_ODB): start-database

$(FLOORPLAN_STAMP): FORCE $(START_ODB) $(NETLIST) $(VIEWS_LEF)
	$(STAMP) $@ $(START_ODB) $(NETLIST) $(VIEWS_LIB) $(VIEWS_LEF) $(SDC) $(ROOT)/flow/floorplan.py \
	    $(ROOT)/flow/config.mk $(ROOT)/flow/late_change.tcl $(ROOT)/flow/hooks/post_tapcell.tcl $(ROOT)/flow/pdn.tcl \
	    $(ROOT)/flow/port_cells.tcl \
	    $(KEEP_LOGIC_TCL) $(ROOT)/flow/late_change.mk \
	    "=$(STEPPING) $(FLOORPLAN_ARGS)"

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_STAMP)
	$(PYTHON) $(ROOT)/flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEF) $(VIEWS_LEF) \
	    --stepping $(STEPPING) $(FLOORPLAN_ARGS) --out $(FLOORPLAN)
	@mkdir -p $(RESULTS) $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/late_change.tcl RUN_LOG_NAME_STEM=2_late_change \
	    TPCC_START_ODB=$(START_ODB) TPCC_START_SDC=$(START_RESULTS)/2_floorplan.sdc \
	    TPCC_KEEP_LOGIC_TCL=$(KEEP_LOGIC_TCL)
	test -f $@

# Global placement, keeping A0's scan chains
global_place: $(RESULTS)/3_3_place_gp.odb

$(GLOBAL_PLACE_STAMP): FORCE $(FLOORPLAN_STAMP)
	$(STAMP) $@ $(FLOORPLAN_STAMP) $(ROOT)/flow/hooks/late_global_place.tcl $(ROOT)/flow/place_read_registers.tcl \
	    $(ROOT)/flow/hooks/pre_global_place.tcl $(ROOT)/flow/port_cells.tcl $(ROOT)/flow/spare_cells.tcl \
	    $(ROOT)/flow/spare_sites.py

$(RESULTS)/3_3_place_gp.odb: $(GLOBAL_PLACE_STAMP) $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    POST_GLOBAL_PLACE_TCL=$(ROOT)/flow/hooks/late_global_place.tcl
else
# Floorplan, scan swap, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN_STAMP): FORCE $(NETLIST) $(VIEWS_LEF)
	$(STAMP) $@ $(NETLIST) $(VIEWS_LIB) $(VIEWS_LEF) $(SDC) $(ROOT)/flow/floorplan.py $(ROOT)/flow/config.mk \
	    $(ROOT)/flow/scan_swap.tcl $(ROOT)/flow/hooks/post_tapcell.tcl $(ROOT)/flow/pdn.tcl \
	    "=$(STEPPING) $(FLOORPLAN_ARGS)"

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_STAMP)
	$(PYTHON) $(ROOT)/flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEF) $(VIEWS_LEF) \
	    --stepping $(STEPPING) $(FLOORPLAN_ARGS) --out $(FLOORPLAN)
	$(ORFS) do-yosys do-1_synth do-floorplan

# Global placement and scan stitching
global_place: $(RESULTS)/3_3_place_gp.odb

$(GLOBAL_PLACE_STAMP): FORCE $(FLOORPLAN_STAMP)
	$(STAMP) $@ $(FLOORPLAN_STAMP) $(ROOT)/flow/hooks/post_global_place.tcl $(ROOT)/flow/place_read_registers.tcl \
	    $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/hooks/pre_global_place.tcl $(ROOT)/flow/port_cells.tcl \
	    $(ROOT)/flow/spare_cells.tcl $(ROOT)/flow/spare_sites.py

$(RESULTS)/3_3_place_gp.odb: $(GLOBAL_PLACE_STAMP) $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

endif

# Repair and detailed placement
place: $(RESULTS)/3_place.def

$(PLACE_STAMP): FORCE $(GLOBAL_PLACE_STAMP)
	$(STAMP) $@ $(GLOBAL_PLACE_STAMP) $(ROOT)/flow/hooks/cell_padding.tcl $(ROOT)/flow/write_def.tcl \
	    $(ROOT)/flow/hooks/post_detail_place.tcl

$(RESULTS)/3_place.odb: $(PLACE_STAMP) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(FLOW_ENV) TPCC_ODB=$< TPCC_DEF=$@ $(ROUTER) $(ROOT)/flow/write_def.tcl

# Clock trees and the repair behind them
cts: $(RESULTS)/4_cts.odb

$(CTS_STAMP): FORCE $(PLACE_STAMP)
	$(STAMP) $@ $(PLACE_STAMP) $(ROOT)/flow/route.mk $(ROOT)/flow/hooks/pre_cts.tcl $(ROOT)/flow/hooks/post_cts.tcl

$(RESULTS)/4_cts.odb: $(CTS_STAMP) $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# Global routing with antenna repair
grt: $(RESULTS)/5_1_grt.odb

$(GRT_STAMP): FORCE $(CTS_STAMP)
	$(STAMP) $@ $(CTS_STAMP) $(ROOT)/flow/hooks/pre_global_route.tcl $(ROOT)/flow/hooks/post_global_route.tcl

$(RESULTS)/5_1_grt.odb: $(GRT_STAMP) $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Detailed routing and filler cells
route: $(RESULTS)/5_3_fillcell.odb

$(ROUTE_STAMP): FORCE $(GRT_STAMP)
	$(STAMP) $@ $(GRT_STAMP)

$(RESULTS)/5_3_fillcell.odb: $(ROUTE_STAMP) $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ECO on the routed database: port buffers, slew, load and hold repair, and
# the nets of the router's last violations routed again, in mode shift
# (flow/eco.tcl); then setup and recovery sizing in mode func (flow/eco_func.tcl)
eco: $(RESULTS)/5_route.odb

$(ECO_STAMP): FORCE $(ROUTE_STAMP)
	$(STAMP) $@ $(ROUTE_STAMP) $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_procs.tcl $(ROOT)/flow/eco_func.tcl \
	    $(ROOT)/flow/eco_sizing.tcl $(ROOT)/flow/handoff_spef.tcl $(SDC)

$(RESULTS)/5_route.odb: $(ECO_STAMP) $(RESULTS)/5_3_fillcell.odb
	rm -f $@ $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_func.tcl RUN_LOG_NAME_STEM=5_5_eco_func
	test -f $@

ifeq ($(STEPPING),A1)
# Stepping A1, a metal-only revision of A0's final layout
# The register bits whose reset value the patched RTL changes are made on
# A0's spare cells, and only the changed nets are routed again, below met4
# (flow/a1_rewire.tcl, flow/a1_route.tcl, flow/a1_splice.py).
A0_TRIAL ?=
FLOORPLAN := $(FLOW_DIR)/floorplan/A0$(A0_TRIAL)
START_RESULTS := $(FLOW_DIR)/results/sky130hd/tpcc/A0$(A0_TRIAL)
START_ODB := $(START_RESULTS)/6_final.odb
START_DEF := $(START_RESULTS)/6_final.def
A1_ECO := $(A1_DIR)/eco$(TRIAL)
A1_ECO_STAMP := $(STAMPS)/$(VARIANT)/a1_eco.stamp
# Spares within the reach that the clusters were placed for
A1_SPARE_REACH := 200
A1_ECO_LAYERS := met1-met3
A1_ALLOWED_LAYERS := li1,mcon,met1,via,met2,via2,met3,via3,met4

.PHONY: start-database
start-database:
	$(MAKE) --no-print-directory final STEPPING=A0 TRIAL=$(A0_TRIAL)

$(START_ODB): start-database

$(A1_ECO_STAMP): FORCE $(START_ODB) $(NETLIST) $(A1_NETLIST)
	$(STAMP) $@ $(START_DEF) $(START_RESULTS)/6_final.sdc $(NETLIST) $(A1_NETLIST) $(ROOT)/flow/reset_changes.py \
	    $(SLOW_LIB) $(VIEWS_LIB) $(SDC) \
	    $(ROOT)/flow/a1_rewire.tcl $(ROOT)/flow/a1_route.tcl $(ROOT)/flow/a1_splice.py $(ROOT)/flow/a1_finish.tcl \
	    $(ROOT)/flow/a1_retimed.py $(ROOT)/signoff/tpcc_a1.toml \
	    "=$(A1_SPARE_REACH) $(A1_ECO_LAYERS) $(A1_ALLOWED_LAYERS) $(A1_ROUTE_ARGS)"

eco: $(RESULTS)/6_1_fill.odb

$(RESULTS)/6_1_fill.odb: $(A1_ECO_STAMP)
	rm -rf $(A1_ECO) $@
	@mkdir -p $(A1_ECO) $(RESULTS) $(LOGS) $(REPORTS)
	$(PYTHON) $(ROOT)/flow/reset_changes.py --before $(NETLIST) --after $(A1_NETLIST) --out $(A1_ECO)/changes.tsv
	TPCC_START_ODB=$(START_ODB) TPCC_SPARE_REACH=$(A1_SPARE_REACH) TPCC_CHANGES=$(A1_ECO)/changes.tsv \
	    TPCC_LIBS="$(SLOW_LIB) $(VIEWS_LIB)" TPCC_SDC=$(SDC) \
	    TPCC_TABLE=$(A1_ECO)/bits.tsv TPCC_NETS=$(A1_ECO)/nets.txt TPCC_OUT_ODB=$(A1_ECO)/rewired.odb \
	    TPCC_OUT_DEF=$(A1_ECO)/patched.def TPCC_REMOVED=$(A1_ECO)/removed.txt $(ROUTER) $(ROOT)/flow/a1_rewire.tcl > $(LOGS)/6_0_a1_rewire.log 2>&1 \
	    || { tail -20 $(LOGS)/6_0_a1_rewire.log; exit 1; }
	@grep '^a1_rewire:' $(LOGS)/6_0_a1_rewire.log
	$(PYTHON) $(ROOT)/flow/a1_retimed.py --bits $(A1_ECO)/bits.tsv --config $(ROOT)/signoff/tpcc_a1.toml
	$(FLOW_ENV) TPCC_PATCHED_DEF=$(A1_ECO)/patched.def TPCC_NETS=$(A1_ECO)/nets.txt TPCC_HOLD_MARGIN=100000 \
	    TPCC_ECO_LAYERS=$(A1_ECO_LAYERS) TPCC_TOP_LAYER=$(lastword $(subst -, ,$(A1_ECO_LAYERS))) \
	    TPCC_ROUTE_DRC=$(A1_ECO)/route_drc.rpt TPCC_ROUTED_DEF=$(A1_ECO)/routed.def TPCC_RELEASED=$(A1_ECO)/released.txt \
	    TPCC_A1_ROUTE_ARGS="$(A1_ROUTE_ARGS)" \
	    $(ROUTER) $(ROOT)/flow/a1_route.tcl > $(LOGS)/6_0_a1_route.log 2>&1 || { tail -20 $(LOGS)/6_0_a1_route.log; exit 1; }
	@grep '^a1_route:' $(LOGS)/6_0_a1_route.log | cut -c1-160
	$(PYTHON) $(ROOT)/flow/a1_splice.py --start-def $(START_DEF) --patched-def $(A1_ECO)/patched.def \
	    --routed-def $(A1_ECO)/routed.def --nets $(A1_ECO)/nets.txt --removed $(A1_ECO)/removed.txt \
	    --released $(A1_ECO)/released.txt \
	    --allowed $(A1_ALLOWED_LAYERS) \
	    --out $(A1_ECO)/spliced.def --layers-out $(A1_ECO)/layers.tsv
	$(FLOW_ENV) TPCC_SPLICED_DEF=$(A1_ECO)/spliced.def TPCC_CHECK_DRC=$(A1_ECO)/check_drc.rpt \
	    TPCC_CHECK_ANTENNAS=$(A1_ECO)/check_antennas.rpt TPCC_OUT_ODB=$(A1_ECO)/6_1_fill.odb \
	    $(ROUTER) $(ROOT)/flow/a1_finish.tcl > $(LOGS)/6_0_a1_finish.log 2>&1 || { tail -20 $(LOGS)/6_0_a1_finish.log; exit 1; }
	@grep '^a1_finish:' $(LOGS)/6_0_a1_finish.log
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	cp $(A1_ECO)/6_1_fill.odb $@

# Final database, netlist and DEF
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	rm -f $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.odb
	$(ORFS) do-6_report || (test -f $(RESULTS)/6_final.def -a -f $(RESULTS)/6_final.v && \
	    echo "final: the layout report failed, see $(LOGS)/6_report.log; 6_final.def and 6_final.v are written")
else
# Final database, netlist and DEF
final: $(RESULTS)/6_final.def

$(FINAL_STAMP): FORCE $(ECO_STAMP)
	$(STAMP) $@ $(ECO_STAMP)

# The flow's final report writes the database, DEF and netlist first and then
# extracts; its extraction refuses a layout with shorts, which sign-off then
# reports, so a failed report only warns once those files exist.
$(RESULTS)/6_final.def: $(FINAL_STAMP) $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) do-6_report || (test -f $(RESULTS)/6_final.def -a -f $(RESULTS)/6_final.v && \
	    echo "final: the layout report failed, see $(LOGS)/6_report.log; 6_final.def and 6_final.v are written")

endif

# GDS with pin shapes on the pin datatype too
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(ROOT)/flow/gds_pins.py
	$(ORFS) do-gds
	$(PYTHON_KLAYOUT) $(ROOT)/flow/gds_pins.py $@

# Clock tree report over every register and SRAM clock pin, each corner alone
# CLOCK_SPEF_DIR names a folder with the extracted ss_100C_1v60.spef,
# tt_025C_1v80.spef and ff_n40C_1v95.spef, such as sign-off's parasitics;
# without it the wires are estimated from placement.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS ?= slow typical fast
clocks: $(CLOCK_ODB)
	@mkdir -p $(CHECKS)
	for corner in $(CLOCK_CORNERS); do \
	    spef=""; \
	    if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	        case $$corner in slow) name=ss_100C_1v60 ;; typical) name=tt_025C_1v80 ;; *) name=ff_n40C_1v95 ;; esac; \
	        spef=$(CLOCK_SPEF_DIR)/$$name.spef; \
	        test -f $$spef || { echo "clocks: no $$spef"; exit 1; }; \
	    fi; \
	    $(FLOW_ENV) TPCC_ODB=$< TPCC_SPEF=$$spef TPCC_CHECK_MODE=func TPCC_CLOCK_CORNER=$$corner \
	        TPCC_TYPICAL_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_LIB)" \
	        $(ROUTER) $(ROOT)/flow/clock_report.tcl || exit 1; \
	done

# Sign-off configuration and feed points of the stepping
SIGNOFF_NAME := $(if $(filter B0,$(STEPPING)),tpcc_b0,$(if $(filter A1,$(STEPPING)),tpcc_a1,tpcc))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)$(TRIAL)
SIGNOFF_ARGS ?=

# Supply feed points of the sign-off run, at both ends of every met5 strap
# A1 keeps A0's power grid and feed points
POWER_SOURCES := $(ROOT)/signoff/power_sources$(if $(filter B0,$(STEPPING)),_b0).toml
power-sources: $(RESULTS)/6_final.def
	$(PYTHON) $(ROOT)/flow/power_sources.py --def $< --out $(POWER_SOURCES)

# All three steppings from the sources to GDS and their hand-off views, then
# their whole sign-off runs, the project's own checks of each layout and the
# pin comparisons; outside CI. The configurations compare the views with the
# committed ones, so all are built first. A0's and B0's sign-off runs go side
# by side, each in a make of its own with its own folders, and A1's follows:
# three at once ran out of memory on a 47 GB machine (run 050).
# SIGNOFF_ARGS=--record writes each run's main figures to runs/signoff.csv.
signoff:
	status=0; \
	{ $(MAKE) --no-print-directory gds STEPPING=A0 && $(MAKE) --no-print-directory gds STEPPING=B0 && \
	    $(MAKE) --no-print-directory a1-sources && $(MAKE) --no-print-directory gds STEPPING=A1 && \
	    $(MAKE) --no-print-directory handoff-all; } || status=1; \
	$(MAKE) --no-print-directory signoff-stepping STEPPING=A0 > $(BUILD)/signoff-A0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory signoff-stepping STEPPING=B0 > $(BUILD)/signoff-B0.log 2>&1 & b0=$$!; \
	for job in $$a0 $$b0; do wait $$job || status=1; done; \
	$(MAKE) --no-print-directory signoff-stepping STEPPING=A1 > $(BUILD)/signoff-A1.log 2>&1 || status=1; \
	for stepping in A0 B0 A1; do echo "signoff: stepping $$stepping"; grep -E '^SIGNOFF|: (PASS|FAIL)' \
	    $(BUILD)/signoff-$$stepping.log | sed 's/^/    /'; done; \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory lef-pins-a1 || status=1; \
	exit $$status

# Overflow of the global route by floorplan zone and layer, with a heat map,
# copied to doc/images with PUBLISH=1
CONGESTION_PICTURE = tpcc_$(shell echo $(STEPPING) | tr A-Z a-z)_congestion.png
CONGESTION_ODB ?= $(RESULTS)/5_1_grt.odb
CONGESTION_ROUTED_ODB ?= $(RESULTS)/5_3_fillcell.odb
CONGESTION := $(BUILD)/congestion/$(VARIANT)
congestion: $(CONGESTION_ODB)
	$(FLOW_ENV) TPCC_ODB=$(CONGESTION_ODB) TPCC_CONGESTION_DIR=$(CONGESTION)/global $(ROUTER) $(ROOT)/flow/congestion_report.tcl
	$(if $(wildcard $(CONGESTION_ROUTED_ODB)),$(FLOW_ENV) TPCC_ODB=$(CONGESTION_ROUTED_ODB) TPCC_CONGESTION_DIR=$(CONGESTION)/routed $(ROUTER) $(ROOT)/flow/congestion_report.tcl)
	$(PYTHON) $(ROOT)/flow/congestion_report.py --global $(CONGESTION)/global \
	    $(if $(wildcard $(CONGESTION_ROUTED_ODB)),--routed $(CONGESTION)/routed) \
	    --floorplan $(FLOORPLAN)/floorplan.json --csv $(CONGESTION)/zones.csv \
	    --png $(IMAGES)/$(CONGESTION_PICTURE)
	@if [ "$(PUBLISH)" = 1 ]; then mkdir -p $(ROOT)/doc/images && \
	    cp $(IMAGES)/$(CONGESTION_PICTURE) $(ROOT)/doc/images/ && echo "congestion: copied to doc/images"; fi

# Refusal of a database without a global route
congestion-selftest: $(RESULTS)/3_3_place_gp.odb
	$(FLOW_ENV) $(PYTHON) $(ROOT)/tests/checks/test_congestion_report.py --router "$(ROUTER)" --odb $<

# Table of the steppings for the steppings note, from their whole sign-off runs
# A1 gets a column only when RUN_A1 is given
RUN ?=
RUN_A0 ?= $(RUN)
RUN_B0 ?= $(RUN)
RUN_A1 ?=
STEPPINGS_TABLE ?= $(ROOT)/doc/steppings_table.rst
steppings-table:
	@test -n "$(RUN_A0)" -a -n "$(RUN_B0)" || { echo "steppings-table: give RUN, or RUN_A0 and RUN_B0"; exit 1; }
	$(PYTHON) $(ROOT)/flow/stepping_table.py --run-a0 $(RUN_A0) --run-b0 $(RUN_B0) \
	    $(if $(RUN_A1),--run-a1 $(RUN_A1)) --build $(BUILD) --out $(STEPPINGS_TABLE)

# Figures of the integration notes and the hand-off guide, from the whole
# make signoff of run RUN in BUILD (all three steppings)
INTEGRATION_FIGURES ?= $(ROOT)/doc/integration_figures.rst
.PHONY: integration-figures
integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: give RUN, the run that made $(BUILD)"; exit 1; }
	$(PYTHON) $(ROOT)/flow/integration_figures.py --build $(BUILD) --run $(RUN) --out $(INTEGRATION_FIGURES)

# Surviving mutants against the RTL (about 28 minutes; undecided fails)
mutant-proofs: $(VIEWS_LIB)
	$(MUTANTS_RUN)

# A caught mutant that the same job must find to differ
mutant-proofs-selftest: $(VIEWS_LIB)
	$(MUTANTS_RUN) --controls

# Kernel unit test at NTERMS 8 on the power_delay mutant, which must fail, and on the RTL
.PHONY: kernel-mutant
kernel-mutant:
	$(PYTHON) $(ROOT)/tests/mutants/run_caught.py --build $(BUILD)/mutants-tests power_delay

# RLS unit test with the divider checker on the quotient counter mutant, which must fail, and on the RTL
.PHONY: divider-mutant
divider-mutant:
	$(PYTHON) $(ROOT)/tests/mutants/run_caught.py --build $(BUILD)/mutants-tests quotient_counter_unit

# Proof that the divider mutant gives the RLS engine the same reciprocal, and its near mutant that must differ
.PHONY: divider-proof divider-proof-selftest divider-ports
divider-proof:
	$(PYTHON) $(ROOT)/tests/mutants/divider_proof.py --build $(BUILD)/divider-proof
divider-proof-selftest:
	$(PYTHON) $(ROOT)/tests/mutants/divider_proof.py --build $(BUILD)/divider-proof --controls

# Bench on the RTL and the divider mutants side by side, every output port compared
divider-ports:
	$(PYTHON) $(ROOT)/tests/mutants/port_compare.py --build $(BUILD)/port-compare --threads $(THREADS)

# Pin table of the integration notes, from the stepping's final DEF
PIN_TABLE = doc/pins_$(shell echo $(STEPPING) | tr A-Z a-z).rst
pin-table: $(RESULTS)/6_final.def
	$(PYTHON) $(ROOT)/flow/pin_table.py --def $< --out $(ROOT)/$(PIN_TABLE) --stepping $(STEPPING)

# Inputs of the layout flow of both steppings, against a base commit; any
# difference fails
LAYOUT_INPUTS := rtl constraints flow/config.mk flow/route.mk flow/late_change.mk flow/hooks flow/floorplan.py \
    flow/scan_swap.tcl flow/scan_stitch.tcl flow/pdn.tcl flow/eco.tcl flow/eco_procs.tcl flow/eco_func.tcl flow/eco_sizing.tcl flow/late_change.tcl \
    flow/place_read_registers.tcl flow/write_def.tcl flow/gds_pins.py flow/macro_views.py flow/stamp.py \
    flow/port_cells.tcl flow/spare_cells.tcl flow/spare_sites.py flow/handoff_spef.tcl \
    tools/synth.tcl tools/tools.mk tools/keep_logic.tcl
BASE ?=
layout-inputs-diff:
	@test -n "$(BASE)" || { echo "layout-inputs-diff: give BASE, a commit"; exit 1; }
	@cd $(ROOT) && changed=$$(git diff --stat $(BASE) -- $(LAYOUT_INPUTS)); \
	    if [ -n "$$changed" ]; then echo "$$changed"; echo "layout-inputs-diff: FAIL, layout inputs differ from $(BASE)"; exit 1; fi; \
	    echo "layout-inputs-diff: $(words $(LAYOUT_INPUTS)) paths equal to $(BASE): $(LAYOUT_INPUTS)"

# Pin locations of B0 against A0, for the strip of B0's floorplan
PIN_REPORT := $(BUILD)/compare_pins.txt
compare-pins:
	$(PYTHON) $(ROOT)/flow/compare_pins.py $(FLOW_DIR)/results/sky130hd/tpcc/A0/6_final.def \
	    $(FLOW_DIR)/results/sky130hd/tpcc/B0/6_final.def \
	    --strip-um $$($(PYTHON) -c "import json; print(json.load(open('$(FLOW_DIR)/floorplan/B0/floorplan.json'))['strip_um'])") \
	    --report $(PIN_REPORT)

# Pins of both steppings' rebuilt abstracts against a base release's committed ones (BASE=commit)
lef-pins:
	@test -n "$(BASE)" || { echo "lef-pins: give BASE, a commit"; exit 1; }
	status=0; for stepping in A0 B0; do \
	    name=tpcc_$$(echo $$stepping | tr A-Z a-z).lef; \
	    $(PYTHON) $(ROOT)/flow/compare_lef_pins.py --base-commit $(BASE) --path handoff/$$name \
	        --built $(BUILD)/handoff/$$stepping/$$name || status=1; \
	done; exit $$status

# Pins of A1's rebuilt abstract against A0's committed one: a metal-only
# revision keeps every pin
lef-pins-a1:
	$(PYTHON) $(ROOT)/flow/compare_lef_pins.py --base $(ROOT)/handoff/tpcc_a0.lef \
	    --built $(BUILD)/handoff/A1/tpcc_a1.lef

# Sign-off figures and clock trees of the stepping's run RUN against an earlier release
# BEFORE is that release's report.json, BEFORE_CLOCKS its clock reports (slow, typical, fast)
BEFORE_LABEL ?= before
BEFORE_CLOCKS ?=
RELEASE_TABLE ?= $(ROOT)/runs/$(RUN)_release_$(shell echo $(STEPPING) | tr A-Z a-z).rst
release-table:
	@test -n "$(BEFORE)" -a -n "$(RUN)" || { echo "release-table: give BEFORE, a report.json, and RUN"; exit 1; }
	$(PYTHON) $(ROOT)/flow/release_table.py --before $(BEFORE) --after $(SIGNOFF_OUT)/report.json \
	    --before-label "$(BEFORE_LABEL)" --after-label "run $(RUN)" \
	    $(foreach file,$(BEFORE_CLOCKS),--clocks-before $(file)) \
	    $(if $(BEFORE_CLOCKS),$(foreach corner,$(CLOCK_CORNERS),--clocks-after $(CHECKS)/clocks_$(corner).txt)) \
	    --out $(RELEASE_TABLE)

# Slack of the paths that rest on the SRAM's typical-only view (read paths
# and paths into the SRAM pins), mode func at ss and ff, on the stepping's
# sign-off parasitics, for the integration notes (flow/sram_slacks.tcl)
SRAM_SLACK_CORNERS := ss_100C_1v60 ff_n40C_1v95
sram-slacks:
	@mkdir -p $(CHECKS)
	@test -f $(RESULTS)/6_final.odb || { echo "sram-slacks: no $(RESULTS)/6_final.odb"; exit 1; }
	for corner in $(SRAM_SLACK_CORNERS); do \
	    case $$corner in ss_*) libs="$(SLOW_LIB) $(VIEWS_LIB)" ;; *) libs="$(FAST_LIB) $(VIEWS_LIB)" ;; esac; \
	    spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "sram-slacks: no $$spef"; exit 1; }; \
	    SIGNOFF_MODE=func TPCC_ODB=$(RESULTS)/6_final.odb TPCC_LIBS="$$libs" TPCC_SPEF=$$spef TPCC_SDC=$(SDC) \
	        TPCC_SRAM_CELL=$(SRAM) TPCC_SRAM_OUT=$(CHECKS)/sram_slacks_$$corner.txt \
	        $(ROUTER) $(ROOT)/flow/sram_slacks.tcl || exit 1; \
	done

# Worst paths into and out of the register bits that A1 changes, in both
# modes at ss and ff on the stepping's sign-off parasitics; on A0 the same
# registers before the change (flow/a1_paths.tcl)
A1_CHANGES ?= $(A1_DIR)/eco/changes.tsv
a1-paths:
	@mkdir -p $(CHECKS)
	@test -f $(A1_CHANGES) || { echo "a1-paths: no $(A1_CHANGES)"; exit 1; }
	for mode in func shift; do for corner in $(SRAM_SLACK_CORNERS); do \
	    case $$corner in ss_*) libs="$(SLOW_LIB) $(VIEWS_LIB)" ;; *) libs="$(FAST_LIB) $(VIEWS_LIB)" ;; esac; \
	    spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "a1-paths: no $$spef"; exit 1; }; \
	    SIGNOFF_MODE=$$mode TPCC_ODB=$(RESULTS)/6_final.odb TPCC_LIBS="$$libs" TPCC_SPEF=$$spef TPCC_SDC=$(SDC) \
	        TPCC_CHANGES=$(A1_CHANGES) TPCC_PATHS_OUT=$(CHECKS)/a1_paths_$${mode}_$$corner.txt \
	        $(ROUTER) $(ROOT)/flow/a1_paths.tcl || exit 1; \
	done; done

# Parasitics and timing of the flow's extraction against sign-off's (run 042)
CORRELATION := $(BUILD)/correlation/$(VARIANT)
CORRELATION_CORNERS := ss_100C_1v60 ff_n40C_1v95
CORRELATION_MODES := func shift
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)
CORRELATION_LIB_ss_100C_1v60 := $(SLOW_LIB)
CORRELATION_LIB_ff_n40C_1v95 := $(FAST_LIB)
CORRELATION_SPEF_ss_100C_1v60 ?= $(BUILD)/handoff/$(VARIANT)/tpcc_$(shell echo $(STEPPING) | tr A-Z a-z)_ss_100C_1v60.spef
CORRELATION_SPEF_ff_n40C_1v95 ?= $(BUILD)/handoff/$(VARIANT)/tpcc_$(shell echo $(STEPPING) | tr A-Z a-z)_ff_n40C_1v95.spef
CORRELATION_RUNS := $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(mode):$(corner)))

.PHONY: parasitics-correlation
parasitics-correlation:
	@mkdir -p $(CORRELATION)
	$(PYTHON) $(ROOT)/flow/parasitics_correlation.py pins --signoff $(CORRELATION_SIGNOFF) \
	    $(foreach run,$(CORRELATION_RUNS),--run $(run)) --out $(CORRELATION)/pins.txt
	@set -e; for run in $(CORRELATION_RUNS); do \
	    mode=$${run%%:*}; corner=$${run##*:}; \
	    case $$corner in ss_100C_1v60) lib="$(CORRELATION_LIB_ss_100C_1v60)"; spef=$(CORRELATION_SPEF_ss_100C_1v60) ;; \
	        *) lib="$(CORRELATION_LIB_ff_n40C_1v95)"; spef=$(CORRELATION_SPEF_ff_n40C_1v95) ;; esac; \
	    echo "parasitics-correlation: timing $$mode at $$corner on $$spef"; \
	    $(FLOW_ENV) SIGNOFF_MODE=$$mode TPCC_ODB=$(RESULTS)/6_final.odb TPCC_LIBS="$$lib $(VIEWS_LIB)" TPCC_SPEF=$$spef \
	        TPCC_SDC=$(SDC) TPCC_SLEW_PINS=$(CORRELATION)/pins.txt TPCC_CORRELATION_OUT=$(CORRELATION)/$${mode}_$$corner.tsv \
	        $(ROUTER) $(ROOT)/flow/timing_correlation.tcl > $(CORRELATION)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(CORRELATION)/$${mode}_$$corner.log; exit 1; }; \
	done
	$(PYTHON) $(ROOT)/flow/parasitics_correlation.py compare --label $(STEPPING) --def $(RESULTS)/6_final.def \
	    $(foreach corner,$(CORRELATION_CORNERS),--spef $(corner)=$(CORRELATION_SPEF_$(corner)):$(CORRELATION_SIGNOFF)/parasitics/$(corner).spef) \
	    --signoff $(CORRELATION_SIGNOFF) \
	    $(foreach run,$(CORRELATION_RUNS),--timing $(run)=$(CORRELATION)/$(subst :,_,$(run)).tsv) \
	    --out $(CORRELATION)/correlation.rst

# One stepping to GDS, with its whole sign-off run
signoff-stepping: $(RESULTS)/6_final.gds
	$(PYTHON) $(ROOT)/flow/power_sources.py --def $(RESULTS)/6_final.def --out $(BUILD)/power_sources_$(VARIANT).toml
	cmp $(BUILD)/power_sources_$(VARIANT).toml $(POWER_SOURCES) || \
	    (echo "signoff: the committed feed points differ from the layout; run make power-sources"; exit 1)
	$(if $(filter A1,$(STEPPING)),,$(MAKE) fpcheck)
	$(MAKE) fpcheck-final
	$(MAKE) four-state $(if $(filter A1,$(STEPPING)),FOURSTATE_RTL="$(A1_RTL)")
	$(MAKE) scan-shift
	$(MAKE) handoff
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) clocks CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	    $(MAKE) check-views || status=1; \
	    $(MAKE) parasitics-correlation || status=1; \
	    exit $$status

# Timing of the placed design in both modes
timing: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	for mode in func shift; do \
	    $(FLOW_ENV) TPCC_ODB=$< TPCC_CHECK_MODE=$$mode $(ROUTER) $(ROOT)/flow/report_timing.tcl || exit 1; \
	done

# Picture of the placed layout, copied to doc/images with PUBLISH=1
PICTURE = tpcc_$(shell echo $(STEPPING) | tr A-Z a-z)_placed.png
picture: $(RESULTS)/3_place.def
	@mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen TPCC_DEF=$< TPCC_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF)" \
	    TPCC_IMAGE=$(IMAGES)/$(PICTURE) openroad -exit -no_init $(ROOT)/flow/picture.tcl
	@if [ "$(PUBLISH)" = 1 ]; then mkdir -p $(ROOT)/doc/images && \
	    cp $(IMAGES)/$(PICTURE) $(ROOT)/doc/images/ && echo "picture: copied to doc/images"; fi

# Picture of the routed layout, copied to doc/images with PUBLISH=1
ROUTED_PICTURE = tpcc_$(shell echo $(STEPPING) | tr A-Z a-z)_routed.png
routed-picture: $(RESULTS)/6_final.def
	@mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen TPCC_DEF=$< TPCC_ROUTED=1 TPCC_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF)" \
	    TPCC_IMAGE=$(IMAGES)/$(ROUTED_PICTURE) openroad -exit -no_init $(ROOT)/flow/picture.tcl
	@if [ "$(PUBLISH)" = 1 ]; then mkdir -p $(ROOT)/doc/images && \
	    cp $(IMAGES)/$(ROUTED_PICTURE) $(ROOT)/doc/images/ && echo "picture: copied to doc/images"; fi

# Picture of stepping A1's change: rewired nets, used spares and changed
# registers over the whole die and around the change, copied with PUBLISH=1
a1-picture: $(RESULTS)/6_final.def
	@test "$(STEPPING)" = A1 || { echo "a1-picture: give STEPPING=A1"; exit 1; }
	@mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen TPCC_DEF=$< TPCC_LEFS="$(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF)" \
	    TPCC_NETS=$(A1_DIR)/eco$(TRIAL)/nets.txt TPCC_BITS=$(A1_DIR)/eco$(TRIAL)/bits.tsv \
	    TPCC_IMAGE=$(IMAGES)/tpcc_a1_eco.png TPCC_ZOOM_IMAGE=$(IMAGES)/tpcc_a1_eco_zoom.png \
	    openroad -gui -no_init $(ROOT)/flow/a1_picture.tcl
	@if [ "$(PUBLISH)" = 1 ]; then mkdir -p $(ROOT)/doc/images && \
	    cp $(IMAGES)/tpcc_a1_eco.png $(IMAGES)/tpcc_a1_eco_zoom.png $(ROOT)/doc/images/ && \
	    echo "a1-picture: copied to doc/images"; fi

# Flow checks for CI, through global placement
ci-flow: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CHECKS)
	for mode in func shift; do \
	    $(FLOW_ENV) TPCC_ODB=$< TPCC_CHECK_MODE=$$mode TPCC_CHECK_MODES="func shift" \
	        $(ROUTER) $(ROOT)/flow/ci_checks.tcl || exit 1; \
	done

$(RESULTS)/3_3_place_gp.def: $(RESULTS)/3_3_place_gp.odb
	$(FLOW_ENV) TPCC_ODB=$< TPCC_DEF=$@ $(ROUTER) $(ROOT)/flow/write_def.tcl

# Constraints and taps of the globally placed design, by sign-off
ci-early: $(RESULTS)/3_3_place_gp.def
	cd $(ROOT) && signoff run signoff/tpcc.toml --early $<

# Sign-off checks of the sources
ci-signoff:
	cd $(ROOT) && signoff run signoff/tpcc.toml --only lock,design,bench,coverage,mutants

# Sign-off checks of stepping A1's patched sources
ci-signoff-a1: a1-sources
	cd $(ROOT) && signoff run signoff/tpcc_a1.toml --only lock,design,bench --out $(BUILD)/signoff/tpcc_a1_ci

# Unit tests of each block against its model, and the model's own checks
UNIT_TESTS := tests/unit/symwin/test_symwin.py tests/unit/shaper/run.py tests/unit/mpk/run_mpk.py \
    tests/unit/nco/run_nco.py tests/unit/rls/run_rls.py tests/unit/ring/run.py tests/model/run_model_checks.py

unit-tests:
	@set -e; for test in $(UNIT_TESTS); do echo "unit-tests: $$test"; $(PYTHON) $(ROOT)/$$test; done

# Floorplan and scan targets of the globally placed design
ci-fpcheck: $(RESULTS)/3_3_place_gp.def
	$(PYTHON) $(ROOT)/flow/check_floorplan.py --def $< --plan $(FLOORPLAN)/floorplan.json \
	    --config $(ROOT)/flow/config.mk --lef $(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF)

# Everything that CI runs
ci: unit-tests test-checks ci-signoff ci-signoff-a1 ci-flow ci-fpcheck ci-scan four-state four-state-selftest equiv ci-early

# Scan shift of the globally placed netlist, whose chains are stitched
ci-scan: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) scan-netlist SCAN_ODB=$<
	$(MAKE) scan-shift-selftest SCAN_NETLIST=$(SCAN_DIR)/3_3_place_gp.v

# Constraints and taps of the placed design, by sign-off
early: $(RESULTS)/3_place.def
	cd $(ROOT) && signoff run signoff/tpcc.toml --early $<

# Floorplan and scan targets of the placed design
fpcheck: $(RESULTS)/3_place.def
	$(PYTHON) $(ROOT)/flow/check_floorplan.py --def $< --plan $(FLOORPLAN)/floorplan.json \
	    --config $(ROOT)/flow/config.mk --lef $(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF) \
	    $(if $(filter B0,$(STEPPING)),--reference-def $(FLOW_DIR)/results/sky130hd/tpcc/A0$(A0_TRIAL)/3_place.def)

# Floorplan, scan, port cell and spare targets of the final layout
fpcheck-final: $(RESULTS)/6_final.def
	$(PYTHON) $(ROOT)/flow/check_floorplan.py --def $< --plan $(FLOORPLAN)/floorplan.json \
	    --config $(ROOT)/flow/config.mk --lef $(TECH_LEF) $(CELL_LEF) $(VIEWS_LEF) \
	    $(if $(filter B0,$(STEPPING)),--reference-def $(FLOW_DIR)/results/sky130hd/tpcc/A0$(A0_TRIAL)/6_final.def) \
	    $(if $(filter A1,$(STEPPING)),--used-spares $(A1_DIR)/eco$(TRIAL)/bits.tsv)

# Equivalence of the last CI netlist with the RTL
equiv: $(RESULTS)/3_3_place_gp.odb
	EQUIV_PARAMETERS="NTERMS=$(NTERMS)" $(EQUIV) $(FLOW_DIR)/equiv/$(VARIANT) $< $(SYNTH_DIR)/stages "$(SLOW_LIB) $(VIEWS_LIB)" $(RTL)

# Bad-input test of the floorplan check
test-checks:
	$(PYTHON) $(ROOT)/tests/checks/test_check_floorplan.py
	$(PYTHON) $(ROOT)/tests/checks/test_compare_pins.py
	$(PYTHON) $(ROOT)/tests/checks/test_pin_table.py
	$(PYTHON) $(ROOT)/tests/checks/test_signoff_excerpt.py
	$(PYTHON) $(ROOT)/tests/checks/test_congestion_report.py
	$(PYTHON) $(ROOT)/tests/checks/test_compare_lef_pins.py
	$(PYTHON) $(ROOT)/tests/checks/test_release_table.py
	$(PYTHON) $(ROOT)/tests/checks/test_divider_proof.py
	$(PYTHON) $(ROOT)/tests/checks/test_port_compare.py
	$(PYTHON) $(ROOT)/tests/checks/test_parasitics_correlation.py
	$(PYTHON) $(ROOT)/tests/checks/test_check_views.py
	$(PYTHON) $(ROOT)/tests/checks/test_stepping_table.py
	$(PYTHON) $(ROOT)/tests/checks/test_integration_figures.py
	$(PYTHON) $(ROOT)/tests/checks/test_a1_splice.py
	$(PYTHON) $(ROOT)/tests/checks/test_a1_retimed.py
