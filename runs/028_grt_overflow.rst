028 Where global routing overflows, and why detailed routing clears it
=======================================================================

The global route of A0 was read back from ``5_1_grt.odb`` of a rebuild at
commit ``a9c952f``, whose flow is that of run 027 (``9c7aab6``), with SHA-1
``166ee059ba39f994db30586549cc973037621f2b``. The detailed route
was read from ``5_3_fillcell.odb`` of the same build. The first global route
of that build ended with 32,706 tracks of overflow, as in run 023.
The database holds the routes after the repairs and the antenna repair of the
same step, and the router, reading them back with the same layer settings,
reports 31,911 tracks for them. Detailed routing had 62,011 violations after
its first pass and none after the sixth.

``flow/congestion_report.tcl`` runs in the router. From a globally routed
database it writes the router's report of the saved routes, the capacity and
use of every GCell on each layer, and the SRAMs with their pins. From a
routed database it writes the length of wire in each GCell and layer.
``flow/congestion_report.py`` shares the overflow out over zones of the
floorplan, checks that the zones, the layers and the router's markers all
come to the router's total, and draws the heat map below.
``tests/checks/test_congestion_report.py`` is its bad-input test.

Cause
-----

The overflow is the part of met1 and met2 that the layer adjustments of the
global route (``flow/hooks/pre_global_route.tcl``) hold back, and not a lack
of tracks. The adjustments take 48% of the met1 tracks and 39% of the met2
tracks away from the global router, while detailed routing may use them all.
Detailed routing used 229,628 GCell tracks of met1. That is 87% of what the
global router was allowed on met1, and 24% more met1 than the global route
had planned. Where the route overflows, detailed routing put more met1 into
the GCells than the global router had free (second table below). In no zone
did it use more than 76% of the met1 tracks, or 80% of the met2 tracks, that
are free before the adjustment.

In 77% of the GCells with horizontal overflow and in 46% of those with
vertical overflow, detailed routing used more tracks than the global router
saw as free::

    horizontal   7921 GCells, free    115871 tracks, global demand    138097, detailed    136511; detailed above the free tracks in 6104 (77.1%)
    vertical     4397 GCells, free     49282 tracks, global demand     56333, detailed     51989; detailed above the free tracks in 2040 (46.4%)

The same placement, routed globally with every adjustment at 0, overflows
by 182 tracks and has 0.3% more wire. The congestion iterations are not the
cause. With 100 allowed instead of 30 the route and its report are the same,
because the router ends its extra rounds after 11 in both runs.

The SRAMs add two effects. A GCell that holds a macro edge counts only the
tracks clear of the obstruction, and none in the direction in which its far
edge lies inside the macro. The GCells on the south edge of a macro thus
have no met2 or met4 track, and those on its west edge almost no met1 or
met3 track, while the detailed router reaches the pins from outside. The pin
edges overflow on met1 along the edge, and the side edges on met2 beside the
column channels, together 5,440 tracks. In the saved route, 1,733 tracks lie
over the SRAMs, in GCells with no free track on any layer. They come from
nets that the repairs routed again after the first route, which had 109
tracks there. Detailed routing put no wire over the SRAMs.

Timing after global routing is estimated on the global route. That route has
1.28 m of wire on met1 and 1.57 m on met3, and detailed routing put 1.58 m
and 1.28 m there. In the flow's wire values met1 has 5.7 times the
resistance of met3 per micron, so the estimate takes part of the wire as
less resistive than it is once routed.

Where it lies
-------------

A GCell is 6.9 um square and counts with the first zone in the table that
holds its middle. GCells of the die margin count with the zone beside them.
The SRAM edge bands reach one GCell (6.9 um) on each side of the edge. Each
SRAM edge is named by its pins: the write edge carries ``din0`` and
``wmask0``, the read edge ``dout1``, and the side edges the address and
control pins on met3. The layer split exists only for the saved route. The
first route's report gives the direction alone.

.. list-table:: Overflow by zone (tracks)
   :header-rows: 1

   * - Zone
     - met1
     - met2
     - met3
     - met4
     - Saved route
     - First route
   * - SRAM write edges
     - 1,524
     - 67
     - 247
     - 32
     - 1,870
     - 1,980
   * - SRAM read edges
     - 1,148
     - 80
     - 223
     - 51
     - 1,502
     - 1,481
   * - SRAM side edges
     - 24
     - 1,605
     - 30
     - 409
     - 2,068
     - 2,401
   * - Over the SRAMs
     - 236
     - 656
     - 294
     - 547
     - 1,733
     - 109
   * - Channel crossings
     - 368
     - 261
     - 93
     - 94
     - 816
     - 887
   * - West channel (columns)
     - 24
     - 2,143
     - 6
     - 543
     - 2,716
     - 3,608
   * - East channel (columns)
     - 3
     - 739
     - 1
     - 84
     - 827
     - 1,172
   * - South channel (rows)
     - 1,061
     - 7
     - 437
     - 2
     - 1,507
     - 1,411
   * - North channel (rows)
     - 4,399
     - 48
     - 1,001
     - 1
     - 5,449
     - 5,935
   * - North gap
     - 2,231
     - 9
     - 289
     - 2
     - 2,531
     - 2,966
   * - West margin
     - 0
     - 104
     - 0
     - 33
     - 137
     - 29
   * - ``u_ring``
     - 571
     - 99
     - 280
     - 25
     - 975
     - 1,093
   * - ``u_mpk``
     - 504
     - 425
     - 368
     - 114
     - 1,411
     - 1,213
   * - ``u_nco``
     - 16
     - 3
     - 26
     - 0
     - 45
     - 38
   * - ``u_shp`` in the south-east slot
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
   * - East strip (``u_shp``)
     - 3
     - 29
     - 0
     - 1
     - 33
     - 1
   * - ``u_rls`` (south band)
     - 5,829
     - 589
     - 1,816
     - 57
     - 8,291
     - 8,381
   * - All zones
     - 17,941
     - 6,864
     - 5,111
     - 1,995
     - 31,911
     - 32,706

