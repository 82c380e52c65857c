026 Whole sign-off of the clean route
=====================================

``make signoff SIGNOFF_ARGS=--record`` at commit ``adb5aa4`` (flow of run
023 with the ECO of run 024, first kept version): it rebuilt what had
changed (the ECO, final database and GDS), checked the committed met5 feed
points against the layout (the same 120 a net), ran the floorplan check, the
four-state bench in both reset orders and the scan shift of the routed
netlist (all passed), then the whole sign-off run in modes ``func`` and
``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the clock
report on its extracted parasitics. The sign-off run took 26 minutes, DRC
most of it.

::

    SIGNOFF OPEN tpcc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The excerpt is ``runs/signoff/026_whole_signoff.txt``. Every check passed
but electrical, which was open under its pending row: slew over 1.5 ns on 12
pins at ss (worst ``antbuf22440/A`` 3.276 ns), 1 pin at tt and ff, and load
over the limit on 4 pins. ``--record`` wrote ``runs/signoff.csv``, so the
record check had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss_100C_1v60
     - +0.326
     - +0.587
   * - func, tt_025C_1v80
     - +3.361
     - +0.268
   * - func, ff_n40C_1v95
     - +4.466
     - +0.136
   * - shift, ss_100C_1v60
     - +5.932
     - +0.587
   * - shift, tt_025C_1v80
     - +9.539
     - +0.268
   * - shift, ff_n40C_1v95
     - +10.994
     - +0.136

Main figures: cell area 0.814 mm2, wire 4.98 m, power 139.05 mW, 63,027
synthesized cells, 68,789 timed endpoints.

The clock report (``make clocks`` on the final database with sign-off's
extracted wires, slow corner) gave ``clk`` an insertion delay of 3.484 to
4.041 ns over 11,454 sinks (skew 0.557 ns), the SRAM clock pins at about
3.75 ns, in the middle of the registers' spread.
