include = ["signoff/tpcc.limits.toml", "signoff/power_sources_b0.toml"]
design = "design.json"

# Stepping B0: A0's final layout on a die narrowed at the east edge
[frozen]
start = "build/flow/results/sky130hd/tpcc/A0/6_final.def"
keep = ["logic", "ports", "pin_order"]
reason = "B0 is a late change on A0's final database: the logic and scan chains stay, while buffers, sizes, placement, the clock tree, pin shapes and the outline are redone for the narrower die"

[[goal]]
figure = "die_area_um2"
max = 3903304

[files]
synth = "build/synth/tpcc.v"
def = "build/flow/results/sky130hd/tpcc/B0/6_final.def"
gds = "build/flow/results/sky130hd/tpcc/B0/6_final.gds"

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

# Hand-off views of both steppings, rebuilt by make handoff from the final
# layouts: the abstracts, the timing models of each corner and mode, and the
# bounds of the exception ports
[[rebuilt]]
committed = "handoff/tpcc_a0.lef"
built = "build/handoff/A0/tpcc_a0.lef"

[[rebuilt]]
committed = "handoff/tpcc_a0_*_func.lib"
built = "build/handoff/A0/tpcc_a0_*_func.lib"

[[rebuilt]]
committed = "handoff/tpcc_a0_*_shift.lib"
built = "build/handoff/A0/tpcc_a0_*_shift.lib"

[[rebuilt]]
committed = "handoff/tpcc_a0_exceptions.rst"
built = "build/handoff/A0/tpcc_a0_exceptions.rst"

[[rebuilt]]
committed = "handoff/tpcc_b0.lef"
built = "build/handoff/B0/tpcc_b0.lef"

[[rebuilt]]
committed = "handoff/tpcc_b0_*_func.lib"
built = "build/handoff/B0/tpcc_b0_*_func.lib"

[[rebuilt]]
committed = "handoff/tpcc_b0_*_shift.lib"
built = "build/handoff/B0/tpcc_b0_*_shift.lib"

[[rebuilt]]
committed = "handoff/tpcc_b0_exceptions.rst"
built = "build/handoff/B0/tpcc_b0_exceptions.rst"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions: code that no input of tpcc reaches
[[coverage.exclude]]
module = "tpcc_ring_regs"
text = ["default: sweep_value = 32'd0;"]
reason = "the refresh sweep goes from 0x25 straight to 0x30 and never visits an address without a copy, so the zero defaults of the sweep multiplexer are never selected"

[[coverage.exclude]]
module = "tpcc_rls"
text = ["lam <= (cfg_rls_lambda < 4'd4)"]
reason = "the register file stores RLS_LAMBDA already held to 4 to 12, so the engine's own clamp of cfg_rls_lambda never acts inside tpcc"
