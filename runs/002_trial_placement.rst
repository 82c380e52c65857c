002 First placement on a trial outline
======================================

The netlist of run 001 (``NTERMS`` = 8) was taken through floorplan, scan swap,
global placement, scan stitching, repair and detailed placement with
``make place``. Because the outline fails its aspect window, the floorplan
generator ran with that window opened by a wrapper kept outside the
repository. The core was 2,285.3 x 1,860.5 um (aspect 1.23) at 42.9%
utilization, with the macro slots and pins of the plan. Timing was read with
``make timing`` at ss_100C_1v60 with placement parasitics and ideal clocks.

Results
-------

All 14,454 flops were swapped for scan flops and stitched into eight chains:
1,038 ``ring_clk`` flops in chain 0 and 1,889 or 1,890 ``clk`` flops in each of
chains 1 to 7. Both modes passed ``make ci-flow`` except for two endpoints
discussed in run 003.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
   * - func
     - -8.292 ns
     - -5,467.4 ns
   * - shift
     - -6.153 ns
     - -1,652.2 ns

The worst endpoints fell into three groups::

    -8.292  u_ring.u_regs.cfg_car_ki[2]/Q   -> u_nco.integ[31]/D
    -7.612  u_rst_core.sync/Q               -> u_rls.shadow[162]/RESET_B
    -6.888  slot_ph/Q                       -> u_shp.u_fir.group_sum[0][2][21]/D

Diagnosis
---------

The reset path ran through more than 40 repair buffers in series. The reset
synchronizer was flattened into the top level by synthesis, so its bypass
multiplexer belonged to no region and was placed far from the synchronizer
flops, and the timing-driven placer and the slew repair then built chains
instead of a tree. The place stage of the flow also repairs only slew and
capacitance, so no path saw timing repair after legalization.

Fixes
-----

* ``tpcc_rstsync`` is kept as hierarchy in synthesis, so that its cells carry
  the instance name and join the ring node's region beside the south pins.
* ``make place`` runs the flow's post-placement timing repair after detailed
  placement and takes its result as the placed design.

The ``cfg_car_ki`` and ``slot_ph`` paths are logic depth and fan-out in the RTL
and were left for the RTL of ``u_nco`` and the top level.
