044 Both steppings of release 1.1 from a clean checkout
======================================================

A fresh clone of the flow at commit ``e7f19ef``, with ``build/`` linked to an
empty folder, built A0 from the sources and B0 from A0's final database
(``make gds``, 8 threads), and the hand-off views of both, which commit
``85667e8`` then committed. In the same clone at ``85667e8``, one
``make signoff SIGNOFF_ARGS=--record`` found every layout stage up to date
and ran, for each stepping, the feed point comparison, the floorplan check
of the placed and the final layout, the four-state bench, the scan shift,
the whole sign-off run, the clock report at three corners, the view check
and the parasitics correlation, and last the pin comparison. A0's layout
came out byte for byte the same in a second build in another folder.

Verdicts
--------

::

    SIGNOFF FAIL tpcc (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, levels, faults, record
    FAIL  slack        44 of 45 items passed
            fail recovery/func/ss_100C_1v60: -0.28367 ns (at least 0), u_rst_core.sync$_DFF_PN0_/Q to unit_ph[2]$_DFF_PN0_/RESET_B; 1 of 2890 endpoints miss, by 0.2837 ns in all
    CHECK VIEWS PASS tpcc_a0
    parasitics_correlation: PASS A0: 288 figures within their bounds

    SIGNOFF FAIL tpcc_b0 (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record
    CHECK VIEWS PASS tpcc_b0
    parasitics_correlation: PASS B0: 288 figures within their bounds
    compare_pins: PASS 125 pins checked, 2 supply pins by name only
    FAIL  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst eco_split_buf_029265/A 5.175 ns (at most 1.5), u_win._2811_/X 3.015 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_win._2811_/X 745 fF (at most 339.7)

Every other check of both configurations passed, ``rebuilt`` 16 of 16 and
B0's ``frozen`` (logic, ports and pin order, 0 changes) among them. The
floorplan check passed on both final layouts, FOUR-STATE PASS in both reset
orders, SCAN SHIFT PASS on both routed netlists. Both failures are listed in
``signoff/pending``. Release runs (``--release``) were not made, because
neither configuration passes.

A0's recovery path
------------------

The reset from ``u_rst_core``'s synchronizer reaches the top-level slot
phase register ``unit_ph[2]`` in the north row channel through a chain of 55
slew buffers across the die, 12.6 ns from the synchronizer's output. The
path is timed only in mode ``func``, where the synchronizer is not bypassed.
The repairs before routing time mode ``layout`` on estimated wires, and the
ECO stage times mode ``shift``, where ``test_mode`` bypasses the synchronizer,
so no repair after routing saw it. Release 1.0.1 met it. A recovery and
setup repair in mode ``func`` on the ECO stage's extracted wires, or a
balanced reset tree, would mend it; either needs both steppings laid out
again, which this run did not do. A0's worst setup path proper has
+0.017 ns at ss_100C_1v60 (``u_mpk.previous[0][3]`` to
``u_mpk.u_kernel.a_low[3][26]``), against +0.327 ns in release 1.0.1.

B0's electrical misses
----------------------

The ECO stage's third round split ``u_win._0625_`` with a buffer halfway
between its driver and its loads, at (964.6, 1057.4) um, which lies on bank
4's macro. Legalization put it far from both ends, and the stage's last
extraction reported the miss (``extracted after the split ... slew 2, load
1``), with no round after it. Commit ``ac7eba3`` places a split buffer at
the point nearest halfway that lies off every macro. It was made after this
run; run 045 lays B0 out with it and signs it off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Port cells, farthest from its pin
     - 18.2 um (``sym_tvalid``)
     - 18.2 um (``sym_tvalid``)
   * - Port wire of ``clk`` and ``ring_clk`` to the first tree cell (routed)
     - 15.1 um, 11.1 um
     - 15.3 um, 22.8 um
   * - Spare clusters, spares, share of the final logic cells
     - 61, 732, 1.01%
     - 61, 732, 1.01%
   * - Farthest logic cell from a cluster
     - 174.5 um
     - 178.5 um
   * - Clock slew at tt_025C_1v80 (limit 150 ps, aim 140 ps)
     - 112.1 ps
     - 95.5 ps
   * - Global route overflow where detailed routing starts
     - 278 tracks on 190 gcell edges
     - 5 tracks on 5 gcell edges
   * - Setup, func at ss / ff
     - -0.284 ns (recovery), +0.017 setup / +4.378
     - +0.335 / +4.376
   * - Hold, func at ss / ff
     - +0.518 / +0.132
     - +0.300 / +0.129
   * - Power on the workload, IR drop
     - 142.80 mW, 0.354% (6.37 mV)
     - 140.58 mW, 0.321% (5.77 mV)
   * - Wire length
     - 4.839 m
     - 4.355 m
   * - Placed cells
     - 73,384
     - 73,402

The comparison with release 1.0.1 (run 040's figures and runs 035 and 039's
clock reports) is ``runs/044_release_a0.rst`` and ``runs/044_release_b0.rst``,
written by ``make release-table``. Worse than 1.0.1 beyond the run-to-run
noise, which is nil here because the flow repeats exactly at a fixed thread
count:

- Insertion delay: ``clk`` at ss from 3.485 to 4.045 ns to 3.757 to 4.195 ns
  in A0, ``ring_clk`` by about 0.43 ns; skew fell (``clk`` 0.560 to
  0.438 ns). The tree's leaves now aim at 140 ps, not 163 ps, so the tree has
  more levels, and the spare flops add 122 sinks to ``clk``.
- Clock power rose by 3.9 mW (22%) in A0, for the same reason; total power by
  2.7%.
- Setup slack: see A0's recovery path above; the rest stays positive.
- Vias rose by 1.1% in A0 while the wire fell by 2.7%: more of the route is
  on met1 and met2, which the global router now gets in full.

The view check passed 64 of 64 checks on each stepping. With sign-off's
own input drivers (``driven``) the models lie at most 4.8 ps (A0,
``scan_out[1]``) and 2.8 ps (B0, ``scan_in[4]``) optimistic and 38.8 ps and
37.4 ps pessimistic (``rx_tvalid`` hold), all within the bound; in release
1.0.1 B0's ``scan_in[2]`` was 151 ps optimistic. The parasitics correlation
of the final layouts (``make parasitics-correlation``, run 042's method):
every figure within its bound on both steppings, the SPEFs equal and the
timers within 3.2 ps (``runs/044_correlation_a0.rst``,
``runs/044_correlation_b0.rst``). The whole run took 4,316 s with the
layouts already built.

Not checked
-----------

- No release run.
- The SRAM read paths' slacks were not read again from the reports.
- The fix of A0's recovery path is not written.
