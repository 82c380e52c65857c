009 Reset bypass in the ring node's region
==========================================

Run 008 was repeated with one change to the floorplan script. After the
regions are made, every unnamed top-level gate that an instance of a reset
synchronizer (``u_rst*``) drives joins the region ``u_ring``. Sequential cells
and named instances are left alone. Two gates joined, the test bypass of each
synchronizer::

    floorplan: 2 reset bypass gates join region u_ring

The netlist and outline are those of run 008.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - func WNS
     - -0.789 ns
     - +0.342 ns
   * - func TNS
     - -10.3 ns
     - 0.0 ns
   * - shift WNS
     - +4.654 ns
     - +2.069 ns
   * - Hold WNS func / shift (fast corner, ideal clocks)
     - +0.053 / +0.125 ns
     - +0.076 / +0.147 ns
   * - ``u_rst_core.sync`` to ``sym_tready``
     - -0.789 ns
     - +1.077 ns
   * - Placed cells without taps
     -
     - 71,676
   * - Placed utilization of the A0 free area
     - 46.6%
     - 45.9%
   * - Global placement overflow
     - 0.098
     - 0.098

The worst func endpoint of each unit is now::

    +0.342  u_nco.res_q[2]/Q                -> u_nco.u_der_q.high_part[18]/D
    +0.352  unit_ph[1]/Q                    -> u_shp.u_farrow.gap_k1[12]/D
    +0.420  u_rls.u_mac.op_a_re[15]/Q       -> u_rls.u_mac.u_real_real.high_high[20]/D
    +0.421  u_mpk.linear_delay[2][3]/Q      -> u_mpk.u_kernel.b_low[0][25]/D
    +0.591  u_win.read_index[0]/Q           -> u_win.fill[30]/D
    +2.069  u_ring.u_regs.refresh_seq/Q     -> u_ring.u_node.copy_const[6][22]/D

With the reset tree rooted in the south-east slot, placement repair no longer
spent its effort on one path across the die and closed the arithmetic paths
as well. ``make ci-flow``, ``make fpcheck``, ``make test-checks``, ``make equiv``
and ``make ci-early`` passed.

Open points
-----------

* ``unit_ph[1]`` still fans out to 1,610 pins in ``u_shp`` and is the worst
  path of that unit. The margin of 0.35 ns can go with the clock tree.
* Placement repair warns that 103 nets ahead of set or reset pins could be
  flipped by crosstalk from their neighbours (RSZ-9971 in the log excerpts of
  the tools folder). It has to be checked once the design is routed.
* Clocks are ideal. The ``clk`` tree of run 007 is still unusable.
