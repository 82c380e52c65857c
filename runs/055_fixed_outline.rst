055 Outline fixed at the RTL freeze
===================================

In run 054's clone, pulled to commit ``7be57af`` (A0's core 2444.44 x
1632.0 um and B0's strip 104.42 um fixed, crossings blocked), ``make gds``
built A0 from the floorplan on, then B0 from A0's final database, on 8
threads each. Synthesis was run 053's (the same RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - First global route: usage, total overflow (``5_1_grt.log``)
     - 40.04%, 2,450
     -
   * - Detailed routing
     - 0 violations after about 5 minutes
     - 0 violations
   * - ECO stage, router violations left after each round
     - 0
     - 0
   * - ECO stage, mode shift on extracted wires, after the split round
     - setup +3.489 ns, hold +0.130 ns, no slew or load miss
     - setup +4.990 ns, hold +0.122 ns, no slew or load miss
   * - ECO stage, mode func on extracted wires
     - worst setup +0.362 ns, no sizing round needed
     - worst setup +0.481 ns, no sizing round needed
   * - From the floorplan to the GDS
     - 14 min
     - 21 min

The ECO stage's first timing line, now on propagated clocks, read hold
+0.139 ns in mode shift before its hold repair on this A0.

The floorplan check of A0's placed layout failed: 60 spare clusters, and 12
logic cells, repair inverters at the west mouth of the north channel among
them (``rebuffer14515`` at x = 11.0, y = 1,158.7 um), lay up to 228.9 um from
every cluster. Global placement leaves the soft blockages empty, so the
cluster sites, chosen to cover its cells, did not cover them; the repairs
put cells there later. Commit ``c46c1de`` has the cluster sites cover each
soft blockage's corners and centre too (run 056). B0's floorplan checks
passed (farthest cell 185.3 um placed, 183.0 um final).

A1 on this A0
-------------

``make gds STEPPING=A1``: the ECO stage's gate choice placed all 26 sides,
four data inputs rebuilt (``cfg_car_ki[0]`` on a spare OR, o21ai and
inverter of cluster 40, after ``0c9ba21``), 77 nets changed and 4 removed.
The route of the changed nets then stopped with ``DRT-0073``: no access
point at ``spare_40_or2/X`` and at the scan data pins of ``cfg_car_ki[0]``
and ``cfg_delay[1]``, all boxed in by the held wires of their neighbours. A
second attempt that also routed the 17 nets with a shape below met2 within
a micron of those pins left 480 router violations after four rounds, and the
splice found a changed net, ``antnet18601``, that has only its driver
(``antbuf18602``) left and cannot be routed. That attempt was not kept.
A1 is not built from the mended RTL.
