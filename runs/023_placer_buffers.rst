023 Placer buffers out, regions dropped after global placement
==============================================================

Change (``flow/hooks/post_global_place.tcl``), on the flow of runs 021 and
022: after the scan chains are stitched, the 6,341 buffers that the
timing-driven global placement had added are taken out, and the unit regions
and their groups are dropped there instead of before the clock tree. The
regions have done their work by then, since global placement put every unit
in its place; without them the placement repair, the clock tree and their
buffers are legalized beside their nets.

Result (``make gds``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 021
   * - Placement repair
     - setup +0.321 ns, 2,040 buffers added, 2,033 taken out
     -
   * - Clock tree and repair
     - setup +0.255 ns, hold +0.150 ns (repair margins), 160 hold buffers
     -
   * - Global routing overflow
     - 32,706 tracks (met1 19,418, met2 7,593, met3 4,211, met4 1,484);
       11.8% of the die over what detailed routing can fill
     - 49,238
   * - Detailed routing
     - 0 violations after the first call (3 minutes 38 seconds on 8
       threads); antenna repair then added 1,202 jumpers and 188 diodes,
       and the route ended with 0 violations and 0 antenna nets
     - 880 violations, 41 antenna nets
   * - Whole flow, floorplan to GDS
     - about 6 minutes
     - under 30 minutes

The tightest place left is the corner where the first column channel meets
the north row channel (163 to 171% of what detailed routing can fill at
(676, 1131) and (676, 1200) um), which detailed routing cleared.

The same flow, run again in the project folder from a clean build of the
global placement stage, wrote a byte-identical ``6_final.def``.

Sign-off, only the layout checks of this route (``--only
slack,electrical,placement,routing,antenna``): slack, placement, routing
and antenna passed, with setup +0.326 ns and hold +0.134 ns over both modes
and three corners. Electrical stayed open: slew over 1.5 ns on 17 pins at ss
(worst ``antbuf22440/A`` 3.287 ns, an antenna repeater fed over a long wire),
load over the limit on 3 pins (worst ``rebuffer748/Y`` 729.8 fF, limit 661)
and 16 ports with no buffer between them and logic (``ring_in_data``,
``ring_in_valid`` among them). Run 024 mends those on the routed database.
