include = ["signoff/tpcc.limits.toml", "signoff/power_sources.toml"]
design = "build/a1/design.json"

# Stepping A1: A0's final layout with the tuned loop gains as reset values,
# made in the wiring layers alone: bits whose reset values rise and fall
# trade flops, and the bit left over uses A0's spare cells. The layers named
# under layers are held unchanged; li1 to met4 with their contacts and vias
# may change.
[frozen]
start = "build/flow/results/sky130hd/tpcc/A0/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "A1 is a metal-only revision of A0: the cells, their places and the fill stay, and only the changed nets are routed again, on li1 to met3; their old wires on via3 and met4 go with the rest of each changed net and nothing is drawn there, so met5 and via4 are the wiring layers held exactly"

# A metal-only revision adds no cell: the changed bits use A0's flops and
# spare cells
[[goal]]
figure = "cells_added"
max = 0

# No cell is taken away: the base layers of A0 are kept
[[goal]]
figure = "cells_removed"
max = 0

# No cell moves: A0's placement is kept
[[goal]]
figure = "cells_moved"
max = 0

# No cell changes its size: a new size would change the base layers
[[goal]]
figure = "cells_resized"
max = 0

# The nets whose wiring changes: the 34 that the patch needs, as the ECO
# stage lists them (for each of the 6 pairs of bits that trade flops their
# two data nets and two output nets, 24, and the nets of 4 scan buffers
# whose scan data pins follow their flops; for the bit left on spare gates
# its data and output nets split around them, 4, and its cluster's 2 tie
# nets), the 1 that it removes (a scan buffer's net left without a load),
# and the 17 of the 60 nets released around pins connected anew whose wires
# the router moved to reach those pins
[[goal]]
figure = "nets_rerouted"
max = 52

[files]
synth = "build/a1/synth/tpcc.v"
def = "build/flow/results/sky130hd/tpcc/A1/6_final.def"
gds = "build/flow/results/sky130hd/tpcc/A1/6_final.gds"

# Functional mode and scan shift, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tpcc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpcc.sdc"]

# Window SRAM: the flow's run-time LEF adds antenna gate areas to the input
# pins; the behavioural model is the project's own, without access messages
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["u_win.g_bank*.u_sram.u_macro/addr0*", "u_win.g_bank*.u_sram.u_macro/addr1*", "u_win.g_bank*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; the SDC holds them to 1.5 ns"

# Crossings between clk and ring_clk (interface document, Register copies)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.refresh_ack", "u_ring.u_node.write_req", "u_ring.u_regs.refresh_req", "u_ring.u_regs.write_ack"]
reason = "toggle request and acknowledge of register writes and copy refreshes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.hold_addr", "u_ring.u_node.hold_data", "u_ring.u_regs.refresh_addr", "u_ring.u_regs.refresh_data", "u_ring.u_regs.refresh_seq"]
reason = "held words, stable from their request toggle until its acknowledge, loaded only on the synchronized toggle"

# Resets in functional mode (interface document, Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.sync", "u_rst_ring.sync"]
modes = ["func"]
reason = "each domain's reset reaches the other domain only through a synchronizer there, on assertion and release"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it released while it shifts"

# Hand-off views of A1, rebuilt by make handoff from its final layout
[[rebuilt]]
committed = "handoff/tpcc_a1.lef"
built = "build/handoff/A1/tpcc_a1.lef"

[[rebuilt]]
committed = "handoff/tpcc_a1_*_func.lib"
built = "build/handoff/A1/tpcc_a1_*_func.lib"

[[rebuilt]]
committed = "handoff/tpcc_a1_*_shift.lib"
built = "build/handoff/A1/tpcc_a1_*_shift.lib"

[[rebuilt]]
committed = "handoff/tpcc_a1_exceptions.rst"
built = "build/handoff/A1/tpcc_a1_exceptions.rst"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions: code that no input of tpcc reaches
# The register bits that trade flops in A1's metal-only change (the rows of
# kind "flop" in the ECO stage's table, build/a1/eco/bits.tsv): each is held
# by the flop that bears its partner's name in A0, so the comparison with
# the RTL matches them by their logic rather than by name. The bit that
# keeps its flop (cfg_dll_kp[2], on spare inverters) is matched by name.
[[retimed]]
registers = [
    "u_ring.u_regs.cfg_car_ki[0]", "u_ring.u_regs.cfg_car_ki[1]", "u_ring.u_regs.cfg_car_ki[2]",
    "u_ring.u_regs.cfg_car_ki[3]", "u_ring.u_regs.cfg_car_ki[4]", "u_ring.u_regs.cfg_car_kp[2]",
    "u_ring.u_regs.cfg_car_kp[3]", "u_ring.u_regs.cfg_dll_ki[2]", "u_ring.u_regs.cfg_dll_ki[3]",
    "u_ring.u_regs.cfg_dll_ki[4]", "u_ring.u_regs.cfg_dll_kp[0]", "u_ring.u_regs.cfg_dll_kp[3]",
]
reason = "A1 makes its reset changes by trading flops between register bits whose reset values rise and fall; each of these bits is held by the flop that bears another bit's name in A0's layout, and no flop of its own name holds it"

[[coverage.exclude]]
module = "tpcc_ring_regs"
text = ["default: sweep_value = 32'd0;"]
reason = "the refresh sweep goes from 0x25 straight to 0x30 and never visits an address without a copy, so the zero defaults of the sweep multiplexer are never selected"

[[coverage.exclude]]
module = "tpcc_rls"
text = ["lam <= (cfg_rls_lambda < 4'd4)"]
reason = "the register file stores RLS_LAMBDA already held to 4 to 12, so the engine's own clamp of cfg_rls_lambda never acts inside tpcc"
