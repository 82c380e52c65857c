030 B0 as a late change on A0's database, first trial
======================================================

From this run B0 is no longer placed from the synthesized netlist. It starts
from A0's final database (``flow/late_change.tcl``, at commit ``8ddda60``):
the fill, tap and diode cells, the 1,735 cells of the clock trees, every wire
and the power grid are taken out, the die is narrowed by the strip of
104.42 um, the east pins move west by the strip, every other pin keeps its
shape, and B0's floorplan (macros at A0's places, blockages and unit regions)
is laid again. A0's repair inverters and remapped gates carry no unit name,
so each is joined to the region of the cells on its nets (9,933 cells; one
stays outside every region). Global placement then runs without a new scan
stitch (``flow/hooks/late_global_place.tcl``), and the rest of the flow is
A0's::

    late_change: 163452 fill, tap and diode cells taken out
    late_change: 1735 clock tree cells taken out, 12460 sinks joined to their roots
    late_change: 125 pin shapes put back, 25 on the east edge moved by the strip
    late_change: 9933 cells joined to a neighbour's region, 1 left outside every region

The layout reached GDS with a clean route: 19,523 tracks of global-route
overflow (A0: 32,706), setup +0.326 ns in mode ``layout`` after the tree,
0 router violations after the ECO.

The frozen check refused it. Run on the globally routed DEF, ``logic``
found 3,725 changes::

    fail logic: 3725 changes: u_mpk.g_order[1].u_term.high_part[10] (its logic differs from remap31665.Y on), ...

The repairs at placement and after the tree had rebuilt cones of logic
(cells named ``remap*``), which a late change may not do. Run 031 keeps the
logic. On the floorplan database the same check had passed (3 of 3 items),
so taking out the tree, the fill and the diodes is accepted.
