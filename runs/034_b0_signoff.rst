034 B0's whole sign-off with the split aimed at 1.30 ns
=========================================================

With the split aimed at 1.30 ns (commit ``1c8ab01``), the ECO split four
nets in A0 and none in the B0 built on it, whose sizing round already left
no pin over its aim. The whole sign-off run of B0
(``signoff run signoff/tpcc_b0.toml``) passed every check but the record::

    PASS  frozen       3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL tpcc_b0 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check had no rows of ``tpcc_b0`` in ``runs/signoff.csv`` to
compare with; the next run with ``--record`` writes them. The run began
before the hand-off abstracts were listed, so ``rebuilt`` had nothing to
judge. The excerpt is ``runs/signoff/034_b0_whole_signoff.txt``. The
floorplan check (utilization 0.496 placed, chains of 966 and 1,634 flops)
and the scan shift of the routed netlist passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, run 034
     - A0, run 029
   * - Die, utilization of the free area (planned)
     - 3,903,304 um2, 47.6%
     - 4,075,989 um2, 42.9%
   * - Setup, func ss / shift ss (ns)
     - +0.161 / +5.960
     - +0.327 / +5.931
   * - Hold, func ff (ns)
     - +0.137
     - +0.137
   * - ``clk`` at ss: insertion min to max, skew (``make clocks``)
     - 3.515 to 4.005 ns, 0.489 ns
     - 3.484 to 4.044 ns, 0.560 ns (run 027)
   * - Read registers ahead of their bank's ``clk1``, worst, ss
     - 0.261 ns (bank 7)
     - 0.306 ns (bank 7, run 027)
   * - Clock slew at tt, port skew of ``clk`` (func, ss)
     - 116 ps, 0.307 ns
     - 147 ps, 0.172 ns
   * - Worst distance to a tap
     - 13.8 um
     - 13.8 um
   * - Power on the workload, IR drop
     - 136.16 mW, 0.312% (5.62 mV)
     - 139.02 mW, 0.355% (6.39 mV)
   * - Wire, vias
     - 4.585 m, 704,308
     - 4.972 m, 745,319
   * - Global-route overflow
     - 17,390 tracks
     - 32,706 tracks
   * - Frozen check: cells added, removed, resized, moved
     - 6,764, 7,040, 7,716, 66,336
     -

Every margin that run 027 called thin held or grew in B0: the clock slew,
the ``clk`` skew and the read registers' lead over their bank's clock all
fell, and the worst tap distance stayed at 13.8 um. The port skew rose
from 0.172 to 0.307 ns, under its limit of 0.5 ns. The read paths' slack
and the SRAM power rest on the SRAM's typical-only view, derated by 10%,
and are estimates.
