019 Fix trials after the first sign-off
=======================================

Three full layouts were started from the flow of run 016 with fixes for the
failures of run 018. All were stopped before detailed routing ended, and none
of the changes was kept.

.. list-table::
   :header-rows: 1

   * - Change
     - What happened
   * - Mode ``layout`` bounds the clock crossings from register to register,
       as the sign-off modes do
     - With ``clk`` at 13.333 ns and ``ring_clk`` at 40 ns, paths that the
       clock-level bound had covered met edges 1 ps apart: the placement repair
       started at -9.19 ns on 13,447 endpoints (``u_ring.u_node.copy_const``)
       and resized 22,081 cells for nothing.
   * - Mode ``layout`` keeps the clock-level setup bound, takes the hold
       exception from register to register and times ``scan_en`` from its
       ``ring_clk`` budget alone
     - Placement repair ended at +0.267 ns and the tree's repair added 660
       hold buffers on the ``scan_en`` branches, as intended.
   * - A hook after the placement repair gives every signal port a buffer
       (32 added, 91 kept) and keeps them all (``set_dont_touch``)
     - A kept driver stops later repairs from buffering its net, so the
       high-fanout port nets (``scan_en``, ``test_mode``) stayed unbuffered.
       Global routing overflow rose to 71,328 tracks, against 35,352 in run 016.
   * - Slew and load repaired 20% under their limits
     - Without them (trial ``_m``) the overflow was still 64,580 tracks, so the
       kept port buffers are the main cause.
   * - The RLS region starts at the first macro column
     - Not judged, because the overflow hid it.

The next attempt should keep only the buffers of low-fanout ports and let the
repairs build the trees of ``scan_en``, ``test_mode`` and the resets, and it
needs a whole run of its own.
