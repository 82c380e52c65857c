046 Release 1.1: mode func sized after routing, both steppings signed off
=========================================================================

Run 044 failed A0 on one recovery path: the reset from ``u_rst_core``'s
synchronizer reached ``unit_ph[2]`` through a chain of 55 slew buffers,
12.6 ns, and missed by 0.284 ns in mode ``func`` at ss_100C_1v60. Mode
``func`` was timed by no repair after routing: the repairs up to global
routing time mode ``layout`` on estimated wires, where the path met, and the
ECO stage times mode ``shift``, where ``test_mode`` bypasses the
synchronizer. An odb walk of the reset net from the synchronizer's output
mux found its deepest sink 16 buffers down after the clock tree and 48 after
global routing, whose slew repair had strung the net's far end along its
route.

Fix
---

Commit ``665616d`` gives the ECO stage a second session
(``flow/eco_func.tcl``, after ``flow/eco.tcl``, whose procedures moved to
``flow/eco_procs.tcl``). It reads the constraints of mode ``func``, extracts
the routed wires with sign-off's extractor over the incremental global
route's estimate, and, while the worst setup or recovery slack is under
0.1 ns, sizes cells on the late paths (a timing repair that only sizes, so
B0's logic is kept and no net is left to an estimate), legalizes them with
every other cell held, routes their nets again and extracts again, up to
two rounds. Before the script, three readings of run 044's A0 on sign-off's
parasitics (trials in ``/var/cache``, not committed): sizing with the
extracted wires alone reached -0.122 ns; with the global route's estimate
under them, as the script does, sizing alone and sizing with buffering both
reached +0.121 ns with the same 11 cells (the buffering moves were not
taken), so the script allows sizing only.

Trial on run 044's A0
---------------------

In run 044's clone, pulled to ``665616d``, ``make eco final gds
STEPPING=A0`` ran the ECO stage and the rest again (``5_5_eco_func.txt``)::

    mode func, extracted, round 0 setup -0.286 ns, hold 0.132 ns (0 endpoints), slew 0, load 0, fanout 0 pins
    round 0: unit_ph[2]$_DFF_PN0_/RESET_B -0.290 ns
    round 1: load_slew11926 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_12
    ...
    round 1: 11 cells sized
    round 1: cells kept in place: 94908; nets to route again: 23, wires taken out: 23
    router violations after round 1: 0
    mode func, extracted, round 1 setup 0.136 ns, hold 0.132 ns (0 endpoints), slew 0, load 0, fanout 0 pins
    round 1: unit_ph[2]$_DFF_PN0_/RESET_B 0.160 ns

Nine of the 11 sized cells are slew buffers of the reset chain, grown from
``buf_1``, ``clkbuf_1`` and ``buf_2`` to drives 2 to 12; two are on the worst
setup path proper. ``signoff run signoff/tpcc.toml --only
slack,electrical`` on that layout passed ``electrical`` (19 of 19), and its
``slack`` failed only on the pending row of run 044, under which nothing
failed any more (``setup_slack_ns=0.1368``, ``hold_slack_ns=0.13212``). The
row was taken out (``bd940b2``).

Both steppings from a clean checkout
------------------------------------

A fresh clone of commit ``665616d``, with ``build/`` linked to an empty
folder, built A0 from the sources, B0 from A0's final database and the
hand-off views of both (``make gds STEPPING=A0``, ``make gds STEPPING=B0``,
``make handoff-all``, 8 threads, 2,012 s). A0's final DEF and netlist came
out byte for byte equal to the trial's, and so did its ECO report. B0's
ECO session in mode ``func`` found +0.489 ns and sized nothing. The views
were committed (``9dd792c``): both steppings' timing models and exception
tables changed, B0's abstract only in antenna figures, A0's not at all.
``signoff run signoff/tpcc_b0.toml --only slack,electrical`` on B0 passed
both (``setup_slack_ns=0.47379``) before the whole run.

In the same clone, pulled to ``9dd792c``, one ``make signoff
SIGNOFF_ARGS=--record`` found every layout stage up to date and ran, for
each stepping, the feed point comparison, the floorplan check of the placed
and the final layout, the four-state bench, the scan shift, the whole
sign-off, the clock report at three corners, the view check and the
parasitics correlation, and last the pin comparison (3,756 s, exit 0)::

    SIGNOFF PASS tpcc: 29 passed; not applicable: lock, frozen, levels, faults, record
    CHECK VIEWS PASS tpcc_a0
    parasitics_correlation: PASS A0: 288 figures within their bounds
    SIGNOFF PASS tpcc_b0: 30 passed; not applicable: lock, levels, faults, record
    CHECK VIEWS PASS tpcc_b0
    parasitics_correlation: PASS B0: 288 figures within their bounds
    compare_pins: PASS 125 pins checked, 2 supply pins by name only

The floorplan check passed on all four layouts (123 port cells, the
farthest 18.2 um from its pin; 61 spare clusters, 732 spares, 1.01% of the
final logic cells; the farthest logic cell 174.5 um from a cluster in A0,
181.0 um in B0), FOUR-STATE PASS in both reset orders, SCAN SHIFT PASS on
both routed netlists, ``rebuilt`` 16 of 16 and B0's ``frozen`` (logic, ports
and pin order, 0 changes). The excerpts are
``runs/signoff/046_a0_whole_signoff.txt`` and ``046_b0_whole_signoff.txt``;
the figures went to ``runs/signoff.csv`` (``b0a3711``). ``lock`` had no
lock to compare in the clone; ``signoff run --only lock`` in the
repository's own checkout passed for both configurations (2 of 2 and 1 of
1 items). ``compare_lef_pins.py --base-commit eade2db`` on both built LEFs:
127 of 127 pins equal (786 and 987 antenna figures changed, reported).

