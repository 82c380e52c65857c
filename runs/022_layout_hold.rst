022 Hold of scan_en in the layout mode
======================================

Run 018 missed hold in mode ``shift`` by up to 1.226 ns, from ``scan_en``
(budget from the mean ``ring_clk`` arrival) to the scan enables of ``clk``
registers, because mode ``layout`` cut every hold path between the two
clocks at clock level, ports included, so the flow never repaired it.

Change (``constraints/tpcc.sdc``, Clock-domain crossings): the hold exception
between the clocks now runs from register to register in every mode; mode
``layout`` keeps the clock-level setup bound, without which the placement
repair chased edges 1 ps apart (run 019).

Result, on the flow of run 021 (trial worktree, same netlist): the repair
after the clock tree found 1,746 hold endpoints and mended them with 47 hold
buffers on the ``scan_en`` branches, ending at +0.151 ns hold and +0.301 ns
setup (repair margins). Detailed routing on this placement had 8,350
violations in its first call and was stopped; the route was judged on run
023, which keeps this change.
