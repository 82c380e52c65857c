058 Spare clusters beside the loop-gain registers (trial, not kept)
===================================================================

In run 057's clone, two trials of spare clusters placed for A1's change
(patch kept as a trial, not committed): ``flow/spare_cells.tcl`` wrote seed
points from the loop-gain registers of the register bank (``cfg_car_k*`` and
``cfg_dll_k*``, 10 registers each) and ``flow/spare_sites.py`` gave each seed
the nearest free bin before the coverage rule. ``make gds STEPPING=A0`` from
global placement on, 8 threads, with run 053's synthesis, then ``make gds
STEPPING=A1`` with the A1 stage of ``c7c6828``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters
     - A0
     - A1
   * - 1: one cluster at the centre of each group
     - 66 (run 056: 62); seeds 7.9 and 9.5 um from their bins
     - routed and through the ECO stage in about 45 minutes
     - 26 inverting spares needed, no data side rebuilt; 3 output sides
       (``cfg_car_ki[1]``, ``[3]``, ``[4]``) found no spare within their
       load limits, at output-side wire allowances of 1.0, 1.15 and 1.3
   * - 2: one cluster for every three registers of each group (8)
     - 72 (1.36% of the logic cells)
     - the ECO stage's sizing round left 17, then 25 and 25 router
       violations after three further calls (553 nets taken out); stopped
     - not reached

A0 of either trial would have needed new sign-off runs of A0 and B0 as well;
neither was kept, and A0 and B0 stay run 056's and run 057's layouts.
