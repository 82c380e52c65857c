059 A1 by flop trades; make signoff of A0, B0 and A1
=====================================================

In run 057's clean clone (synthesis, A0 and B0 built from an empty build
folder at ``97a7731``, 8 threads), pulled step by step to the commits named
below. A0's and B0's layout inputs have not changed since ``97a7731``, so
only A1's ECO stage and the views ran again.

A1's ECO stage, trials
----------------------

Each trial ran ``make gds STEPPING=A1`` (about a minute) on run 056's A0 and
then a timing session of the project's own on the stage's final database
and the flow's extraction (``report_check_types -max_capacitance -max_slew``
at ss_100C_1v60, with each changed net's load against its driver's limit).
On the stage of ``fb3a86c`` that session gave two drivers over their limits
(``u_ring._03806_``, ``inv_1``, 121 fF against 115; ``rebuffer3768``,
``inv_1``, 118 fF against 115) and 15 changed nets above 0.7 of their
limits, the worst at 1.04: sign-off had failed the first of these and a
slew behind ``u_ring._05352_`` (run 057).

1. Global route of the changed nets without its rip-up passes
   (``-congestion_iterations 0``): the changed nets' wire was 34,058 um
   against 34,025 um, and a spare ``nor2`` of cluster 50 came out over its
   limit (97 fF against 86). Not kept. The detours (a 180 um connection
   routed 453 um, up to y = 300 um and back) follow from the held wiring's
   use of met3, not from the route's passes.
