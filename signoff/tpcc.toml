include = "signoff/tpcc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tpcc.v"
def = "build/flow/results/sky130hd/tpcc/A0/3_place.def"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
