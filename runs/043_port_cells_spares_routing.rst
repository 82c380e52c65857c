043 Port cells, spare cells, clock slew and the global route
============================================================

Release 1.1 lays both steppings out again with the RTL, outline and pins of
release 1.0.1. This record covers the trials of A0 that decided the flow's
changes, each built from the sources in a folder of its own
(``make gds TRIAL=rNN``, 8 threads), and the causes behind them. The
release's own layouts and sign-off are run 044.

Port cells
----------

In release 1.0.1 the flow's port buffering put a buffer on each port, but the
placer put it where its fanout pulled it, so some inputs carried a long wire
inside the block (A0 ``rx_tdata[6]`` 0.149 pF at the pin, B0 ``scan_in[2]``
0.151 pF) and their timing models, which hold one lumped pin capacitance,
were up to 151 ps optimistic with sign-off's drivers (run 037).
``flow/port_cells.tcl`` now creates one ``sky130_fd_sc_hd__buf_4`` a port
before global placement, on the free site nearest the pin found in the
database, fixed, with the cell and the pin's net kept from sizing and
buffering. The flow's own port buffering is turned off
(``DONT_BUFFER_PORTS``). The scan stitch already followed a port buffer on
``scan_in`` and ``scan_out``, so the chains are unchanged in length and
order::

    port_cells: created 123 port cells
    port_cells: placed 123 port cells; farthest 18.2 um from its pin (sym_tvalid)

Spare cells
-----------

``flow/spare_cells.tcl`` adds clusters of twelve spares and a tie cell after
global placement, at centres that ``flow/spare_sites.py`` chooses over the
placed logic (binned at 20 um, a greedy cover at 180 um, then more clusters
where most cells lie farthest from one, up to 1% of the logic cells). The
logic's spread asked for more clusters than 1% would give::

    spare_cells: 66744 logic cells, 0 clusters in the database, 56 wanted
    spare_sites: 66744 cells in 4593 bins of 20.0 um
    spare_sites: 70 clusters cover every cell within 180.0 um

The first trial tied only inputs of signal type ``SIGNAL``, so the flops'
``CLK`` pins stayed open. Sign-off's structure check found them
(``fail undriven: 148 undriven nets and pins ... spare_00_dfrtp.CLK``);
its ``equiv``, ``rtl`` and ``placement`` checks passed on that trial's final
netlist with the spares in it (``--only structure,equiv,rtl,placement``,
447 s for ``rtl``). Clock pins are now tied low too. The project's own
equivalence check of the globally placed netlist passed with the spares
(``equiv: PASS``).

Clock slew
----------

The tree builder aims the leaves at the libraries' own slew unless the SDC
gives a clock path limit, and it aims at 4/5 of such a limit. In release
1.0.1 it aimed at 162.8 ps at the slow corner and left 163.7 ps there and
147 ps at tt_025C_1v80, against 150 ps. A limit of 140 ps made it aim at
107.8 ps and added 0.75 ns of insertion delay. ``flow/hooks/pre_cts.tcl``
now sets 175 ps, an aim of 134.8 ps::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 134.8 ps at the registers (set_max_transition -clock_path, within twice the libraries' pace) ...
    [INFO CTS-0901]  Latency 3634.4 - 3761.7 ps, skew 127.4 ps, largest slew at a register 138.0 ps, wire 206223 um

.. list-table:: ``clk`` tree at the slow corner, the tree builder's figures
   :header-rows: 1

   * - Build
     - Aim
     - Largest slew at a register
     - Insertion delay
     - Skew
   * - Release 1.0.1
     - 162.8 ps
     - 163.7 ps
     - 3.097 to 3.193 ns
     - 95.9 ps
   * - Limit 140 ps (trial r11)
     - 107.8 ps
     - 108.9 ps
     - 3.851 to 4.028 ns
     - 177.0 ps
   * - Limit 175 ps (trial r12, the flow)
     - 134.8 ps
     - 138.0 ps
     - 3.634 to 3.762 ns
     - 127.4 ps

The limit stayed in the stage's SDC, so the repairs at global routing held
clock pins to it too; ``flow/hooks/post_cts.tcl`` now lifts it to the SDC's
1.5 ns once the tree is built.

Global route
------------

Run 028 found the overflow of release 1.0.1 (32,706 tracks) to be the share
of met1 and met2 that the global router's layer adjustments held back. The
same placement routed with every adjustment at 0 overflowed by 141 tracks on
137 gcell edges (a route of 1.0.1's ``4_cts.odb``), all of it at the macro
corners where the row channels meet the column channels, and beside the write
pins of the north row's middle macro (x 835 to 900 um, y 1,621 to 1,642 um).
Three different attempts followed, each a whole trial; the figures are the
router's tracks of overflow, in the first route and in the route that
detailed routing starts from (its congestion report after the repairs and
the antenna diodes):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - First route
     - Detailed routing starts from
   * - 1 (r11)
     - layer adjustments 0 on met1 to met4
     - 201
     - 566 on 371 edges
   * - 2 (r12, r14)
     - and routability-driven placement aims at 90% of the tracks
       (``-routability_target_rc_metric 0.9``)
     - 15 (r12), 4 (r14)
     - 29 on 22 edges (r12), 21 on 17 edges (r14)
   * - 3 (r13)
     - and a full global route of the repaired netlist after the repairs
     - 4, then 252 in the full route
     - 177 on 139 edges
   * - 4 (r15)
     - attempt 2 and soft blockages over the four channel crossings
     - 1,329
     - 1,093 on 806 edges

Attempt 2 is the best and the flow keeps it. The repairs after the first route
add about 1,500 buffers and 5,000 resized cells, whose incremental routes
raise the overflow from 4 to 21 tracks; routing everything again spread them
worse (attempt 3). Blocking the crossings pushed the window logic, which its
region holds in the channels, against the blocked squares (attempt 4). What
remains lies where the row channel between the north and middle macro rows
meets the west column channel, beside the macro corners, and at the write
pins of the north row's middle macro. Detailed routing clears it. Zero
overflow was not reached, and ``signoff/pending`` lists the figure.

ECO stage
---------

With every track given to the global router the channels are full, and an
incremental detailed route of the ECO's changed nets can end with shorts in
them. In trial r12 one call on the sized drivers' nets left 24 shorts, all
in the gap between the first macro column's two upper macros (x 708 to
714 um, y 1,152 to 1,208 um), ``more nets than tracks``. Calling the router
again on only the violating nets went from 10 to 28 shorts. The stage now
takes out the wires of the violating nets and of every cell within 10 um of
a violation and routes them again, up to three further calls.

Not checked
-----------

- The trials were not signed off, apart from the four checks above on r11.
- A global route with 0 overflow was not reached.
