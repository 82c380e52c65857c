008 Outline from the aspect target
==================================

The RTL was synthesized again at ``NTERMS`` = 6, now with a copy of the slot
phase for each unit (``unit_ph[4:0]`` in ``rtl/tpcc.sv``). The floorplan
generator no longer takes the core width from the macro array. It derives the
outline from the measured cell area as follows:

* free area F = cell area with scan / 0.43, core area A = F + the eight macro
  footprints
* A0 core width W = sqrt(1.5 A) and height H = A / W, on the site and row grid
* strip s = 0.1 F / H, B0 core width = W - s

The width of the macro array (15 + 3 x 683.1 + 2c + 15 um) is now a minimum
for the B0 core, and the generator fails when the B0 core is narrower or when
the A0 aspect leaves 1.45 to 1.6. The pending-list row that turned an aspect
miss into a warning is gone. The macros stay in the north-west corner, so the
extra width and height go to the east gap and the south band.

The south-east slot alone cannot hold the datapath at 60% any more, because
the south band grows less than the east gap. ``u_mpk``, the last of the three
datapath regions from west to east, therefore also takes the east gap beside
the third macro column, and ``u_nco`` moved between ``u_shp`` and ``u_mpk``.
The run then went through ``make place``, ``make timing`` and the checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (trial outline)
     - Run 008
   * - Cells after synthesis
     - 70,216
     - 63,063
   * - Flops
     - 14,232
     - 12,403
   * - Cell area with scan
     - 0.828 mm2
     - 0.734 mm2
   * - A0 core
     - 2,283.9 x 1,841.4 um
     - 2,444.44 x 1,632.0 um
   * - A0 aspect
     - 1.24
     - 1.498
   * - Utilization A0 / B0 (planned)
     - 42.9% / 47.7%
     - 42.9% / 47.6%
   * - Largest region density at B0
     - 0.86
     - 0.60
   * - Global placement overflow
     - 0.097
     - 0.098
   * - func WNS
     - -0.439 ns
     - -0.789 ns
   * - func TNS
     - -8.9 ns
     - -10.3 ns
   * - shift WNS
     - +1.867 ns
     - +4.654 ns
   * - Hold WNS (fast corner, ideal clocks)
     - +0.104 ns
     - +0.053 ns

``make ci-flow``, ``make fpcheck`` (utilization 0.466 placed, chains of 966
``ring_clk`` flops and 1,633 or 1,634 ``clk`` flops), ``make test-checks``
(16 passed), ``make equiv`` and ``make ci-early`` passed.

The worst func endpoint of each unit was::

    -0.789  u_rst_core.sync/Q           -> sym_tready (port)
    -0.528  unit_ph[1]/Q                -> u_shp.u_fir.group_sum[0][0][20]/D
    -0.362  u_rls.u_mac.op_b_im[18]/Q   -> u_rls.u_mac.u_imag_imag.high_high[20]/D
    -0.097  u_nco.res_i[5]/Q            -> u_nco.u_der_i.low_part[18]/D
    +0.039  u_mpk.previous[0][3]/Q      -> u_mpk.u_kernel.a_low[3][25]/D
    +0.225  u_win.read_index[2]/Q       -> u_win.fill[29]/D

Diagnosis
---------

The worst path leaves the core reset synchronizer in the south-east corner,
crosses to the test bypass multiplexer at (24, 1156) um in the north-west, and
returns to ``sym_tready`` on the north edge. Synthesis moved the bypass of
``tpcc_rstsync`` into the top level as ``_1243_``, so it matched no region and
the placer put it where the reset loads pulled it. The port is reached at all
because ``rtl/tpcc_symwin.sv`` masks ``win_sym_tready`` with the core reset
(``assign win_sym_tready = ready & rst_n``), a path from a reset to an output
without a register.

``unit_ph[1]`` still drives 1,610 pins inside ``u_shp``. It selects I or Q for
the whole span (``span_rail`` in ``rtl/tpcc_shaper.sv``) in the same cycle as
the CSD adder tree behind it, so its 4.8 ns of buffer tree add to 8.4 ns of
logic. ``unit_ph[3]`` drives 1,284 pins in ``u_nco`` and ``unit_ph[2]`` 836 in
``u_mpk``. The copies at the top removed the shared net but not the fan-out.

Fix
---

The generated floorplan script adds every unnamed gate that a reset
synchronizer drives to the ring node's region (run 009). In the RTL,
``sym_tready`` and ``rx_tready`` now come from registers, which removes the
reset path (run 011). The fan-out of the slot phase inside ``u_shp`` remains,
with +0.525 ns of slack in run 011.
