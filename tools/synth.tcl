# Synthesis of tpcc

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow Liberty goes first because it sets the units. The SRAM view goes last.
read_liberty $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Register handling
# Keep every register of the text, also constant and equal ones, so that the
# sign-off comparison with the RTL pairs registers by name. Hold each register
# at the polarity of the text for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top tpcc -unit_per_file {*}$parameters {*}$::env(SYNTH_RTL)
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $::env(SYNTH_OUT)/stages

# Results
report_results
report_results > $::env(SYNTH_OUT)/results.txt
report_estimate > $::env(SYNTH_OUT)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.txt
write_netlist -flat -paths $::env(SYNTH_OUT)/tpcc.v
