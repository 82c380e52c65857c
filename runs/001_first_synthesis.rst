001 First synthesis of the real RTL
===================================

The first complete RTL of ``tpcc`` was synthesized with ``make synth`` at the
slow corner (ss_100C_1v60), with registers kept by name and the six units kept
as hierarchy. A second synthesis at ``NTERMS`` = 6 was run by hand into its
own folder to see how far the size parameter moves the area. The floorplan
generator was then run on both netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area without scan
     - Cell area with scan
     - Core (A0)
     - Aspect
   * - ``NTERMS`` = 8
     - 71,993
     - 14,454
     - 0.758 mm2
     - 0.849 mm2
     - 2,285.7 x 1,860.5 um
     - 1.229
   * - ``NTERMS`` = 6
     - 64,719
     - 12,489
     - 0.670 mm2
     - 0.749 mm2
     - 2,277.9 x 1,765.3 um
     - 1.290
   * - Plan
     - 38,000
     - about 7,000
     -
     - 0.47 mm2
     - 2,252 x 1,496 um
     - 1.5

Synthesis itself closes the clock by its own layout estimate: it reported
71,993 cells, 14,454 of them registers, and the clock of 13.33 ns missed by
0.003 ns (the line stands among the log excerpts in ``tools/logs``).

The flops per unit at ``NTERMS`` = 8 were 5,089 in ``u_rls``, 3,010 in
``u_mpk``, 2,078 in ``u_shp``, 1,576 in ``u_ring``, 1,361 in ``u_win`` and 1,285
in ``u_nco``. The cell area per unit, with scan, was 0.280 mm2 in ``u_rls``,
0.235 in ``u_mpk``, 0.124 in ``u_shp``, 0.082 in ``u_nco``, 0.071 in ``u_ring``
and 0.053 in ``u_win``.

Diagnosis
---------

The core width is fixed by the macro array and the B0 strip, so the height
alone absorbs the cell area. At 43% utilization the outline stays inside the
aspect window of 1.45 to 1.6 only up to about 0.53 mm2 of cells with scan.
The netlist is 1.6 times that, and at ``NTERMS`` = 6 still 1.4 times, so the
generator fails on the aspect and the outline cannot be frozen. The cell count
(71,993) is also close to the locked ceiling of 76,000.

The synthesis log also reports an open input, ``rls_w_lin`` of ``u_shp``
(``tpcc.sv``, line 187), which the RTL then connected to the linear weight.

Outcome
-------

The outline stays open until the RTL comes down to about 0.53 mm2 of cells
with scan. ``u_rls`` and ``u_mpk`` hold 60% of the area. The layout runs that
follow use the derived outline with the aspect window opened, first through a
wrapper kept outside the repository and later through a row ``floorplan`` in
the pending list, which the generator reads. They measure placement and
timing meanwhile.
