032 B0 with repair margins for setup and slew
==============================================

To cover the 0.35 ns that run 031 lost after the tree, B0's repairs at
placement, after the tree and at global route were given a setup margin of
0.4 ns, and, for the slew pins, a slew margin of 20%
(``flow/late_change.mk``). Setup then held: the slack check passed all 45
items, func +0.218 ns at ss. The slew got worse::

    fail slew/func/ss_100C_1v60: 9 pins over; worst u_win.g_bank[5].u_sram.u_macro/din0[1] 2.425 ns (at most 1.5), load_slew34309/A 2.372 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_win.row_data[0][7]$_DFF_PN0_/Q 428.1 fF (at most 365.3)

The nets over the limits are detours. ``u_win.row_data[0][7]`` joins three
pins about 200 um apart, but its routed wire holds 1,287 um of met1 and
766 um of met2; the net into bank 5's ``din0[1]`` holds 1,012 um of met1.
Both cross the meeting of the first column channel and the north row channel,
the most crowded place of the global route (run 028). The slew margin's
extra buffers raised the global-route overflow from 18,018 to 21,888
tracks, with 26.5% of it in the north channel (met1, 4,528 tracks), 10.4% in
the north gap and 8.7% in the west column channel. The slew margin was
dropped again; the setup margin stays.

What the ECO's sizing round can reach was not changed here: the drivers of
these nets were already at their largest or were flops.
