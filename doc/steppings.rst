Tanganyika-PCC steppings
========================

``tpcc`` is built in three steppings. A0 is the base outline. B0 serves a top
whose decoder, the block east of ``tpcc``, has grown. The top takes a strip of
104.42 um along the east edge of A0, and B0 is A0 narrowed by that strip, with
A0's logic. The height, the SRAM array, the pin layers and the scan chains
stay as they are in A0.

A1 is a metal-only revision of A0 for modems that start the link before their
software writes the loop gains. In A1, ``CAR_GAIN`` and ``DLL_GAIN`` reset to
the tuned loop gains, which cancel more deeply than A0's reset values (the
*Tanganyika-PCC reference model* document, section Cancellation depth). A0 and
B0 keep their reset values.

All three steppings are built from one RTL, the ring node's mended read
answer included, as the sections below describe. The tables and figures of
this document are those of the present RTL's layouts, signed off together in
run 059 (one ``make signoff`` at commit ``3a7cfca``): A0 laid out in run 056,
B0 in run 057 and A1 in run 059.

How B0 is built
---------------

B0 is a late change on A0's final database, not a new build from the
netlist. ``make final STEPPING=B0`` starts from A0's ``6_final.odb``, takes
out everything that depends on the outline and lays B0's floorplan over the
logic that remains (``flow/late_change.tcl``). The flow then places, builds
the clock trees, repairs and routes B0 as it does A0, but stitches no scan
chains. ``make signoff`` builds A0, B0 and A1 and then signs off the three side
by side.

.. list-table:: What B0 keeps and what it redoes
   :header-rows: 1

   * - Part of the layout
     - In B0
   * - Logic, every cell function and connection
     - kept. The setting that keeps it is stored in the database, so the
       repairs may size and buffer cells but never rebuild a cone.
   * - Scan chains and their order
     - kept: every flop keeps its place in its chain, and not stitched again
   * - North, south and west pins
     - kept exactly
   * - East pins
     - moved west by the strip, as the pin rule below gives
   * - SRAM placement
     - kept, the same origins and orientations
   * - Unit regions
     - laid again at B0's outline and dropped after global placement, as in
       A0
   * - Port cells, one buffer at each data and control pin
     - kept, lifted and fixed again beside B0's pins before placement
   * - Spare cells, 62 clusters
     - kept, the same cells and names, moved over B0's placement and fixed
       again after global placement
   * - Placement, cell sizes and repair buffers
     - redone
   * - Clock trees
     - taken out and built again
   * - Taps, antenna diodes, fill and decap cells
     - taken out and inserted again
   * - Power grid and supply pins
     - built again for the narrower core
   * - Wires
     - every net routed again

A0's repair inverters and remapped gates belong to no unit. Before B0 is
placed, each is joined to the region of the cells it connects to, because it
would otherwise be placed in the space between the regions, far from its
nets.

.. figure:: images/tpcc_b0_routed.png

   The routed B0 layout of run 057, of the present RTL (``make routed-picture
   STEPPING=B0``).

Pins
----

Every north, south and west pin of B0 keeps A0's layer, shape and location
exactly. Every east pin keeps its layer, shape and y, and moves west by the
strip in the same order along the edge. The supply pins are the met5 straps,
which follow the core width, so they are compared by name and use only.

``make compare-pins`` checks the rule on the two final DEFs with
``flow/compare_pins.py`` and writes ``build/compare_pins.txt``. It takes the
strip from B0's floorplan and checks it against the two die areas, then
checks every edge pin and the order of the east pins. A single miss fails
it. B0's sign-off (``signoff/tpcc_b0.toml``) also compares B0 with A0's final
DEF in its ``frozen`` check, for the logic, the ports and the pin order.

Settings of B0
--------------

B0 uses A0's flow settings with the additions of ``flow/late_change.mk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``SETUP_SLACK_MARGIN``
     - 0.4 ns
     - On B0's denser placement one window path lost setup slack between the
       clock tree's estimate and sign-off's extracted timing. The repairs at
       placement, after the clock tree and at global routing therefore keep
       a margin.
   * - Slew margin
     - not set
     - At the same steps it added buffers to the crowded channels and left
       more pins over the slew limit after routing.

B0 has a sign-off configuration of its own, with its die area goal and its
own supply feed points at both ends of every met5 strap
(``signoff/power_sources_b0.toml``).

What changes for you
--------------------

The logic, the scan chains and every pin but the east ones are those of A0,
so your netlist connections and scan patterns hold for A0 and B0. The
clock trees, sizes and wires are new in B0, so its insertion delays, port
register skew and port timing differ from A0's, as the tables below show.
Take each stepping's own timing views and clock latency when you balance the
top's clocks. The read registers of each bank are compared with the bank's
``clk1`` pin, because a register clocked ahead of ``clk1`` loses that much of
its read path.

How A1 is built
---------------

A1 keeps A0's base layers, that is every cell, its place and the fill, and
only its wiring layers are made again. It is built by a scripted metal-only
ECO stage that the make flow runs on A0's final database (``6_final.odb``).
A0's RTL is never edited. The RTL change is a patch, which ``make a1-sources``
applies to a copy of the sources under ``build/a1/src``, and A1's sign-off
checks the design and the bench on that copy.

