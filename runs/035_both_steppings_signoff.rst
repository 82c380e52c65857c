035 Both steppings signed off from a clean checkout
=====================================================

A fresh clone of commit ``8406a49`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` in 62 minutes on 8 threads. It built
A0 from the sources, B0 from A0's final database, and for each ran the feed
point check, the floorplan and scan check, the four-state bench, the scan
shift through every chain of the routed netlist, the hand-off views, the
whole sign-off, the clock report and the view check; last it compared B0's
pins with A0's::

    SIGNOFF PASS tpcc: 29 passed; not applicable: lock, frozen, levels, faults, record
    check_views: tpcc_a0: 31 passed, 0 failed
    SIGNOFF PASS tpcc_b0: 30 passed; not applicable: lock, levels, faults, record
    check_views: tpcc_b0: 31 passed, 0 failed
    compare_pins: PASS 125 pins checked, 2 supply pins by name only

``lock`` had nothing to judge in the clone; ``signoff run --only lock``
passed for both configurations in the working checkout. ``record`` has
nothing to compare while ``--record`` writes ``runs/signoff.csv``; the
release runs (run 036) compare with it. The
committed hand-off abstracts of both steppings equalled the views just built
(``rebuilt``, 4 of 4 items each). The floorplan check passed at both outlines
(utilization 0.447 and 0.496 placed), four-state passed in both reset orders,
and the scan shift checked 12,476 bits on each routed netlist with no error.

A0 differs from run 029 by the ECO's split round, which split four nets
(``net19780``, ``net10188``, ``net11312``, ``net9571``). Its figures moved
by at most 4 ps. B0 is run 034's layout, figure for figure.

The excerpts, with the five worst setup paths at ss and hold paths at ff of
mode ``func``, are ``runs/signoff/035_a0_whole_signoff.txt`` and
``035_b0_whole_signoff.txt``; the clock reports are in ``runs/clocks/035_*``;
both steppings side by side are in the steppings note (``doc/steppings.rst``,
generated table). The read paths' slack at ss and ff and the SRAM power rest
on the SRAM's typical-only view, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup, func ss / ff (ns)
     - +0.327 / +4.467
     - +0.161 / +4.429
   * - Setup, shift ss / ff (ns)
     - +5.927 / +10.993
     - +5.960 / +11.035
   * - Hold, func and shift, ss / ff (ns)
     - +0.584 / +0.137
     - +0.367 / +0.137
   * - ``clk`` insertion at ss, skew (clock report)
     - 3.485 to 4.045 ns, 0.560 ns
     - 3.515 to 4.005 ns, 0.489 ns
   * - ``clk`` insertion at ff, skew
     - 1.251 to 1.499 ns, 0.248 ns
     - 1.316 to 1.479 ns, 0.163 ns
   * - Read registers ahead of their bank's ``clk1``, worst at ss
     - 0.306 ns (bank 7)
     - 0.261 ns (bank 7)
   * - Clock slew at tt, worst tap distance
     - 147 ps, 13.8 um
     - 116 ps, 13.8 um
   * - Power, IR drop
     - 139.02 mW, 0.355% (6.39 mV)
     - 136.16 mW, 0.312% (5.62 mV)
   * - Wire, vias, global-route overflow
     - 4.971 m, 745,432 vias, 32,706 tracks
     - 4.585 m, 704,308 vias, 17,390 tracks
   * - Frozen check: cells added, removed, resized, moved
     -
     - 6,764, 7,040, 7,716, 66,336

Where B0's global route overflows
---------------------------------

``make congestion STEPPING=B0`` read B0's global route back at 18,247 tracks
(the first route reported 17,390). As in A0 (run 028), the overflow lies in
the SRAM channels: 35.0% in the north row channel (6,390 tracks, 5,163 of
them on met1), 10.8% in the north gap, 8.1% in the west column channel, and
21.1% on the SRAM edges, with 2.2% in the RLS band (A0: 26%). The cause is
the one of run 028: the layer adjustments of the global route hold back
about half of met1 and 39% of met2, which detailed routing then uses. Most of
the difference from A0's 31,911 read-back tracks lies in the RLS band (405
tracks against 8,291); why B0's placement left that band so much freer was
not studied. The adjustments were left as they are, since a change
moves the timing estimate at global route of both steppings.

The report itself failed its own sum check on this database: the met2
markers add to 3,726 tracks where the router reports 3,725, in one vertical
GCell. The zone figures above are from that run; the one-track difference
is not explained.
