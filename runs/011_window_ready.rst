011 Window ready from its register
==================================

The window unit now drives ``sym_tready`` straight from its ``ready``
register, which the core reset clears, instead of masking it with the reset.
The flow of run 009 was run again on that RTL with ``make synth``,
``make place``, ``make timing`` and the checks.

Synthesis now keeps the test bypass of both reset synchronizers under their
own instance names, so the rule of run 009 found nothing to add::

    floorplan: 0 reset bypass gates join region u_ring

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 011
   * - Cells after synthesis
     - 63,063
     - 63,035
   * - Cell area with scan
     - 0.734 mm2
     - 0.734 mm2
   * - func WNS
     - +0.342 ns
     - +0.434 ns
   * - func TNS
     - 0.0 ns
     - 0.0 ns
   * - shift WNS
     - +2.069 ns
     - +6.120 ns
   * - Hold WNS func / shift (fast corner, ideal clocks)
     - +0.076 / +0.147 ns
     - +0.064 / +0.109 ns
   * - ``u_rst_core.sync`` to ``sym_tready``
     - +1.077 ns
     - +4.144 ns
   * - Placed cells without taps
     - 71,676
     - 69,997
   * - Placed utilization of the A0 free area
     - 45.9%
     - 46.1%
   * - Global placement overflow
     - 0.098
     - 0.093
   * - Nets ahead of set or reset pins at risk from crosstalk (RSZ-9971)
     - 103
     - 30

The worst func endpoint of each unit::

    +0.434  u_rls.u_mac.u_imag_real.low_middle[0]/Q -> u_rls.u_mac.u_imag_real.p[51]/D
    +0.524  u_mpk.mpk_y[5]/Q                        -> u_nco.u_rot_i.low_part[20]/D
    +0.525  unit_ph[1]/Q                            -> u_shp.u_dll.u_detector.low_product[16]/D
    +0.565  u_mpk.active[4]/Q                       -> u_mpk.u_kernel.a_high[0][21]/D
    +0.745  u_win.fetch_word[0]/Q                   -> u_win.distance[27]/D
    +6.120  u_ring.u_node.hold_addr[2]/Q            -> u_ring.u_regs.cfg_car_freq[30]/D

``make fpcheck`` (utilization 0.461, chains of 966 and 1,634 flops),
``make ci-flow``, ``make equiv`` and ``make ci-early`` passed.
The outline, regions and pins are those of run 008, with region densities at
B0 of 0.59 to 0.60 and 0.25 for the window channels.
