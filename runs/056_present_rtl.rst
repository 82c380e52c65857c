056 A0 and B0 of the present RTL
================================

In run 055's clone, reset to commit ``c46c1de`` (the spare clusters also
covering the soft blockages), ``make gds`` built A0 from the floorplan on
(19:34 to 19:53) and B0 from A0's final database (to 20:08), both on 8
threads, with run 053's synthesis (the same RTL). The hand-off views of both
were built and copied into the checkout (``make handoff``, ``make
handoff-commit``; committed in ``64a6740``), and ``make signoff-stepping
STEPPING=A0`` and ``STEPPING=B0``, with ``SIGNOFF_ARGS="--record -j 7"``,
ran side by side. Run 055's layouts had been built in the same folder; no
stage was taken from them, since every stage from the floorplan on had new
inputs.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Spare clusters, farthest logic cell (floorplan check, placed and final)
     - 62; 178.4 and 178.2 um
     - 176.8 um placed and final
   * - Detailed routing and ECO stage, router violations left
     - 0
     - 0
   * - ECO stage, mode func on extracted wires
     - +0.117 ns after one sizing round
     - +0.213 ns, no sizing round
   * - ECO stage, mode shift after the split round
     - setup +4.520 ns, hold +0.113 ns, no slew or load miss
     - setup +6.392 ns, hold +0.139 ns; 7 slew and 1 load misses left (against the stage's 5% margin)

A0's sign-off
-------------

``SIGNOFF PASS tpcc: 29 passed; not applicable: lock, frozen, levels,
faults, record`` (excerpt ``runs/signoff/056_a0_whole_signoff.txt``). Before
it the floorplan check passed on the placed and final layouts, the
four-state bench in both reset orders and the scan shift through every
chain. Main figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, run 056
     - A0, release 1.2 (run 051)
   * - Setup, func at ss / tt / ff
     - +0.172 / +3.152 / +4.337 ns
     - +0.137 / +3.257 / +4.378 ns
   * - Setup, shift at ss
     - +4.521 ns
     - +5.278 ns
   * - Hold at ff / ss (est.)
     - +0.113 / +0.353 ns
     - +0.132 / +0.518 ns
   * - Logic cells, placed cells
     - 63,526; 77,166
     - 62,552; 73,384
   * - Die
     - 2464.68 x 1653.76 um, 4,075,989 um2
     - the same
   * - Clock slew at tt, ``clk`` port skew
     - 103.1 ps, 0.306 ns
     - 112.1 ps, 0.263 ns
   * - Power, IR drop (SRAM power est.)
     - 142.32 mW, 0.354%
     - 142.80 mW, 0.354%

``--record`` wrote A0's row of ``runs/signoff.csv`` from this run; B0's and
A1's rows stay release 1.2's.

After the sign-off run, on its extracted parasitics: the clock report
(``runs/clocks/056_a0_clocks_*.txt``; ``clk`` 11,578 sinks at 3.634 to
4.283 ns at ss, skew 0.649 ns, against 0.437 ns in release 1.2), ``CHECK
VIEWS PASS tpcc_a0`` and ``parasitics_correlation: PASS A0: 288 figures
within their bounds``. For B0 the same three ran after its failed sign-off
and passed (``CHECK VIEWS PASS tpcc_b0``, 288 of 288), and ``make
compare-pins`` passed (125 pins, 2 supply pins by name only).

B0's sign-off
-------------

``SIGNOFF FAIL tpcc_b0 (not signed off): 29 passed; failed: electrical;
not applicable: lock, levels, faults, record`` (excerpt
``runs/signoff/056_b0_whole_signoff.txt``). ``frozen`` passed: B0 keeps
run 056's A0 logic, ports and pin order. Before it the floorplan check
passed on the placed and final layouts (farthest logic cell 176.8 um), the
four-state bench and the scan shift.

``electrical`` found one net over its limits at ss and tt: ``u_win._3664_``
(an ``a22o_4`` at x = 757.2, y = 1,166.9 um, on the west edge of the
north-west channel crossing) reaches its load 137 um east through 2,467 um
of wire in the ECO stage's routed database (``5_route.odb``), 537 fF against
the cell's 353 fF at sign-off, and the net's pins (``rebuffer28087/A`` and
its antenna cells) see up to 4.08 ns of slew at ss against 1.5 ns: 7 pins at
ss, 5 at tt and 4 at ff, in both modes. The ECO stage's last
extraction, after its split round, still counted 7 slew and 1 load misses
against its 5% margin, so the stage saw the net and did not mend it: its
split round had already put the buffer that the long wire now reaches. Why
the router took the detour from the crossing's edge is open.

Not run: A1 (its ECO stage stopped on run 055's A0; not tried on this one),
``signoff run --release``.
