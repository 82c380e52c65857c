007 First clock tree
====================

To try the clock-tree hook, the flow's ``do-cts`` stage was run once on the
placed design of run 006, with ``SKIP_CTS_REPAIR_TIMING`` = 1 and
``flow/hooks/post_cts.tcl`` reading the constraints again after the tree.
Routing was not run.

Results
-------

The hook ran as intended: the constraints were read again with
``::clock_tree_built`` set, and timing repair and detailed placement followed.
The tree itself is not usable::

    [INFO CTS-0010]  Clock net "clk" has 13211 sinks.
    [INFO CTS-0102]  Path depth 12 - 16
    [INFO CTS-0901]  Latency 3589.0 - 9001.1 ps, skew 5412.1 ps, largest slew at a register 713.6 ps, wire 876562 um
    [INFO CTS-0901]  Latency 2233.5 - 2327.8 ps, skew 94.3 ps, largest slew at a register 719.1 ps, wire 54362 um

With 5.4 ns of skew on ``clk`` the repair found 16,522 setup and 3,974 hold
violations and added 5,202 hold buffers. A second try with ``-max_skew 0.2``
in ``CTS_ARGS`` left the skew at 4.7 ns and was not kept.

Open point
----------

The ``clk`` tree needs its own work before routing: 877 mm of clock wire for
13,211 sinks points at trunks that detour round the macros and at the gated
branches (eight SRAM read gates, the register-file and weight gates). This run
decided only that the clock tree is the next job, and that the hook works.
