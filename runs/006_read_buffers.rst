006 Repair buffers at the read pins
===================================

Run 005 was repeated with the read-pin buffers placed at their pins.

Results
-------

All 256 ``dout1`` pins are now served from beside the pin, and the electrical
report of the placed design lists none of them over the 27.6 fF limit
(104 before). ``make ci-flow`` and ``make fpcheck`` pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - func WNS
     - +0.243 ns
     - -0.439 ns
   * - func TNS
     - 0.0 ns
     - -8.9 ns
   * - shift WNS
     - +2.724 ns
     - +1.867 ns
   * - Hold WNS (fast corner, ideal clocks)
     - +0.105 ns
     - +0.104 ns
   * - ``dout1`` pins over 27.6 fF
     - 104
     - 0

The func figure moved by 0.7 ns although no logic changed. The worst
endpoints of run 006 are all fed by ``slot_ph``, one flop of the top level
that selects operands in every unit::

    -0.439  slot_ph/Q  -> u_mpk.g_order[3].u_term.low_part[22]/D
    -0.310  u_rls.u_mac.op_b_re[2]/Q -> u_rls.u_mac.u_real_real.high_low[22]/D
    -0.261  u_ring.u_regs.cfg_car_freq[0]/Q -> u_nco.rate[31]/D
    -0.223  u_rst_core.sync/Q -> sym_tready

Such a net lands wherever the placer puts its driver, so its slack swings from
run to run. The run stays within the placement target of -0.67 ns, but the
margin is thin: a local copy of the slot phase in each unit would remove the
net. Note that these figures come from a trial outline (run 001) and from
ideal clocks. The clock tree, routing and the B0 outline are not yet run.
