015 Floorplan against congestion
================================

Global routing of run 013 ended with overflow on 50,183 tracks, 15% of the
die over what detailed routing can fill. Overflow summed over 100 um tiles
put it in four places: the east half of the south band (RLS engine, up to
1,450 a tile), the channel between the middle and south macro rows (up to
1,140), the channel between the north and middle rows (up to 530) and the
north gap (up to 835). Almost all of it was horizontal, on met1 and met3.

The nets in the worst gcells were traced back through repair buffers to their
drivers:

* In the south band, besides the engine's own nets, the 216 weight bits
  (``u_rls.shadow``) ran east to the kernel and the ring, and the 192
  regressor bits (``mpk_phi``) ran back, all through the band's east end,
  because the kernel sat at the far east of the south-east slot.
* The RLS region ended 47 um short of the core's west edge and a soft
  blockage covered the band under the mouth of the first column channel,
  so the engine had 63.6% local density, which left the placer no room to
  spread for routing.
* In the north gap, the write data of banks 0 and 1 ran from registers in
  the channels round their macros, because the write pins (``din0``,
  ``wmask0``) of the north row face the 20.6 um gap, where no region held
  their registers.
* In the middle channel, the read words of five banks converge on the row
  OR gates (``u_sram.rd_data`` to ``row_data``).

Trials
------

Each trial ran the flow from the floorplan to global routing in a folder of
its own (``make grt TRIAL=...``), on the netlist of run 011. Figures are the
router's final congestion report, with the same layer adjustments.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - met1
     - met3
     - Worst 100 um tile
     - Setup WNS after repair (ns)
   * - Run 013 floorplan (the global route of run 014)
     - 51,329
     - 34,857
     - 9,439
     - 1,693 (south band)
     - +0.101
   * - Write registers of every row beside their write pins
     - 79,310
     - 41,784
     - 15,337
     - 1,609 (south band)
     - not read
   * - RLS region over the whole band, blockage lifted there
     - 42,104
     - 29,014
     - 6,581
     - 1,187 (south band)
     - +0.145
   * - Same, and the kernel next to the band (shaper last)
     - 38,251
     - 23,065
     - 5,560
     - 1,311 (first column channel)
     - +0.137
   * - Same, and write registers of the north row in the north gap
     - 35,352
     - 22,321
     - 5,422
     - 1,219 (middle channel)
     - +0.092

Write strips for every row made matters worse: the strips of the middle row
took 20 of the north channel's 52.7 um from the window's own logic, and those
of the south row cut into the RLS band. The north row alone gains, since the
north gap held no logic before.

Decision
--------

``flow/floorplan.py`` now gives the RLS engine the whole south band, orders
the datapath as kernel, NCO and shaper from west to east with the shaper in
the east gap, and puts the write registers of banks 0 to 2 in the north gap
(regions ``u_win_write0`` to ``u_win_write2``). The outline, macro places,
channels and pins are unchanged. Overflow fell by 31% against the same flow on the old floorplan;
the middle channel's read return and the band's east end remain the worst
places.
