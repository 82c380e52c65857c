051 Release 1.2: make signoff of A0, B0 and A1
==============================================

In run 050's clone, reset to the committed files and pulled to commit
``4bc3793``, ``make signoff SIGNOFF_ARGS="--record -j 7"`` found every layout
and view up to date (their inputs are those of ``7e66e8f``, from which run
050 built them in an empty folder) and ran the sign-off of A0 and B0 side by
side, then A1's, each followed by its project checks, and last the pin
comparisons (56 min 56 s, exit 0)::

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

The floorplan check passed on every layout (A0 and B0 placed and final, A1
final with its 28 used spares listed, 704 spares left), the four-state bench
in both reset orders (A1 on its patched RTL) and the scan shift through every
chain (12,476 bits each). A0's and B0's rows in ``runs/signoff.csv`` came out
equal to run 046's, and A1's row was added. ``lock``, which has nothing to
compare in a clone, passed with ``--only lock`` in the repository's checkout
for all three configurations (2 of 2, 1 of 1 and 1 of 1 items).

Afterwards, in the same clone: ``make sram-slacks`` for the three steppings,
``make a1-paths`` on A0 and A1, ``make model-tables RUN=051`` (691 worst
figures, 0 beyond the bound), ``make steppings-table RUN=051 RUN_A1=051``,
``flow/integration_figures.py`` (``doc/integration_figures.rst``),
``flow/release_table.py --across`` (``runs/051_a1_against_a0.rst``) and
``flow/a1_eco_table.py`` (``runs/051_a1_eco.rst``). The clock reports of A0
and B0 equal run 046's below their header line.

A1 against A0: the worst setup path moved from A0's +0.137 ns to +0.086 ns,
out of ``cfg_car_ki[0]`` through its spare NAND (+1.207 ns in A0). Setup in
mode shift at ss fell from +5.278 to +3.627 ns, on the path from the ring
node's held address into ``cfg_dll_kp[2]``'s data input through its spare. Hold, clock trees, slew and
load limits, IR drop and power stayed within 1%. ``ring_clk``'s arrival at ss
and tt moved by 1 ps, from the coupling of the changed nets' new wires.

Not checked here: the global route of A1's changed nets (they were routed on
their own with every other wire held), and the release bars, which run 052
applies.
