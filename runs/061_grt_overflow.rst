061 Global-route overflow of the present layouts
===============================================

The pending list gave release 1.1's overflow (278 tracks in A0, 735 in B0,
run 046) long after the layouts had changed. This run measures the present
layouts from committed files, looks for the cause, and tries one floorplan
change against it.

Build from an empty folder
--------------------------

A fresh clone of commit ``4fd962b``, with ``build/`` linked to an empty
folder, ran ``make gds STEPPING=A0``, ``make gds STEPPING=B0`` and ``make
congestion`` for both, on 8 threads. The netlist, A0's saved global route
(``5_1_grt.odb``) and the final DEFs of A0 and B0 are byte-equal to those of
run 057's clean build at ``97a7731``, so these are the signed-off layouts of
runs 056 (A0), 057 (B0) and 059.

``make congestion`` opens the saved global route, the one that detailed
routing starts from, in an incremental session with the flow's layer
settings and no edits, so that the router reports it without rerouting.

.. list-table:: Overflow (tracks)
   :header-rows: 1

   * - Route
     - A0
     - B0
   * - First global route (``5_1_grt.log``, final congestion report)
     - 2,186
     - 1,451
   * - Saved route, where detailed routing starts (router's final congestion
       report in ``make congestion``)
     - 2,458
     - 2,109
   * - Tightest area of the saved route (the router's own)
     - (772.8, 1587.0) to (800.4, 1614.6) um, 207% of what detailed routing
       can fill
     - (759.0, 1104.0) to (786.6, 1131.6) um, 201%
   * - Detailed routing
     - 0 violations
     - 0 violations

The grt stage's repairs after the first route (sizing, buffers and antenna
repair, each followed by an incremental route) add the difference.

Where it lies
-------------

``flow/congestion_report.py`` sums the router's markers by floorplan zone;
the zones hold all of the router's total in both layouts. Its split by layer
fails its own cross-check on A0: four GCells of met2 at x = 1,490.4 um, y =
1,207.5 to 1,235.1 um (bank 2's south-west corner) hold one wire more than
their tracks, and the router counts no overflow there, so the GCells give
615 tracks on met2 against the router's 611 (the router itself warns of
2,462 tracks at the start of the session and reports 2,458 at its end). The
layer columns of A0 are therefore not used here; B0's cross-check passes.