The 104.42 um at the east edge that B0 lacks hold no overflow in either
route.

.. image:: images/028_a0_congestion.png
   :alt: Overflow of A0's saved global route a GCell over the floorplan

The heat map (``runs/images/028_a0_congestion.png``, drawn by
``flow/congestion_report.py --png``) shows the overflow of the saved route a
GCell, summed over the layers, from white (none) to dark red at 10 tracks,
the 99th percentile. The hottest GCell holds 19. The SRAMs are outlined in
blue and the other zones in grey.

Capacity and use by layer
-------------------------

The counts are GCell tracks, one track across one GCell. The tracks
without and with the adjustments are those of the first route, with the
extra off-track capacity that the router gave met3 and met4 during it. The
demand and the overflow are those of the saved route. Detailed use is the
wire length on the layer over 6.9 um. The tally of wire per layer agrees
with the detailed router's own totals within 0.2%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks without adjustment
     - Tracks with adjustment
     - Global demand
     - Detailed use
     - Overflow
   * - met1 (0.45)
     - 507,363
     - 262,474
     - 185,361
     - 229,628
     - 17,941
   * - met2 (0.35)
     - 514,980
     - 312,590
     - 201,126
     - 196,402
     - 6,864
   * - met3 (0.10)
     - 390,623
     - 328,586
     - 228,050
     - 185,950
     - 5,111
   * - met4 (0.10)
     - 375,086
     - 313,502
     - 125,962
     - 111,559
     - 1,995

The free tracks of each zone were read from two further global routes of the
same placement that routed no net, one with the flow's adjustments and one
without. Only met1 and met2 are compared, because such a route does not
reproduce the extra off-track capacity on met3 and met4.

.. list-table:: Free tracks and detailed use in the zones that overflow most
   :header-rows: 1

   * - Zone and layer
     - Free without adjustment
     - Free with adjustment
     - Detailed use
     - Detailed over free with adjustment
   * - North channel, met1
     - 25,676
     - 13,181
     - 17,927
     - 136%
   * - SRAM write edges, met1
     - 11,522
     - 5,812
     - 8,804
     - 151%
   * - SRAM read edges, met1
     - 10,715
     - 5,399
     - 7,407
     - 137%
   * - Channel crossings, met1
     - 3,080
     - 1,596
     - 2,222
     - 139%
   * - North gap, met1
     - 19,580
     - 10,261
     - 12,581
     - 123%
   * - South channel, met1
     - 26,577
     - 13,608
     - 15,405
     - 113%
   * - ``u_rls``, met1
     - 105,570
     - 54,647
     - 62,742
     - 115%
   * - West channel, met2
     - 12,780
     - 7,740
     - 10,249
     - 132%
   * - SRAM side edges, met2
     - 14,040
     - 8,372
     - 10,676
     - 128%

Trials
------

Each trial routed ``4_cts.odb`` of the same build globally in
``build/h5`` with 4 threads and one setting changed. The flow's own settings,
run the same way, gave the flow's route and report exactly. Two trials were
also routed in detail, from the global route alone, without the repairs that
follow it in the flow.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - met1
     - met2
     - met3
     - met4
     - Global wire (m)
     - Detailed route
   * - Flow settings
     - 32,706
     - 19,418
     - 7,593
     - 4,211
     - 1,484
     - 6.598
     - 0 violations, 4.930 m, 747,013 vias
   * - 100 congestion iterations
     - 32,706, the same report
     -
     -
     -
     -
     - 6.598
     - not run
   * - Every adjustment at 0
     - 182
     - 29
     - 64
     - 41
     - 48
     - 6.617
     - not run
   * - met1 and met2 at 0.20
     - 10,046
     - 3,925
     - 2,723
     - 2,307
     - 1,091
     - 6.541
     - 0 violations, 4.879 m, 724,404 vias

B0
--

For B0 the figures give no reason to change the outline, the regions or the
east strip. In A0 the strip that B0 lacks holds no overflow, and the whole
east strip holds 33 tracks (0.1%). The overflow lies in the channels, the
north gap, the SRAM pin edges and the RLS band, which B0 keeps. B0's 33,198
tracks of run 025 are 1.5% above A0, and each layer's share of them is
within one point of A0's. The trials support lower adjustments on met1 and
met2 (0.20) for both steppings. They leave under a third of the overflow and
route as clean, with 1.0% less wire and 3.0% fewer vias. Because they change
the layers of the wires on which timing after global routing is estimated,
the whole flow and sign-off must run again with them. The flow is unchanged
by this run.

Not checked
-----------

The database of run 025's B0 is not in the build folder. The B0 there now
comes from the late change on A0's final database and was used only to try
the report on the narrower outline. The trials' detailed routes ran without
the repairs and the antenna repair of the flow, and neither timing nor
sign-off was run with the 0.20 adjustments. The free tracks of each zone
come from the trial routes in ``build/h5``, not from the report script. The
report's refusal of a database without a global route was seen on
``4_cts.odb``. The effect of the layer shift on timing after global routing
was not measured.
