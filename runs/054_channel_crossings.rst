054 Soft blockages over the channel crossings
=============================================

Run 053's router shorts all lay in the crossing of the channels between
banks 0, 1, 3 and 4. Commit ``d91900b`` adds soft placement blockages over
the three crossings where two channels meet between four SRAM corners
(``flow/floorplan.py``), like those over the channel mouths. In a clone at
that commit, with run 053's synthesis (the same RTL), ``make gds
STEPPING=A0`` ran on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 053
     - Run 054
   * - First global route: usage, total overflow (``5_1_grt.log``)
     - 39.77%, 1,352
     - 37.27%, 18
   * - Detailed routing
     - time limit of 2,700 s, 27 violations left
     - 0 violations after about 10 minutes
   * - ECO stage, router violations left
     - 24 after the repairs, 27 after the sizing
     - 0 after each round
   * - ECO stage, mode func on extracted wires
     - not reached
     - worst setup +0.113 ns after one sizing round

The layout was not kept. Its floorplan had derived the outline from the
netlist's cell area, and the mended RTL's netlist (64,062 cells against
63,035 at ``7c1e44e``) gave a core of 2447.66 um for release 1.2's 2444.44
um and a strip of 104.88 um for 104.42 um. The die, 2467.90 x 1653.76 um, is
over the die-area goal of 4,076,000 um2, and B0's strip would no longer be
the top's. Commit ``7be57af`` fixes the outline at the values derived at the
RTL freeze (run 055).

A1's ECO stage on this layout stopped: ``cfg_car_ki[0]``'s data input is
driven by an ``o22ai_1`` that no spare's wire suits. Commit ``0c9ba21``
rebuilds such an input on a spare OR, o21ai and inverter; on this layout the
stage then placed all 26 sides, four data inputs rebuilt, with 80 nets
changed and 4 removed.
