017 Stepping B0 to global route
===============================

The A0 netlist of run 011 was placed on the B0 outline with the floorplan of
run 015 and taken through the clock tree and global routing
(``make grt STEPPING=B0``), to confirm that the macro array, the regions and
the pins fit as planned. B0 redoes buffers, sizes, placement and the tree;
the logic and the scan order are those of A0.

Outline and fit
---------------

The B0 core is 2,340.02 x 1,632.00 um (die 2,360.26 x 1,653.76 um), 104.42 um
narrower than A0. The macro array and its channels are the same as in A0, and
the east gap beside the third column is 175.72 um. The floorplan check
(``make fpcheck STEPPING=B0``) passed with no findings: the eight macros, the
regions, the eight chains (966 and seven of 1,634 flops) and every pin of the
north, south and west edges at A0's places, and the east pins moved in with
the edge in order::

    check_floorplan: utilization 0.503 placed, 0.476 planned
    check_floorplan: chain lengths [966, 1634, 1634, 1634, 1634, 1634, 1634, 1634]
    check_floorplan: PASS (0 findings)

Every region is sized at the B0 outline, so their densities there are the
planned ones: 0.58 for the RLS engine, 0.60 for the kernel, NCO and shaper,
0.59 for the ring and 0.25 for the window's channels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - A0, same flow (run 016)
   * - Global placement overflow
     - 0.096
     - 0.098
   * - ``clk`` tree, latency and skew at slow corner (tree builder's report)
     - 2.78 to 2.87 ns, 0.093 ns
     - 2.86 to 2.90 ns, 0.042 ns
   * - Setup WNS after repair at global route
     - +0.399 ns
     - +0.092 ns
   * - Hold repair
     - 88 buffers after the tree, margin 0.15 ns met
     - 107 buffers after the tree, margin 0.15 ns met
   * - Global routing overflow (tracks)
     - 30,438 (met1 20,586, met3 4,580)
     - 35,352 (met1 22,321, met3 5,422)

B0 fits: the narrower outline takes only east gap, and its overflow sits in
the same places as A0's, the middle and north channels, the north gap over the
first column channel and the east part of the south band. Like A0, B0 needs
the congestion work of the next runs before its detailed route.
