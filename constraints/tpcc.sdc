# Tanganyika-PCC constraints

# Mode selection
# Sign-off names the mode in SIGNOFF_MODE. The layout flow sets TPCC_MODE=layout,
# which is mode func with test_mode and scan_en left free (see Test ports).
# test_mode has no delay there, because it is static in every sign-off mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TPCC_MODE)]} {
    set mode $::env(TPCC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "tpcc.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 13.333
}
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test ports
# Mode func holds both test inputs at their functional value. Mode shift holds
# only test_mode, so shift, capture and the scan_en tree are all timed.
if {$mode eq "func"} {
    # Case analysis: test_mode is 0 in normal operation (interface document, Ports).
    set_case_analysis 0 [get_ports test_mode]
    # Case analysis: scan_en is 0 in normal operation (interface document, Ports).
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Case analysis: scan test runs with test_mode at 1 (interface document, Ports).
    set_case_analysis 1 [get_ports test_mode]
}

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its arcs get
# twice the cell derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Received samples
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$core_outside -max 5.3 $rx_inputs
set_input_delay {*}$core_outside -min 0.0 $rx_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rx_tready]

# Transmit symbols
set sym_inputs [get_ports {sym_tdata[*] sym_tvalid}]
set_input_delay {*}$core_outside -max 6.7 $sym_inputs
set_input_delay {*}$core_outside -min 0.0 $sym_inputs
set_output_delay {*}$core_outside -max 6.7 [get_ports sym_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sym_tready]

# Cancelled samples
set can_outputs [get_ports {can_tdata[*] can_tvalid}]
set_output_delay {*}$core_outside -max 6.0 $can_outputs
set_output_delay {*}$core_outside -min 0.0 $can_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan interface
# Chain 0 holds the ring_clk flops and chains 1 to 7 the clk flops, so each
# scan bit is timed against its own chain's clock. The scan ports have no
# budget in mode func, where scan_en is held at 0, and are timed in mode shift.
# Mode layout keeps the shift share of the period (18 of 40 ns), so that the
# router buffers scan_en and repairs shift hold.
if {$mode ne "func"} {
    if {$mode eq "shift"} {
        set scan_budget 18.0
    } else {
        set scan_budget [expr {$clk_period * 18.0 / 40.0}]
    }
    set ring_scan_in [get_ports {scan_in[0]}]
    set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set ring_scan_out [get_ports {scan_out[0]}]
    set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay {*}$ring_outside -max $scan_budget $ring_scan_in
    set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
    set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
    set_input_delay {*}$core_outside -min 0.0 $core_scan_in
    set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_out
    set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out
    set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
    set_output_delay {*}$core_outside -min 0.0 $core_scan_out

    # Enable, read by both domains
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
}

# Exception: in mode func, with scan_en held at 0, the scan inputs reach only
# scan data pins that the flops never select. They are bounded at one clk
# period like asynchronous inputs, without a hold check.
if {$mode eq "func"} {
    set scan_inputs [get_ports {scan_in[*]}]
    set_max_delay $clk_period -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
}

# Asynchronous resets
# Exception: rst_n and ring_rst_n are asserted asynchronously and released
# through tpcc_rstsync (interface document, Resets). The release is timed as
# recovery and removal from the synchronizer, so only the paths from the ports
# are bounded here, at one clk period of the mode, and have no hold check. In
# mode shift the synchronizers are bypassed and the ports reach every flop and
# the ready outputs directly.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# Exception: clk and ring_clk are asynchronous (interface document, Ports).
# Every path between their registers ends on a tpcc_sync first stage or on
# data that a toggle handshake holds steady for two cycles of the receiving
# clock, which the crossings check of sign-off proves by structure. The bound
# of one clk period keeps the data ahead of its qualifying toggle, and there is
# no hold relation between the clocks.
# In the sign-off modes the bound runs from register to register, so that the
# scan ports keep their own budgets in mode shift. In mode layout the free
# scan_en crosses as well, so the setup bound covers the whole clocks, while
# the hold exception stays from register to register: scan_en is then held
# against both clocks' registers, as in mode shift, and the flow repairs it.
set core_regs [all_registers -clock clk]
set ring_regs [all_registers -clock ring_clk]
if {$mode eq "layout"} {
    set core_side [get_clocks clk]
    set ring_side [get_clocks ring_clk]
} else {
    set core_side $core_regs
    set ring_side $ring_regs
}
set_max_delay 13.333 -ignore_clock_latency -from $core_side -to $ring_side
set_max_delay 13.333 -ignore_clock_latency -from $ring_side -to $core_side
set_false_path -hold -from $core_regs -to $ring_regs
set_false_path -hold -from $ring_regs -to $core_regs

# Slew limit
# The SRAM view sets 0.04 ns on its address and mask pins, which no cell meets.
# Those pins are held to this limit instead, the same as the cell library's own.
set_max_transition 1.5 [current_design]
