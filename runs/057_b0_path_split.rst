057 B0's long nets split along their routes; A1 on run 056's A0
===================================================================

In run 056's clone, with the ECO stage's fourth round (``b709f0e``) and the
A1 stage's changes as they stood before ``1c44956`` was committed (the same
code, comments aside). A0 and B0 were laid out again by ``make gds``: the
stamps sent A0 through its ECO stage again (its scripts had changed) and B0
through its own.

A0 and B0
---------

A0's ECO stage left no slew or load miss after its split round, so the new
round did not run, and A0's final DEF came out byte-equal to run 056's. B0's
ECO stage, after its split round, counted 7 slew and 1 load misses against
its 5% margin, on two nets (run 056's record took them for one):

- ``u_win._1527_``, the output of ``u_win._3664_`` (``a22o_4`` at x = 757.2,
  y = 1,166.9 um), to a split buffer 137 um east in the channel between the
  first and second SRAM rows, routed 2,467 um: down the west column channel,
  east along the channel between the second and third rows, up the east one
  and back west (537 fF against 353 fF);
- ``eco_split_net_0``, from a split buffer that the macros had pushed back
  beside its driver in the north strip, 4,533 um to ``rebuffer28087`` in the
  same strip and to ``antload69`` and two antenna diodes in the east column
  channel, by way of the die's west edge (4.08 ns at ss).

The split's new nets had taken the old detours again: the channel between
the first two rows is full at that place, and the split buffer halfway on
the straight line does not shorten the way the router finds. The fourth
round followed each net's routed wire from its driver to its farthest pin
over the limit and put ``buf_8`` cells on that way at equal shares of its
length: 4 on the 4,521 um net, 2 on the 2,460 um one. The stage's extraction
then counted no slew and no load miss (setup +6.392 ns, hold +0.139 ns in
mode shift).

``make signoff-stepping STEPPING=B0 SIGNOFF_ARGS="--record -j 7"``:
``SIGNOFF PASS tpcc_b0: 30 passed; not applicable: lock, levels, faults,
record`` (excerpt ``runs/signoff/057_b0_whole_signoff.txt``), with the
floorplan check of the placed and final layouts, the four-state bench and
the scan shift passing before it, and ``frozen`` against run 056's A0
passing. Setup +0.243 ns in mode func at ss, hold +0.139 ns at ff; 63,526
logic cells, 75,998 placed; die 3,903,304 um2; ``clk`` port skew 0.212 ns,
clock slew 102.6 ps at tt; 141.34 mW, IR drop 0.328% (SRAM power est.). The
clock report (``runs/clocks/057_b0_clocks_*.txt``; ``clk`` at ss 3.767 to
4.152 ns, skew 0.385 ns), ``CHECK VIEWS PASS tpcc_b0`` (64 of 64) and
``parasitics_correlation: PASS B0: 288 figures within their bounds`` ran
after it. ``--record`` renewed B0's row of ``runs/signoff.csv``.

A clean clone of ``97a7731`` (synthesis, A0 and B0 from an empty build
folder, 8 threads) gave a netlist, an A0 final DEF and a B0 final DEF
byte-equal to these.

A1 on run 056's A0
------------------

Each attempt ran ``make gds STEPPING=A1`` in the same clone; the ECO stage
takes about 3 minutes.

1. As at release 1.2: the route stopped with no access point for
   ``cfg_car_ki[0]``'s scan data pin (the dead scan net of a buffer, left
   with its driver alone when the pin moved, kept a via on it) and for
   ``spare_41_xor2/A`` (a tie net's via, left by the changed tie net).
2. Scan path moved where it starts, old wires of the changed nets taken out:
   ``spare_41_xor2/A`` still had no access, boxed in by held met1 wires.
3. Nets over the spare gates' pins released and routed again with the
   changed nets, wires destroyed: 61 violations left, pins of released nets
   walled in.
4. Released nets kept their wires: 4 shorts between a moved flop output and
   the buffer beside it that it used to drive; three further calls did not
   clear them.
5. Nets within 1 um of every pin connected anew released (86): 0 violations,
   but the router's own antenna cure inserted 2 diodes, new cells.
6. With the antenna cure held to metal bridges: 0 routing and 0 antenna
   violations, 75 changed, 5 removed and 50 of 86 released nets moved, the
   frozen check's ``nets_rerouted`` 130, no cell added, removed, moved or
   resized. Sign-off failed ``electrical``: 4 nets over, all from spare
   cluster 50, 120 to 160 um from the registers: ``cfg_dll_ki[3]``'s and
   ``cfg_dll_kp[0]``'s outputs (133.2 fF against 106.2, 120.4 against 115.4),
   ``spare_50_mux2/X`` (195.0 against 186.8) and ``u_ring._05352_``
   (96.6 against 93.4; slews to 1.87 ns).
7. Met4 allowed to the changed nets: worse (``cfg_dll_kp[0]``'s output
   176.7 fF).
8. Output sides' wire reckoned to the start of the scan path too and with a
   detour allowance of 1.3, and a scan path through a buffer that also has
   functional loads kept on that buffer where cheaper: 2 nets over, both
   inputs of rebuilt data sides driven by weak cells (``u_ring._03806_``,
   ``inv_1``, 122.4 fF against 115.4, its wire 543 um; ``u_ring._05352_``,
   ``nand2_1``, slew 1.539 ns against 1.486, 453 um).

9. Attempt 8, with the rebuilt inputs' old drivers (which drive nothing)
   moved with all their inputs onto their strongest input net: the two
   rebuilt inputs passed, and a spare ``nor2`` of cluster 50 driving
   ``cfg_car_kp[3]``'s data pin reached 102 fF against 86.1 fF. Not kept.
10. Those old drivers used as inverting spares (every input on the net to
    invert), beside the registers, and data sides' spare wire reckoned at
    1.5 times as well: every side found a spare, and two data sides on
    cluster 50's gates were over (``spare_50_a21oi`` 87.5 fF against 77.8,
    ``spare_50_nor2`` 94.7 against 86.1; slews to 1.67 ns). At data-side
    allowances of 2.0 and more some side found no spare. Not kept.

Attempt 8 is the stage of ``c7c6828``; a clean clone of ``97a7731`` with it
gave the same two misses and ``nets_rerouted`` 136.

The changed nets' routed wire was 1.1 to 3.1 times the half-perimeter of
their pins; releasing every net in their boxes (8,496 nets, 1,145 of them
moved) shortened them by 3 to 14% only. With the whole pool of spare gates
within 200 um of the bits, no assignment met a wire allowance of 1.2 on every
net (the rebuilt data sides have none to spare).
