013 Clock tree without regions
==============================

The trial tree of run 007 had 5.4 ns of skew on ``clk``. Tracing the latest
sinks showed why: the tree's buffers stood hundreds of microns from their
sinks and from each other. One path to a window write register ran from the
root at (1,413, 691) um to (128, 732), (105, 696), (701, 699), (50, 253) and
back to (590, 721), and a ``buf_1`` drove about 1.1 mm of that wire with a
slew of 3.5 ns. The gated branch of the constellation registers put its gate
in the ring region and its buffers 600 um north of the registers.

The legalizer keeps every cell that belongs to no group out of all unit
regions, although the regions are inclusive. The regions cover nearly all of
the free area, so the tree's buffers could only go to the gaps between them.
Trials on the placed database of run 011, each building the tree alone with
no repair, confirmed it:

.. list-table::
   :header-rows: 1

   * - Tree on the placed design
     - ``clk`` latency (ns)
     - ``clk`` skew (ns)
     - ``clk`` tree wire (mm)
   * - Stock settings, regions kept (run 007 setting)
     - 3.57 to 9.02
     - 5.45
     - 877
   * - Clock buffers only, ``-max_skew 0.3``, regions kept
     - 4.70 to 9.75
     - 5.05
     - 573
   * - ``-no_timing -max_skew 0.3``, regions kept
     - 5.02 to 8.96
     - 3.94
     - 533
   * - Stock settings, regions dropped
     - 2.97 to 3.13
     - 0.16
     - 173

The figures are arrivals at slow corner over every register and SRAM clock
pin, from ``flow/clock_report.tcl`` with placement estimates.

Fix
---

``flow/hooks/pre_cts.tcl`` drops the unit regions and their groups before the
tree is built. The units are placed by then, and the repairs and legalizing
that follow move cells only locally. The tree keeps the stock settings.

Result
------

``make cts`` on the placement of this run (RTL and floorplan as run 011),
reported by ``make clocks``, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion delay min / mean / max (ns)
     - Skew (ns)
   * - ``clk``
     - ss_100C_1v60
     - 11,454
     - 2.968 / 3.061 / 3.127
     - 0.159
   * - ``clk``
     - ff_n40C_1v95
     - 11,454
     - 1.192 / 1.256 / 1.284
     - 0.092
   * - ``ring_clk``
     - ss_100C_1v60
     - 966
     - 1.134 / 1.137 / 1.141
     - 0.007
   * - ``ring_clk``
     - ff_n40C_1v95
     - 966
     - 0.474 / 0.478 / 0.485
     - 0.010

The sixteen SRAM clock pins arrive at 2.97 to 3.11 ns at slow corner, within
the spread of the registers that they talk to, so no separate macro tree or
offset is needed. The repair after the tree (``flow/hooks/post_cts.tcl``, with
the port budgets counted from the tree) ended at func WNS +0.318 ns, TNS 0,
with 105 hold buffers for 110 endpoints under the 0.15 ns hold margin.

Global routing of this placement failed with overflow on 50,183 tracks (met1
31,491, met3 10,845, met2 6,110, met4 1,737), the worst gcells at 208% of
what detailed routing can fill. Run 014 takes it on.