2. Flop trades (``flow/a1_rewire.tcl`` of ``9666481``): of the 13 bits, 7
   rise from 0 to 1 (flops ``sdfrtp``) and 6 fall from 1 to 0 (``sdfstp``).
   The stage paired six of each, 12 to 99 um apart, and each pair traded
   data nets and functional loads, each flop keeping its scan path:
   ``cfg_car_ki[0]`` with ``cfg_car_ki[2]``, ``cfg_car_ki[1]`` with
   ``cfg_dll_kp[3]``, ``cfg_car_ki[4]`` with ``cfg_car_kp[2]``,
   ``cfg_car_kp[3]`` with ``cfg_car_ki[3]``, ``cfg_dll_ki[4]`` with
   ``cfg_dll_ki[3]`` and ``cfg_dll_kp[0]`` with ``cfg_dll_ki[2]``. The bit
   left over, ``cfg_dll_kp[2]``, took cluster 50's ``nand2`` and ``inv``
   (120 and 118 um). 34 nets changed (75 before), 1 removed, 17 of 60
   released nets moved; 0 router and 0 antenna violations. The timing
   session found no driver over its load or slew limit; the worst changed
   net was at 0.88 of its limit (``_0135_``, driven by ``cfg_dll_kp[3]``'s
   ``sdfstp_1`` for ``cfg_car_ki[1]``'s loads, 355 um).
3. The first whole sign-off of that layout (``make signoff-stepping
   STEPPING=A1`` with the files of ``9666481``) failed three checks: ``rebuilt`` (the
   committed A1 views were release 1.2's), ``record`` (A1's row was release
   1.2's) and ``rtl``: 133 of 12,430 registers' next states differed from the
   RTL, the traded bits and what they feed (``u_nco.integ``, ``u_nco.prop``,
   ``u_shp.u_dll.delta_i``, ``delta_p``, seven bits of
   ``u_ring.u_regs.refresh_data``), because the comparison matched the
   traded bits' flops by name. ``equiv`` (against the resynthesized A1
   netlist), ``electrical``, ``slack``, ``frozen`` (9 of 9) and every other
   check passed; the floorplan check first failed on the stage's table,
   whose spare column named the partner flops, and passed once such rows
   were read as naming no spare (``95efadf``).
4. Names of each pair's flops swapped in the stage as well (not kept): the
   splice found the clock, reset and scan-enable nets of the traded flops
   changed, since their pins then name other cells; sign-off's ``frozen``
   compares cells by name, so each such flop would count as moved and
   resized.
5. The traded bits listed under ``[[retimed]]`` in ``signoff/tpcc_a1.toml``
   (``ef3e31e``, with ``flow/a1_retimed.py`` checking the list against the
   stage's table): ``signoff run --only rtl,equiv`` passed both, rtl 7 of 7
   items with 10,091 of 12,446 registers' next states proved and 2,355 of
   37,838 compare points on 64 random runs of 20,000 cycles (run 056's A0:
   10,095 and 2,351). The lists of unproved registers of A0 and A1 differ
   in 18 datapath registers of ``u_rls`` and ``u_nco`` (7 only in A0's, 11
   only in A1's); none is a traded bit or a register that they feed.

make signoff at 3a7cfca
-----------------------

``make signoff SIGNOFF_ARGS="--record -j 7"`` at ``3a7cfca`` (03:09 to
04:53, exit 0): the views of all three steppings were built again (A0's and B0's
equal to the committed ones), A0's and B0's sign-off ran side by side, then
A1's::

    SIGNOFF PASS tpcc: 29 passed; not applicable: lock, frozen, levels, faults, record
    CHECK VIEWS PASS tpcc_a0
    parasitics_correlation: PASS A0: 288 figures within their bounds
    SIGNOFF PASS tpcc_b0: 30 passed; not applicable: lock, levels, faults, record
    CHECK VIEWS PASS tpcc_b0
    parasitics_correlation: PASS B0: 288 figures within their bounds
    SIGNOFF PASS tpcc_a1: 30 passed; not applicable: lock, levels, faults, record
    CHECK VIEWS PASS tpcc_a1
    parasitics_correlation: PASS A1: 288 figures within their bounds
    compare_pins: PASS 125 pins checked, 2 supply pins by name only
    compare_lef_pins: PASS (127 pins, 0 differences)

The floorplan check (A0 and B0 placed and final; A1 final, 2 spares used and
742 left), the four-state bench in both reset orders (A1 on its patched RTL)
and the scan shift through every chain passed for each stepping. A0's and
B0's rows of ``runs/signoff.csv`` came out equal to runs 056 and 057; A1's
row is new.

A1 against A0 (sign-off's figures): setup in mode func +0.172 ns at ss in
both (A1 0.171548, A0 0.171855), hold +0.113 ns at ff in both, shift
+4.521 ns at ss in both; 141.999 mW against 142.322 mW; IR drop 0.353%
against 0.354%; clock slew 103.0 ps against 103.1 ps at tt, ``clk`` port
skew 0.306 ns in both. ``frozen`` 9 of 9 and ``goals`` 9 of 9: no cell
added, removed, moved or resized, met5 and via4 held, 52 nets rerouted (34
changed, 1 removed, 17 released and moved). ``electrical`` 19 of 19.

Afterwards, in the same clone: ``make a1-paths`` on A0 and A1 and
``flow/a1_eco_table.py`` (``runs/059_a1_eco.rst``; the worst setup path
through a changed flop, out of ``cfg_dll_kp[3]``'s flop, which now holds
``cfg_car_ki[1]``'s bit, +0.895 ns at ss against +4.366 ns on that flop in
A0), ``flow/release_table.py --across`` (``runs/059_a1_against_a0.rst``),
``make sram-slacks`` for the three steppings, ``make model-tables RUN=059``
(691 worst figures, 0 beyond the bound), ``make steppings-table RUN=059
RUN_A1=059``, ``make integration-figures RUN=059``, ``make a1-picture
STEPPING=A1``, ``make lef-pins BASE=b0a3711`` (A0's and B0's built abstracts
have release 1.1's 127 pins) and ``make congestion`` for A0 and B0 (the
saved global routes overflow by 2,458 and 2,109 tracks; on A0 the report's
own cross-check failed, 615 tracks on met2 against the router's 611).

The release runs over these layouts are run 060.
