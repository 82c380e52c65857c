033 ECO round that splits long nets
====================================

The ECO stage's sizing round upsizes drivers on extracted wires, which
cannot mend a detour behind a driver at its strongest. A third round was
added (``flow/eco_sizing.tcl``, ``eco_split_round``): each net with a pin
still over the slew limit, or over its load limit, gets a buffer of drive 8
halfway between its driver and the loads over the limit, which the buffer
then drives, and both halves are routed again.

With the split aimed at 1.45 ns and B0's setup margin alone, the ECO split
one net and reported no pin over 1.45 ns, but sign-off found six::

    fail slew/func/ss_100C_1v60: 6 pins over; worst u_win.row_write_data[1][28]$_DFFE_PP_/SCE 1.641 ns (at most 1.5), ...

These hang on a branch of the scan enable net: an inverter at (714.8,
372.6) um with loads about 830 um north, on 2.77 mm of wire. The ECO's
extraction and sign-off's differ on it. Timed alike (the same timer, mode
func, ss), the pin reads 1.641 ns on sign-off's parasitics and 1.441 ns on
the ECO's, with 542 fF against 518 fF of capacitance on the net.

.. list-table:: Slew at ``u_win.row_write_data[1][28]$_DFFE_PP_/SCE``, ss, func (ns)
   :header-rows: 1

   * - Parasitics
     - Sign-off's timer
     - The router's timer
   * - Sign-off's extraction
     - 1.641
     - 1.097
   * - The ECO's extraction
     - 1.441
     - 0.918

The router's own timer reads this pin a third lower still, while it reads
``rebuffer31446/A`` exactly as sign-off does (1.432 ns), so the difference
lies in how the slew of a long resistive wire is reduced, and the ECO must
aim well under the limit. The split now aims at 1.30 ns, 13% under 1.5 ns
(run 034). The sizing round's aim of 1.35 ns was left as it was.
