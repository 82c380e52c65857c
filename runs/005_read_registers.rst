005 Read registers at their pins
================================

The stitcher now marks its ``scan_out`` gates do-not-touch, and after global
placement each read register is moved under or over its own SRAM data pin
before the chains are stitched. The netlist and outline were those of run 003.

Results
-------

The floorplan check passed with no finding, the chains included (1,038 flops
in chain 0 and 1,885 in each of chains 1 to 7, every one ending on its
``test_mode`` gate). Timing improved again, func WNS +0.243 ns and shift WNS
+2.724 ns, with hold at +0.105 ns.

Only 126 of the 256 read registers were moved, and 104 ``dout1`` pins still
drove more than 27.6 fF. The timing-driven global placement had put a repair
buffer between the other 130 pins and their registers::

    u_win.g_bank\[0\].u_sram.u_macro 0 : {rebuffer6037 A sky130_fd_sc_hd__buf_2}

Fix
---

``flow/place_read_registers.tcl`` now moves such a buffer to the pin and the
register two rows further out (run 006).