Figures
-------

Both steppings against release 1.0.1: ``runs/046_release_a0.rst`` and
``runs/046_release_b0.rst`` (``make release-table``). Clock reports:
``runs/clocks/046_*``. Parasitics correlation: ``runs/046_correlation_a0.rst``
and ``runs/046_correlation_b0.rst`` (timers within 3.2 ps on sign-off's own
SPEF). Model agreement: ``runs/046_model_agreement.rst`` and
``runs/046_model_groups.rst`` (``make model-tables RUN=046``; 464 worst
figures, 0 beyond the bound). Stepping table: ``doc/steppings_table.rst``
(``make steppings-table RUN=046``).

.. list-table:: Run 044 and this run
   :header-rows: 1

   * - Figure
     - A0, run 044
     - A0, run 046
     - B0, run 045
     - B0, run 046
   * - Setup and recovery, func at ss
     - -0.284 ns (recovery); setup proper +0.017 ns
     - +0.137 ns
     - +0.333 ns
     - +0.474 ns
   * - Hold, func at ff
     - +0.132 ns
     - +0.132 ns
     - +0.129 ns
     - +0.113 ns
   * - ``clk`` at ss, insertion and skew
     - 3.757 to 4.195 ns, 0.438
     - 3.760 to 4.198 ns, 0.437
     - 3.433 to 4.013 ns, 0.580
     - 3.701 to 4.186 ns, 0.485
   * - Clock slew at tt (sign-off)
     - 112 ps
     - 112.1 ps
     - 96 ps
     - 103.7 ps
   * - Power, IR drop
     - 142.80 mW, 0.354%
     - 142.80 mW, 0.354%
     - 140.57 mW, 0.321%
     - 140.16 mW, 0.319%
   * - Global route where detailed routing starts
     - 278 tracks on 190 edges
     - 278 tracks on 190 edges
     - 5 tracks on 5 edges
     - 735 tracks on 485 edges

A0 differs from run 044 only by the ECO session in mode ``func``; its global
route is the same (the congestion report of the saved route is equal). B0
is laid out again from A0's changed final database, and its placement came
out different: detailed routing now starts from 735 tracks of overflow
against 5, and clears them (0 router violations, ``drc`` and ``routing``
pass). Its setup rose by 0.141 ns and its hold at ff fell by 16 ps.

Not checked
-----------

- The SRAM slacks of the integration notes were read after this run with
  the new ``flow/sram_slacks.tcl`` (``make sram-slacks``), the layout
  timer on sign-off's parasitics of this run, mode ``func``
  (``runs/sram/046_*``): read paths +4.986 ns (A0) and +4.690 ns (B0) at ss;
  its hold into the SRAM pins at ss equals sign-off's worst hold (+0.518,
  +0.450 ns). It stopped with an error on an SRAM cell name that matches
  no cell. The script first ran by hand with the target's settings; then
  ``make sram-slacks`` for both steppings, in the clean clone pulled to
  ``c1dd705``, wrote the same figures.
- Mode ``shift`` is not timed after the ECO session in mode ``func``; the
  sizing speeds paths only, and sign-off's hold in mode ``shift`` passed
  (+0.132 ns A0, +0.113 ns B0 at ff).
