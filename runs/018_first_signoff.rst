018 First whole sign-off
========================

The whole sign-off run was made on the routed layout of run 016, in modes
``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with
the configuration of ``signoff/tpcc.toml`` pointed at that run's folder. It
took 50 minutes.

::

    SIGNOFF FAIL tpcc_v2 (not signed off): 24 passed; failed: placement, routing, lvs, slack, electrical, record

Passed: lock, design, bench (16 of 16), coverage (lines 98.5%, branches
97.5%), mutants (28 of 30 and 20 of 20), gatesim (24 of 24), size, equiv,
rtl, structure, crossings, grid, macros, antenna, power, ir, drc, parasitics,
corners, clocks, sdc, constrained, exceptions and goals.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss_100C_1v60
     - +0.525
     - +0.399
   * - func, tt_025C_1v80
     - +3.442
     - +0.138
   * - func, ff_n40C_1v95
     - +4.496
     - +0.001
   * - shift, ss_100C_1v60
     - +6.003
     - -1.226 (1,913 endpoints)
   * - shift, tt_025C_1v80
     - +9.625
     - -0.695 (2,163 endpoints)
   * - shift, ff_n40C_1v95
     - +11.077
     - -0.484 (2,526 endpoints)

Every hold miss in ``shift`` runs from ``scan_en`` to the scan enable (SCE)
of ``clk`` registers. The port's ``ring_clk`` budget starts at the mean
arrival of the short ``ring_clk`` tree (1.1 ns at slow corner), and the
``clk`` registers see their clock about 1.8 ns later. The flow never repaired
it, because mode ``layout`` of the constraints cut every path between the two
clocks, ports included.

Other failures
--------------

.. list-table::
   :header-rows: 1

   * - Check and group
     - Count
     - Worst
     - Cause
   * - routing, shorts on met1 to met4
     - 17
     -
     - the router's last violations at three macro corners (run 016)
   * - lvs, shorts
     - 12 nets joined
     -
     - the same wires
   * - electrical, slew (func and shift, ss)
     - 53 pins
     - ``scan_out[3]`` 6.05 ns (limit 1.5)
     - scan output gates (``and2_1``, kept as built) drive their ports over
       long wires; SRAM address pins and a few long nets of the RLS engine
       and kernel, routed longer than estimated
   * - electrical, capacitance (ss)
     - 9 pins in func, 17 in shift
     - ``load_slew9442/X`` 436 fF (limit 353)
     - the same nets
   * - electrical, port buffers
     - 12 ports
     -
     - the scan ports are stitched after the flow buffers ports, and repairs
       took out the buffers of some ring inputs
   * - placement, taps
     - 2 cells
     -
     - cells in the 15 um gap west of the first macro column, whose row
       pieces reach no tap
   * - record
     -
     -
     - ``runs/signoff.csv`` had no row yet

Figures of the run: power 138.97 mW on the workload (SRAMs 53.3, clock 18.1),
static drop 0.354% (6.4 mV), 71,928 placed cells with 0.812 mm2 of cell area,
4.90 m of signal wire, no DRC marker in the GDS.

Fixes tried
-----------

Run 019 tried fixes for the hold of ``scan_en``, the port buffers, the slews
and the taps. None of them is in the flow yet, and this layout is the one
that lands. The same whole run was repeated on this layout from the project's
own ``A0`` folder, with ``--record`` (run 020).
