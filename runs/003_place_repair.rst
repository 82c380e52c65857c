003 Placement with timing repair
================================

Run 002 was repeated with the fixes it names, on a newer RTL snapshot of
70,216 cells and 14,232 flops (0.828 mm2 of cells with scan, trial core
2,283.9 x 1,841.4 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS before
     - WNS after
     - TNS after
   * - func
     - -8.292 ns
     - -0.817 ns
     - -23.6 ns
   * - shift
     - -6.153 ns
     - -0.359 ns
     - -0.4 ns

The reset tree left the list of failing paths. The worst func endpoints were
now arithmetic inside the units::

    -0.817  u_rls.u_mac.op_b_re[18]/Q   -> u_rls.u_mac.u_real_real.low_high[21]/D
    -0.633  u_shp.u_farrow.fall_k1[0]/Q -> u_shp.u_farrow.linear_k2[16]/D
    -0.533  slot_ph/Q                   -> u_shp.u_fir.group_sum[1][2][20]/D
    -0.483  u_mpk.active[43]/Q          -> u_mpk.u_kernel.a_high[1][26]/D

Diagnosis
---------

The single shift failure ran from ``rst_n`` through the synchronizer bypass to
``sym_tready``. In mode shift the reset ports reach the ready outputs without
a register, and the bound of 13.333 ns less the 6.7 ns output budget was too
short for a path across the die at 40 ns.

The electrical report showed the SRAM read data pins (``dout1``, limit
27.6 fF) loaded with up to 50 fF in banks 0 and 2, because nothing kept the
read registers beside the pins.

Fixes
-----

* The reset ports are bounded at one ``clk`` period of the mode, 13.333 ns in
  func and 40 ns in shift.
* Each bank gets a region for its read registers, a strip 20 um deep along the
  read pins of its macro.
