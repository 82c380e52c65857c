020 Whole sign-off of the first route, report lost
===================================================

The whole sign-off run (``signoff run signoff/tpcc.toml --record``) was made
again on the routed layout of run 016, this time under the configuration's
own name, after the sign-off configuration pointed at the flow's own folder
(commit ``f0588c8``). The machine it ran on was replaced before its report
was copied out, so its verdict line and report are lost.

What stands of it: the figures that ``--record`` wrote at the end of the run
(``runs/signoff.csv`` as it was then: setup +0.525 ns, hold -1.226 ns,
power 138.97 mW, cell area 0.812 mm2, wire 4.90 m, 63,027 synthesized cells),
which equal those of run 018 on the same layout, and the checks seen while it
ran: lock, design, size, structure, bench, grid, macros, coverage, antenna,
parasitics, corners, gatesim, power, ir and rtl passed; electrical, slack,
routing and lvs were open under their pending rows. The DRC result was not
seen. Nothing in this project's figures comes from this run alone; the
figures of run 018 stand for that layout.
