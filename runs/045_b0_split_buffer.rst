045 B0 with the ECO split buffer off the macros
===============================================

Run 044 failed B0's electrical check on one ECO split buffer that the
stage had placed halfway between its driver and loads, at (964.6, 1057.4) um
on bank 4's macro; legalized far off it, the buffer's input slew reached
5.175 ns. Commit ``ac7eba3`` takes the point nearest halfway on the way from
the driver to its loads that lies at least 5 um off every macro.

In run 044's clone, pulled to ``4b66a6b``, ``make gds STEPPING=B0`` ran A0's
ECO stage again, since its script changed. A0 has no split, and its final DEF
came out the same (SHA-256 ``97a90e32...``, as sign-off read it in run
044), so A0 is unchanged. B0's ECO stage ran again and put the same split
buffer in the west column channel::

    eco: split: u_win._0625_, 4 loads over the limit, buffer eco_split_buf_0 at (741.1, 1121.0)
    eco: split: u_win._1194_, 1 loads over the limit, buffer eco_split_buf_1 at (602.5, 1188.6)
    eco: extracted after the split setup 5.729 ns, hold 0.129 ns (0 endpoints), slew 0, load 0, fanout 0 pins

B0's timing models and exception table were rebuilt and committed
(``364a2d4``); the abstract came out the same. Then
``make signoff-stepping STEPPING=B0 SIGNOFF_ARGS=--record`` ran every
project check and the whole sign-off. Its only failure was the pending row
of run 044, under which nothing failed any more::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row tpcc_b0:electrical: remove the row
    SIGNOFF FAIL tpcc_b0 (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record

The row was taken out (``d59da59``) and the whole sign-off of B0 run
again in the same clone::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tpcc_b0: 30 passed; not applicable: lock, levels, faults, record

Every check passed, ``rebuilt`` (16 of 16) and ``frozen`` (logic, ports and
pin order, 0 changes) among them; the excerpt is
``runs/signoff/045_b0_whole_signoff.txt``, and its figures replace run
044's B0 row in ``runs/signoff.csv``. The first run's project checks also
passed: floorplan check of the placed and final layout, four-state, scan
shift, clock report, ``CHECK VIEWS PASS tpcc_b0`` and
``parasitics_correlation: PASS B0: 288 figures within their bounds``.

.. list-table:: B0, run 044 and this run
   :header-rows: 1

   * - Figure
     - Run 044
     - Run 045
   * - Slew and load misses
     - 2 pins (5.175 ns), 1 load (745 fF)
     - none
   * - Setup, func at ss
     - +0.335 ns
     - +0.333 ns
   * - Hold, func at ff
     - +0.129 ns
     - +0.129 ns
   * - Power, IR drop
     - 140.58 mW, 0.321%
     - 140.57 mW, 0.321%
   * - Wire length
     - 4,354,569 um
     - 4,351,529 um

Not checked
-----------

- A0 was not signed off again: its layout is run 044's, and its recovery
  path still fails.
- No release run.
