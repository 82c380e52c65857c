024 ECO on the routed database
==============================

A stage of its own after detailed routing (``make eco``, ``flow/eco.tcl``)
mends what the flow's repairs left on the clean route of run 023, in mode
``shift``, where ``scan_en`` is free: a buffer on each signal port without
one, slew and load repair with a 20% margin, hold repair with a 0.1 ns
margin, then only the new, resized and moved cells are legalized, the nets
they touch lose their wires, and the router routes them again.

Three versions were run on the same route; each took about 3 minutes.

.. list-table::
   :header-rows: 1

   * - Version
     - ECO's own figures
     - Sign-off, ``--only slack,electrical,routing,antenna``
   * - Ports with a buffer of the ``buf`` family only
     - 81 ports buffered; 0 router violations after
     - not run
   * - Ports with a ``buf`` or ``clkbuf`` cell count as buffered; repairs
       on the global router's estimate (kept)
     - 67 ports buffered; slew misses 61 to 0 and load misses 22 to 0 by the
       estimate; hold +0.057 to +0.135 ns; 606 nets routed again; 0 router
       violations after
     - slack, routing and antenna pass; port buffers pass; slew over 1.5 ns
       on 12 pins at ss (17 before), worst ``antbuf22440/A`` 3.276 ns; load
       over the limit on 4 pins (3 before), worst ``rebuffer748/Y`` 728.1 fF
   * - Same, with the routed wires extracted first (OpenRCX with the kit's
       max and min rules, one SPEF a corner)
     - the extraction showed 14 slew and 2 load misses, which the repairs
       mended; 368 nets routed again; 0 router violations after
     - slack failed: setup -0.319 ns in mode func at ss, from
       ``unit_ph[0]`` to ``u_win.win_sym[1]``; slew over 1.5 ns on 14 pins
       (worst ``load_slew22610/A`` 5.556 ns) and load on 5 pins, all on
       buffers the ECO had placed, whose wires it had only estimated

The kept version leaves the misses on nets that the global router's estimate
does not see as long, mostly an antenna repeater that the router's antenna
repair put on a long wire. They stand in ``signoff/pending``. Repairing them
needs the routed wires of the new nets too, that is, extraction after the
ECO's route and a second round, which was not tried.
