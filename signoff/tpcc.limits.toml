# Tanganyika-PCC limits

kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the planned 38,000
cells = 76000

[limits]
ir_drop_pct = 3

# SRAM power for static IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5

# Signals on met1 to met4, supply straps on met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Received samples, front end on the west edge
[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Transmit symbols, DRAM side across the die
[[timing.port]]
name = ["sym_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Cancelled samples to the demodulator
[[timing.port]]
name = ["can_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 18.0]

# Scan interface, a 25 MHz neighbour like the ring
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 18.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Sustained workload throughput, from FIGURE throughput_msps
[[goal]]
figure = "bench_throughput_msps"
min = 37.5

# Outline fixed at RTL freeze, 43% starting utilization at about 3:2
[[goal]]
figure = "die_area_um2"
max = 4076000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6