The bits that change are those in which the old and new reset values of
``CAR_GAIN`` and ``DLL_GAIN`` differ: 13 bits, seven whose reset value rises
from 0 to 1 and six whose value falls from 1 to 0. A bit that rises sits on a
flop that resets to 0 (``sdfrtp``), one that falls on a flop that sets to 1
(``sdfstp``). The stage pairs a rising bit with a falling one and lets them
trade flops: each bit's data net moves to the other flop's data input and its
functional loads to the other flop's output, so that each bit now sits on a
flop whose own reset gives its new value, with no gate added. Both flops of a
pair take the same gated clock and the same reset, and each keeps its place
in the scan chain: the pin where its scan path starts moves with the flop's
output. The stage pairs the bits by the load that the moved nets put on their
drivers; the six pairs lie 12 to 99 um apart.

Seven rising and six falling bits leave one bit over, bit 2 of ``DLL_GAIN``'s
``KP`` field (register ``cfg_dll_kp[2]``). It
keeps its flop, and the stage puts a spare inverting gate (``spare_*``) on
the flop's data input and another on its output to the functional loads, so
the flop stores the inverse of the bit and its unchanged reset state reads as
the new reset value. Its scan chain stays on the flop's own output, so scan
shift sees no inversion. The nearest spare clusters lie 120 to 200 um from
these registers, so the stage chooses the spares by the load that each new
net puts on its driver and by the register's slack in A0.

The nets that the change touches lose their old wires and are routed again
on met1 to met3, with li1 and contacts where the router reaches the cells'
pins. Nets whose wires pass within 1 um of a pin connected anew may be moved
by the router; every other net keeps its wires exactly.

Because a traded bit is held by the flop that bears its partner's name,
A1's sign-off configuration lists the traded bits under ``[[retimed]]``, so
that the comparison with the RTL matches them by their logic rather than by
name, and the ECO stage fails when that list and its own table of traded
bits differ.

.. list-table:: What A1 keeps and what it redoes
   :header-rows: 1

   * - Part of the layout
     - In A1
   * - Logic
     - kept, except that six pairs of changed register bits trade flops and
       one changed bit is connected through spare gates on its data input
       and its output
   * - Cells, with taps, antenna diodes, fill and decap cells
     - kept. No cell is added, removed, moved or resized.
   * - Placement and orientation of every cell and SRAM
     - kept exactly
   * - Scan chains and their order
     - kept: every flop keeps its place in its chain
   * - Clock trees
     - kept
   * - Outline, pins and port cells
     - kept exactly
   * - Power grid and supply pins
     - kept
   * - Spare cells
     - kept in place. The spares that the change uses are connected, and the
       others stay as they are in A0.
   * - Wires and vias on met5 and via4
     - kept
   * - Wires and vias on met4 and via3
     - kept, except the old wires of changed nets, which are taken away.
       Nothing new is drawn there.
   * - Wires, contacts and vias on li1 to met3
     - the changed nets routed again, every other net kept

A1's sign-off compares its final layout with A0's and fails when a cell is
added, removed, moved or resized, or when met5 or via4 changes. Its
configuration names these two as the layers held, so li1, mcon, met1 to met4
and via to via3 may change.

.. figure:: images/tpcc_a1_eco_zoom.png
   :width: 600

   A1's change around the configuration registers (``make a1-picture
   STEPPING=A1``, the layout of run 059): the 13 changed register bits in
   cyan, the two spares that the bit left over uses in yellow (cluster 50,
   named), and the changed nets in green. ``images/tpcc_a1_eco.png`` shows the whole die.

The ECO stage's table of every changed bit (register, old and new reset
value, the flop taken or the spares, their distance and the nets rewired),
the shapes changed on each layer and the worst paths through the bits' flops
in A0 and A1 are in ``runs/059_a1_eco.rst``.

What A1 changes for you
-----------------------

A1 has A0's outline, pins, port cells, placement and clock trees, so the A0
pin tables of the *Tanganyika-PCC integration* document, section Pins, hold
for it. Software that writes ``CAR_GAIN`` and ``DLL_GAIN`` before it sets
``CTRL.ENABLE`` sees the same block in every stepping. The scan chains keep
their order and length, but twelve changed bits sit on their partners' flops
and one holds the inverse of its register value, so the scan patterns for A1
must be generated from A1's netlist.

Figures
-------

The tables below set A0, B0 and A1 side by side. They are generated by
``flow/stepping_table.py`` from the whole sign-off reports of the three
steppings, their clock reports on sign-off's extracted parasitics, their
floorplans, the router's reports of their saved global routes (``make
congestion``), and the pin comparison. Each row names the run that it comes
from. After ``make signoff`` and ``make congestion`` for A0 and B0 you write
them again with::

    make steppings-table RUN=RUN RUN_A1=RUN

The script fails, and writes nothing, on a missing input or figure, on a
clock report without extracted parasitics and when B0 breaks the pin rule.

.. include:: steppings_table.rst
