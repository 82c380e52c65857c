027 Whole sign-off of the sized layout: SIGNOFF PASS
====================================================

``make signoff`` at commit ``9c7aab6``, without ``--record``, so that the
record check compares the run with the figures of run 026. The flow of that
commit is run 024's ECO with its second round (``flow/eco_sizing.tcl``): the
routed wires of run 024 are extracted with the kit's OpenRCX rules (the max
rules for the slow corner, the min rules for the fast), the slew limit is
aimed 10% low (1.35 ns), and each driver of a pin or net over its limit is
swapped for the strongest cell of its function up to drive 12. It swapped 10
drivers (inverters and buffers of drive 2 to 8), legalized them with every
other cell held, and routed their 20 nets again with 0 violations; by its
own extraction no pin was then over 1.35 ns. A trial build of the same flow
in a folder of its own (``TRIAL=_s``) had written the same ``6_final.def``.

Before the sign-off run, ``make signoff`` checked the committed met5 feed
points against the layout, ran the floorplan check, the four-state bench in
both reset orders and the scan shift of the routed netlist through all eight
chains (12,476 bits), and all passed. The sign-off run took 25 minutes.

::

    SIGNOFF PASS tpcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpt is ``runs/signoff/027_whole_signoff.txt``; no item failed. The
pending list was empty.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss_100C_1v60
     - +0.327
     - +0.584
   * - func, tt_025C_1v80
     - +3.362
     - +0.265
   * - func, ff_n40C_1v95
     - +4.467
     - +0.137
   * - shift, ss_100C_1v60
     - +5.931
     - +0.584
   * - shift, tt_025C_1v80
     - +9.539
     - +0.265
   * - shift, ff_n40C_1v95
     - +10.994
     - +0.137

Other figures of the run: 73,629 cells placed, 0.815 mm2 of cells (78.2% of
the core with the macros), 4.97 m of wire, 0 router violations, 0 DRC
markers over 236 rules, LVS clean (the SRAMs as black boxes), no antenna
fault, the worst cell 13.8 um from a tap; power 139.02 mW on the workload at
tt, static IR drop 0.355% (6.39 mV) fed at both ends of every met5 strap;
coverage 98.5% of lines and 97.8% of branches; mutants 28 of 30 and 20 of 20;
gate simulation 24 of 24; the record check 17 of 17 figures within 2% of
run 026.

Clock trees
-----------

The project's clock report (``make clocks`` on the final database with the
run's extracted parasitics, each corner alone; the reports are in
``runs/clocks/``):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Sinks
     - Insertion delay (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - ``clk``, slow
     - 11,454 (11,438 register pins and the 16 SRAM clock pins)
     - 3.484 to 4.044, mean 3.751
     - 0.560
     - 3.545 to 3.841
   * - ``clk``, fast
     - the same
     - 1.251 to 1.498, mean 1.389
     - 0.247
     - 1.305 to 1.420
   * - ``ring_clk``, slow
     - 966
     - 1.112 to 1.156
     - 0.045
     -
   * - ``ring_clk``, fast
     - 966
     - 0.442 to 0.461
     - 0.019
     -

The SRAM clock pins lie inside the spread of the registers they talk to; the
earliest ``clk`` sinks are the read registers of bank 7 (3.484 ns at slow),
0.306 ns before the clock pin of that bank's read port (``clk1``, 3.790 ns),
which costs their read path that much of the period; setup still holds. The skew of ``clk`` rose from 0.159 ns
(run 013, placement estimate) to 0.560 ns here: the tree is no longer built
inside the unit regions, and the RLS engine's registers, furthest from the
root, come last. Sign-off's clocks check passed, with a port skew of 0.170 ns
at slow against its limit of 0.5 ns and a clock slew of 147 ps at tt against
150 ps.