.. list-table:: Overflow by zone group, the router's markers (tracks)
   :header-rows: 1

   * - Zone group
     - A0
     - B0
   * - Over the SRAMs
     - 819 (543 over bank 1, 165 over bank 4)
     - 753 (365 over bank 1, 355 over bank 4)
   * - North channel (between the top and middle rows)
     - 384
     - 532
   * - SRAM side edges
     - 343
     - 187
   * - West channel
     - 279
     - 42
   * - SRAM write edges
     - 254 (158 at bank 4's north edge)
     - 220 (166 at bank 4's north edge)
   * - SRAM read edges
     - 174
     - 283 (177 at bank 1's south edge)
   * - North gap (above the top row)
     - 127
     - 64
   * - Channel crossings, south and east channels, the RLS band
     - 78
     - 28
   * - Total
     - 2,458
     - 2,109

Over an SRAM the router has no tracks on met1 to met3 and few on met4, so
each wire there is overflow. In A0 five nets run straight over bank 1 on
met2 and met4, 59 GCells each: each joins cells in the north gap (bank
1's write registers in region ``u_win_write1``, or buffers and inverters of
the repairs) with gates at the bank's south edge, 416 um away
(``u_win._2300_``, ``net10364``, ``net11403``, ``net11645``,
``net14840``). The way round, through the west or east channel, runs
through the tightest area.

The north gap is 20.58 um high, three GCells. Its horizontal tracks carry
the write nets of banks 0 and 1, whose write pins face it, and 15 of the 32
data nets of the symbol port, whose port cells stand beside its pins at x
= 1,451 to 1,480 um and whose loads, the window's input gates, stand at the
west channel's north end (x = 742 to 753 um). Above bank 1's north-west
corner, from x = 752 to 821 um, every met1 and met3 GCell of the gap is full
or over. B0's overflow lies
mostly in the north channel between banks 1 and 4, where bank 1's read
pins and bank 4's write pins face each other, and over those two banks.

Release 1.2's sources, laid out again to global route in run 053's second
clone (``7c1e44e``), read 212 tracks at the first route and 573 for the
saved route, 7 of them over SRAMs, on the present outline and SRAM places.
That rebuild
did not reproduce release 1.1's 278 (run 046) and was not examined further.

How the figure moved
--------------------

.. list-table:: A0's first global route, same SRAM places
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
   * - 053
     - mended netlist, core derived from it (2,447.66 um), crossings open
     - 1,352
   * - 054
     - soft blockages over the channel crossings
     - 18
   * - 055
     - core fixed at 2,444.44 um (3.22 um narrower at the east edge)
     - 2,450 (B0 1,952)
   * - 056
     - spare clusters also at the blockages
     - 2,186 (B0 1,451)
   * - 058
     - spare clusters seeded beside the loop-gain registers (trial 2)
     - 2,244

The same netlist on the same SRAM places went from 18 to 2,450 tracks when
the core lost 3.22 um at its east edge, far from the overflow. Global
placement there ended at 4.63 M um of wire (run 054) against 5.44 M um
(runs 055 and 056), and release 1.2's sources at 5.60 M um with 212 tracks,
so the wire length alone does not tell the overflow either. The figure
follows the placement's outcome more than any one setting, within a
floorplan whose north gap and middle channels have little room to spare.

Trial: the north gap one GCell taller
-------------------------------------

In a second clone of ``4fd962b`` with run 061's synthesis, one line of
``flow/floorplan.py`` put the SRAM rows one GCell (6.9 um) lower, which
keeps their top edges 0.8 um above a multiple of 6.9 um: the north gap
grows to 27.48 um and the RLS band shrinks from 256.48 to 249.58 um; every
floorplan rule passed. ``make gds STEPPING=A0``, ``make grt STEPPING=B0``
and ``make congestion`` for both, on 8 threads.

.. list-table:: Overflow (tracks)
   :header-rows: 1

   * - Route
     - A0
     - B0
   * - First global route
     - 192
     - 173
   * - Saved route, where detailed routing starts
     - 307
     - 471
   * - Tightest area of the saved route
     - (1,311.0, 220.8) um, the RLS band, 150%
     - (814.2, 1,600.8) um, bank 1's north-west corner, 152%

A0 routed with 0 violations; its ECO stage read +0.323 ns of setup in mode
``func`` at ss on extracted wires, with no sizing round (the present A0's
stage: +0.117 ns after one sizing round, run 056).
The saved routes' overflow fell by seven eighths in A0 and three quarters
in B0, but A0's stays above release 1.1's 278. ``make gds STEPPING=A1`` on
that A0 stopped in the ECO stage::

    Error: a1_rewire.tcl, 408 a1_rewire: _0134_ feeds 0 scan data pins, not one

There ``cfg_car_ki[0]``'s flop drives only an inverter, whose output drives
functional loads and a second inverter, which drives more functional loads
and the next scan data pin (``cfg_delay[9]``): timing repair had rebuilt
the flop's output net with inverters, and the stage moves a scan path only
where it starts at the scan data pin or at a buffer. B0's congestion report
also failed its layer cross-check there (37 tracks on met2 in the GCells,
29 from the router). The trial was not kept: it would need a new A1 stage
for such paths and new sign-off of all three steppings, and it does not
reach release 1.1's figure in A0.

Result
------

The pending row ``grt-overflow`` gives the present figures, 2,458 (A0) and
2,109 (B0) tracks, with their source and cause, and the README gives them
once, in its targets table. The heat maps of the saved routes, drawn from
the router's markers by this run's ``make congestion``, were copied from
its build to ``doc/images/tpcc_a0_congestion.png`` and
``tpcc_b0_congestion.png``; ``make congestion PUBLISH=1`` now copies a map
on a pass (A0's report fails its layer cross-check, above).
