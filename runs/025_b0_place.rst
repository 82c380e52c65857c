025 Stepping B0 to global route on the final flow
=================================================

The A0 netlist (the synthesis of run 011, unchanged) was placed on the B0
outline with the flow of run 023, which takes out the short rows beside the
first macro column, holds ``scan_en`` against both clocks in mode
``layout``, and takes out the global placement's buffers and drops the
regions after it (``make grt STEPPING=B0``, then ``make fpcheck
STEPPING=B0``, at commit ``bbeda5c``). It confirms again that the macro
array, the regions and the pins fit as planned; run 017 did the same on the
flow of run 016.

The floorplan check passed with no findings, the pins compared with A0's
placed DEF of run 023::

    check_floorplan: utilization 0.495 placed, 0.476 planned
    check_floorplan: chain lengths [966, 1634, 1634, 1634, 1634, 1634, 1634, 1634]
    check_floorplan: PASS (0 findings)

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - A0, same flow (run 023)
   * - Global placement overflow
     - 0.100
     - 0.100
   * - Setup after placement repair (repair margins)
     - +0.285 ns
     - +0.321 ns
   * - Setup and hold after the tree and its repair
     - +0.313 ns, +0.150 ns, 141 hold buffers
     - +0.255 ns, +0.150 ns, 160 hold buffers
   * - Global routing overflow (tracks)
     - 33,198 (met1 20,059, met2 7,603, met3 4,382, met4 1,154)
     - 32,706
   * - Tightest place
     - (910.8, 262.2) um, 141% of what detailed routing can fill; 13.3% of
       the die over 100%
     - (676.2, 1200.6) um, 171%; 11.8%

B0 was not routed in detail. Its congestion is that of A0 within 2%, on a
core 4.3% smaller, so a route like run 023's is expected but not shown.
