037 Timing models against sign-off
===================================

The timing models of release 1.0 were checked against sign-off's timing of
each port within 7% of the path. The release 1.0.1 bound is 2% or 20 ps,
whichever is larger, and the models must never be optimistic beyond it. This
run finds the cause of the difference on the layouts of release 1.0 and
records the fix. No layout was rebuilt: the final DEFs in the build folder
equal those of run 035 byte for byte. Sign-off's parasitics of both
configurations were made with ``signoff run --only parasitics`` on these
layouts (156 s and 151 s).

Cause
-----

Each possible cause was set against sign-off's timer on sign-off's
parasitics, at ss_100C_1v60 on A0 unless the table says otherwise. The flat
timing is the final netlist with the project's SDC, read as sign-off reads it
and without the driving cells, as the models are written.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Measured
     - Part of the difference
   * - Rules files and via resistances
     - the same files (maximum, nominal and minimum rules) and the same cut
       resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm)
     - none
   * - Extractor
     - the router's extraction against sign-off's of the same DEF
       (``flow/spef_totals.py``): capacitance +4.4% in all, +17.5% to ground,
       -9.2% coupling, resistance -3.1%
     - most of it: the port figures of the 1.0 models lie up to 5.4% of
       their path from sign-off's at ss and 6.7% at ff
   * - Delay calculation
     - the router's timer against sign-off's timer on the same SPEF: within
       9 ps on every port figure (0.33% of its path at most)
     - none beyond 9 ps (A0, ss_100C_1v60)
   * - Derates
     - the 1.0 clock-to-output arcs carry none, 4.7% under sign-off's
       derated late figures; scaled by 1.05 and 0.95 they come within 9 ps.
       The setup and hold arcs carry the derates already, to 0.1 ps
     - all the rest, unless the top applied 5% as the 1.0 guide asked
   * - Clock latency
     - inside the setup, hold and clock-to-output arcs; on the same
       parasitics the arcs give the flat figures to 0.1 ps
     - none
   * - Port slew
     - both sides at zero transition in the check; with sign-off's
       ``sky130_fd_sc_hd__buf_4`` drivers see below
     - none at the check's drive
   * - Corner loaded
     - each model written in a session with its corner alone; the fast
       models match the fast flat timing within the same 9 ps
     - none

The models were right for the wires that they were timed on. The router's
extractor gives other wires than sign-off's from the same rules, so every
port figure moved with them, by up to 6.7% of the path.

Fix
---

- The hand-off parasitics are extracted from the final DEF by the extractor
  that sign-off runs, with its LEFs, rules and via resistances, on one
  thread. They equal sign-off's SPEF byte for byte apart from the date line,
  at all three corners of both steppings. ``tools/README.rst`` names the
  tool.
- ``flow/handoff_model.py`` scales the clock-to-output and clock tree path
  tables of each raw model by the constraints' cell and net derates (1.05
  late, 0.95 early), checks that each early table lies under its late one,
  and leaves out the arcs of the ports under a path delay exception.
- The exception ports (``rst_n``, ``ring_rst_n`` in both modes, ``scan_in``
  in mode ``func``) get their bounds as top-level constraints in the
  integration notes, from ``handoff/tpcc_<s>_exceptions.rst``, which
  ``flow/handoff_exceptions.py`` writes from the port timing of the netlist.
- There is a model for each corner and mode, ``func`` and ``shift``, twelve
  in all. The ``shift`` models time the scan ports and ``scan_en`` against
  each chain's clock at 25 MHz.
- ``flow/check_views.py`` times every port against each clock, holds every
  figure to 2% of the path or 20 ps on either side, with the side named, and
  checks the exception table within the same bound. Its bad-input test
  catches a setup arc 30 ps optimistic on one port, a late output 30 ps early,
  an arc on an exception port, a wrong bound, and a missing mode or corner
  (46 bad inputs).

Before and after
----------------

The release 1.0 models against sign-off's timing, with their clock-to-output
arcs derated by 5% as the 1.0 guide asked of the top. 120 of the 165 worst
figures by port group, corner and side lie beyond the 1.0.1 bound. The tables
are generated with ``flow/model_table.py`` (the commands are below).

.. include:: 037_models_1_0.rst

The new models of this run, with the view check on sign-off's parasitics of
these layouts (``make check-views HANDOFF_SIGNOFF=build/signoff-par/...``),
at the check's ideal drive: every figure of both steppings, modes and corners
within the bound, the worst optimistic 3.6 ps. The rows headed ``buf_4`` read
each model at the slews that sign-off's input drivers give and set it beside
sign-off's timing with those drivers, less the drivers' own delays.

.. include:: 037_model_agreement.rst

By port group: ``037_model_groups_1_0.rst`` (release 1.0) and
``037_model_groups.rst`` (this run) give the worst difference of every port
group, figure and corner.

Driven ports
------------

At the check's drive every figure agrees. With sign-off's drivers, a few
inputs whose wire inside the block is long differ by more: A0
``rx_tdata[6]`` (0.149 pF at the pin) by 64 ps optimistic on hold and 73 ps
pessimistic on setup at tt_025C_1v80, 2.1% and 2.4% of the path, and B0
``scan_in[2]`` (0.151 pF) in mode ``shift`` by 151 ps optimistic on hold at
ss_100C_1v60, 3.4% of the path. A driver into a long wire sees less than its
whole capacitance (resistive shielding), and the wire's delay follows the
driver's waveform. A Liberty pin holds one lumped capacitance and the arcs
are timed from an ideal ramp at the pin, so no model of this form gives those
ports exactly. The comparison is reported by the view check, not held to the
bound. Buffering these inputs at their pins would remove the long wires, but
that is a layout change, which release 1.0.1 does not make.

Commands
--------

::

    signoff run signoff/tpcc.toml --only parasitics --out build/signoff-par/tpcc
    make handoff-all
    make check-views HANDOFF_SIGNOFF=build/signoff-par/tpcc
    make check-views STEPPING=B0 HANDOFF_SIGNOFF=build/signoff-par/tpcc_b0
    make model-tables RUN=037
    git show 60e3763:handoff/tpcc_a0_ss_100C_1v60.lib > build/models_1_0/tpcc_a0_ss_100C_1v60.lib
    python3 flow/model_table.py --top-derates --compact \
        --measure A0:func:ss_100C_1v60:build/models_1_0/tpcc_a0_ss_100C_1v60.lib:build/handoff/A0/check/signoff_ss_100C_1v60_func_ss_100C_1v60.txt:build/handoff/A0/tpcc_a0_func.sdc \
        ... --out runs/037_models_1_0.rst
    python3 flow/spef_totals.py ROUTER_EXTRACTION.spef build/handoff/A0/tpcc_a0_ss_100C_1v60.spef

The router's extraction for the comparison was made by ``make handoff`` with
``HANDOFF_EXTRACTOR`` set to the router's command line. The comparison of
the two timers used the view check's flat script on the same SPEF with each
timer. Neither comparison is part of a make target.
