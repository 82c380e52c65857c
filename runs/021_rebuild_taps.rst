021 Rebuild with the short rows taken out
=========================================

On a new machine, the whole flow was rebuilt from the committed files
(``make gds``, commit ``13ed011``), with one change against run 016: the hook
after the tap step takes out the 467 rows that the first macro column cuts to
12.88 um, with their 462 tap cells, and blocks their place. Cells had been
put there by the repairs, over 15 um from a tap (two cells in run 018, and a
repair buffer at (11.73, 263.84) um in the early check of CI).

Result: the early sign-off check of the globally placed DEF (``make
ci-early``) passed, taps included (68,478 of 68,909 cells on a row judged).
The route did not come out as in run 016:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global routing overflow
     - 49,238 tracks (met1 26,993, met2 11,415, met3 6,820, met4 4,010),
       against 35,352 in run 016
   * - Detailed routing, first call
     - 1,899 violations left
   * - Calls 2 to 4, after antenna repair
     - 1,136, 907 and 880 violations left; 41 antenna nets
   * - Whole flow
     - under 30 minutes on 8 threads

The congestion report of the global router, summed over 200 um tiles, put
the overflow on the window's channel logic (the crossings of the first column
channel with the row channels, up to 2,529 tracks a tile), the south band's
middle, and a column along the west edge beside the north-west macro. That
last column carried received-sample nets: the input buffer of
``rx_tdata[17]`` stood at (65, 1626) um, in the north gap, while its pin is at
(0, 716) and its load at (77, 1194).

Cause: 2,749 cells of the globally placed design belonged to no unit region,
2,556 of them buffers that the timing-driven global placement had added. The
legalizer keeps every cell outside a group out of all regions, so those cells
went to the space the regions leave (1,058 in the north gap, the rest in the
channel mouths), and their wires crossed the crowded channels. Run 023 acts
on this.
