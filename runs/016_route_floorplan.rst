016 Route on the new floorplan
==============================

The flow of run 015's chosen floorplan ran from the floorplan to detailed
routing, filler cells and the GDS (``make route TRIAL=_v2``, then the final
and GDS stages), on the netlist of run 011.

Global routing overflow was 35,352 tracks, as in the trial of run 015. The
router's first call stopped itself after 10 minutes, against 30 minutes on
the old floorplan, with 374 violations left after 5 rounds (the router's line
stands among the log excerpts in ``tools/logs``).

After it, the antenna check found 1,260 nets over the ratio. The flow's repair
loop (jumpers, diodes, then another routing call) ran four more times:

.. list-table::
   :header-rows: 1

   * - Call
     - Antenna nets before it
     - Repair
     - Violations left
     - Wall time (s)
   * - 1
     -
     -
     - 374
     - 582
   * - 2
     - 1,260
     - 1,171 jumpers, 207 diodes
     - 28
     - 668
   * - 3
     - 26
     - 23 jumpers, 7 diodes
     - 24
     - 606
   * - 4
     - 3
     - 3 jumpers
     - 18
     - 493
   * - 5
     - 1
     - 1 jumper
     - 17
     - 358

The antenna check after the last call is empty. All 17 violations left are
shorts between signal wires at three macro corners where channels cross: 12
at the north-east corner of bank 7 (x 1,440 to 1,459 um, y 680 to 699 um,
where the second column channel meets the middle row channel), 2 at its
south-east corner (the same column channel's mouth into the south band) and 3
at the crossing of the first column channel with the middle row channel. They
lie on all four layers, in the few microns between the macro's obstruction and
the channel, so the router cannot spread them.

A trial repair (``flow/route_eco.tcl``: tear out the nets of each violation,
route them again, three rounds) kept the count at about 20 in the same corners.

Because of the shorts the flow's own extraction refused the layout, so its
final report has no parasitics; the DEF, netlist and GDS were written. The
whole sign-off run was made on this layout as the first full pass (run 018).
