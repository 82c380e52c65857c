053 First layout of the mended ring node
========================================

A fresh clone of commit ``b5d4342`` (the ring node's read answer mended in
``8aeb24e``, the ECO stage timing propagated clocks), with ``build/`` linked
to an empty folder, ran ``make gds STEPPING=A0`` on 8 threads, to be followed
by B0, A1 and the hand-off views. A second clone of ``7c1e44e`` (release
1.2's sources) ran ``make grt STEPPING=A0`` beside it for comparison. No
sign-off was run on this layout.

Synthesis and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7c1e44e``
     - ``b5d4342``
   * - Cells after synthesis (``build/synth/results.txt``)
     - 63,035
     - 64,062
   * - Worst setup at the global route's repair, before it
     - -0.858 ns, 1,075 endpoints
     - -1.826 ns, 2,352 endpoints (``u_win.read_index[30]``)
   * - Buffers inserted and cells resized by that repair
     - 39 and 4,393
     - 1,164 and 5,922, with 364 cones rebuilt
   * - Hold buffers of the tree stage's repair
     - 196
     - 439

The one-line change of the ring node moved synthesis by 1,027 cells and
every later stage with it. The tree builder itself propagates the clocks in
the router (a session that builds the tree of ``7c1e44e``'s placement reads
``is_propagated`` 1 for ``clk`` right after it), so the line that the
post-tree hook now has changes nothing there.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ran into its time limit of 2,700 s and left 27
violations (``DRT-9910``). The ECO stage then timed the built trees: its
"before" line read hold +0.061 ns in mode shift, hold repair fixed 27
endpoints and left +0.143 ns. Its reroutes did not converge to zero:

.. list-table::
   :header-rows: 1

   * - Round
     - Router violations left
   * - Repairs: first route, rounds 1 to 3
     - 96, 22, 62, 24
   * - Sizing on extracted wires: first route, rounds 1 to 3
     - 92, 45, 25, 27

The 27 left after the sizing are all shorts, on met1 to met4, in one area
from x = 708 to 758 um and y = 1,153 to 1,210 um
(``5_4_eco_sizing_1_2_3_drc.rpt``). That area is the crossing of the
channels between the SRAMs of banks 0, 1, 3 and 4: the vertical channel runs
from x = 708.4 to 758.5 um and the horizontal one from y = 1,153.1 to
1,205.8 um. The placed database holds 642 cells there, mostly the window's
write rows (``row_write_addr``, ``row_write_data``, ``row_write_bank``), bank
write registers and their a22o gates, so the wires that cross between the
four SRAM corners have little room left. Extracted timing after the sizing, mode
shift: setup +5.253 ns, hold +0.134 ns, 30 slew and 7 load misses left for
the split round. Each detailed route of the whole database took about ten
minutes. The run was stopped in the ECO stage's split round, after 2 h 55
min, once run 054 had shown the cause.

Open
----

The shorts sit where the four channels meet. Run 054 keeps cells out of the
crossings with soft placement blockages, as over the channel mouths.
