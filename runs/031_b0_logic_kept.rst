031 B0 with the logic kept
===========================

The router's repairs were told to keep the logic: they may size and buffer,
but rebuild no cones, swap no pins and drop no inverters. The setting is
stored in the database by the late-change stage (``tools/keep_logic.tcl``,
commit ``32019e9``). B0 was rebuilt to GDS and checked by
``signoff run signoff/tpcc_b0.toml --only frozen,slack,electrical,clocks,placement``.

The frozen check passed (0 changes of logic, ports and pin order), and so
did placement and clocks. Two checks failed::

    fail setup/func/ss_100C_1v60: -0.059062 ns (at least 0), unit_ph[0]$_DFF_PN0_/Q to u_win.win_sym[2]$_DFFE_PN0P_/D; 1 of 25246 endpoints miss
    fail slew/func/ss_100C_1v60: 7 pins over; worst u_win._4779_/B1_N 1.692 ns (at most 1.5), ...

The failing path runs from the slot phase register in the north gap through
the window's decode logic, with nets of 400 to 830 fF, to a window register
720 um east of its place in A0. After the tree it had +0.292 ns in mode
``layout``, so 0.35 ns went between the tree's estimate and the extracted
wires. Four of the slew pins hang on one such net, behind an inverter of
drive 16 that sizing cannot raise; three more in the shaper lie 18 ps over.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
   * - Global-route overflow
     - 18,018 tracks
   * - Setup after the tree (mode layout), func ss at sign-off
     - +0.292 ns, -0.059 ns
   * - Hold, func ff
     - +0.110 ns
   * - ``clk`` skew, clock slew at tt, port skew (func, ss)
     - 0.502 ns, 125 ps, 0.277 ns
   * - Worst distance to a tap
     - 13.8 um
   * - Frozen check: cells added, removed, resized, moved
     - 5,385, 6,929, 7,809, 66,415
