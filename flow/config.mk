# Layout settings for tpcc

# The top-level Makefile sets TPCC_ROOT, TPCC_NETLIST, TPCC_VIEWS and
# TPCC_FLOORPLAN, the last for the stepping in TPCC_STEPPING.

# Design
export DESIGN_NAME = tpcc
export DESIGN_NICKNAME = tpcc
export PLATFORM = sky130hd
export FLOW_VARIANT = $(or $(TPCC_VARIANT),$(TPCC_STEPPING))
export SYNTH_NETLIST_FILES = $(TPCC_NETLIST)
export SDC_FILE = $(TPCC_ROOT)/constraints/tpcc.sdc
export TPCC_SDC = $(SDC_FILE)
export TPCC_MODE = layout
export NUM_CORES = 8

# Libraries and corners
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(TPCC_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(TPCC_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Floorplan
include $(TPCC_FLOORPLAN)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TPCC_FLOORPLAN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TPCC_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(TPCC_ROOT)/flow/pdn.tcl
export POST_TAPCELL_TCL = $(TPCC_ROOT)/flow/hooks/post_tapcell.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# The flow's port buffering is left out: flow/port_cells.tcl puts one cell on
# every port at its pin before global placement.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TPCC_ROOT)/flow/hooks/pre_global_place.tcl
# Routability-driven placement swells cells until the routes it foresees fill
# 90% of the tracks, not all of them: with every track given to the global
# router, the first route still overflowed by 201 tracks in the channels
# between the SRAM rows (runs/043).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(TPCC_ROOT)/flow/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TPCC_ROOT)/flow/hooks/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(TPCC_ROOT)/flow/hooks/post_detail_place.tcl

# Clock tree, routing and finishing
include $(TPCC_ROOT)/flow/route.mk
