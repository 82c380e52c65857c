042 Parasitics correlation with sign-off
========================================

The ECO stage repairs the routed database of each stepping, and its sizing
and split rounds judge the routed wires on parasitics from the router's own
extractor (``eco_extract`` in ``flow/eco_sizing.tcl``), which takes the
kit's maximum rules for the slow corner and its minimum rules for the fast
one and sets no via resistance. Sign-off extracts the same layout with its own extractor
from the same rules, with the kit's via resistances, and times it with its
own timer. On long wires the ECO stage read slews up to 13% under
sign-off's, so its sizing and split rounds aim 10% and 13% under the slew
limit. This run measures the flow's parasitics and timing against
sign-off's, with the router's extraction (before) and with sign-off's
extractor (after), on the layouts of release 1.0.1, which equal run 035's.
The sign-off side is the release run of each configuration (run 040). No
layout was rebuilt.

The flow's parasitics must agree with sign-off's at ss_100C_1v60 and
ff_n40C_1v95, in modes ``func`` and ``shift``, on both steppings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Total capacitance and total resistance of each of the 100 longest nets
     - 2% of sign-off's
   * - Worst setup slack and worst hold slack
     - 20 ps or 5% of sign-off's figure, whichever is larger
   * - Slews at the 20 worst pins of sign-off's slew report
     - 20 ps or 5% of sign-off's figure, whichever is larger

Cause
-----

Two things set the router's extraction apart from sign-off's.

- Via resistance. The flow's database takes its cut layers from the
  platform's technology LEF, which gives them no resistance, and
  ``eco_extract`` sets none. A long net changes layer often, so it loses
  most. A0 ``net1380`` at ss_100C_1v60 has 768 ohm in the router's
  extraction, 985 ohm when the kit's cut resistances are set as
  ``flow/handoff_spef.tcl`` sets them, and 1,014 ohm in sign-off's. Over all
  nets of A0 the resistance is 4.6% low without the cut resistances and 3.1%
  low with them.
- The extractor itself. From the same rules the router's extractor gives
  17.5% more capacitance to ground and 9.2% less coupling capacitance, 4.4%
  more in all (A0 at ss_100C_1v60, as in run 037). B0 at the same corner
  gives +17.0%, -8.9% and +4.6%, and A0 at ff_n40C_1v95 +17.0%, -10.5% and
  +2.2%.

The ECO stage sources the platform's wire estimates before it extracts;
with them sourced, the router's SPEFs are the same as without, so they do
not enter the extraction.

Most nets are short, so the extra ground capacitance slows the paths. The
worst setup slack in mode ``func`` at ss_100C_1v60 reads 204 ps low on A0
and 273 ps low on B0, where it turns negative (-0.112 ns against
sign-off's +0.161 ns), and B0's worst hold slack reads 70 ps high. The long
nets are mostly coupling, so they come out with less capacitance and less
resistance (A0 ``can_tdata[13]`` 190 fF against 228 fF), and their far ends
switch faster. The 20 worst slews read 14% to 21% low, by up to 137 ps.

Method
------

- Before: ``eco_extract`` of release 1.0.1 run on each final database
  (``6_final.odb``), which writes a slow and a fast SPEF.
- After: ``flow/handoff_spef.tcl`` run by the hand-off extractor of
  ``tools/handoff.mk`` on the final DEF, with the LEFs, cut resistances and
  rules of ``make handoff``. At both corners of both steppings its SPEF
  equals sign-off's byte for byte apart from the date line.
- Timing: ``flow/timing_correlation.tcl`` reads the final database, the
  corner's cell Liberty and the SRAM view, the SPEF, and the project's SDC
  in the mode, behind the clock trees, as sign-off reads them (the SPEF again
  after the SDC, on-chip variation, recovery and removal checks), and writes
  the worst setup and hold slack and the slews of the named pins. The router
  times both methods.
- ``flow/parasitics_correlation.py`` compares the two. A net's length is its
  routed length in the final DEF, the sum of the Manhattan lengths of its
  wire segments, with vias and patches counted as zero. The 100 longest
  nets are 1.27 to 3.05 mm long on A0 and 1.25 to 2.32 mm on B0, and none is
  a clock net. A net's total capacitance is its ``*D_NET`` total, ground and
  coupling, and its total resistance is the sum of its resistors. The worst
  slacks are the least slack of sign-off's ``setup.rpt`` and ``hold.rpt``.
  The slews are those of the first 20 pins in the violator list of
  sign-off's ``max_slew.rpt``, in its order of slack; the flow's figure is
  the larger of the rise and fall slew of the late analysis. At every corner
  and mode these 20 pins are SRAM address inputs, whose limit in the SRAM's
  view is 0.04 ns.

Results
-------

With the router's extraction 244 of the 288 figures of A0 and 222 of
those of B0 lie beyond their bounds. With sign-off's extractor every figure
lies within its bound. The two SPEFs
are the same, so what is left is the timers' difference: at most 1.6 ps on
the worst slacks and 4.8 ps (0.5%) on the slews, the router's slews being
the higher.

.. csv-table:: Worst difference from sign-off on the layouts of release 1.0.1
   :header: "Stepping", "Corner", "Mode", "Figure", "Before, the router's extraction", "After, sign-off's extractor", "Bound"
   :widths: 6, 10, 6, 16, 30, 24, 8

   "A0", "ss_100C_1v60", "", "total capacitance", "-16.88% (``can_tdata[13]``), 78 of 100 beyond", "0.00%", "2%"
   "A0", "ss_100C_1v60", "", "total resistance", "-24.26% (``net1380``), 87 of 100 beyond", "0.00%", "2%"
   "A0", "ff_n40C_1v95", "", "total capacitance", "-22.22% (``eco_port_net_020498``), 90 of 100 beyond", "0.00%", "2%"
   "A0", "ff_n40C_1v95", "", "total resistance", "-30.23% (``net1380``), 93 of 100 beyond", "0.00%", "2%"
   "A0", "ss_100C_1v60", "func", "worst setup slack", "0.1226 against 0.3268 ns (-204.2 ps) (beyond)", "0.3263 against 0.3268 ns (-0.5 ps)", "20 ps or 5%"
   "A0", "ss_100C_1v60", "func", "worst hold slack", "0.5689 against 0.5836 ns (-14.7 ps)", "0.5841 against 0.5836 ns (+0.5 ps)", "20 ps or 5%"
   "A0", "ss_100C_1v60", "func", "20 worst slews", "-133.4 ps (-14.1%) at ``u_win.g_bank[3].u_sram.u_macro/addr0[8]``, 8 of 20 beyond", "+4.1 ps (+0.5%) at ``u_win.g_bank[6].u_sram.u_macro/addr0[1]``", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "func", "worst setup slack", "4.4494 against 4.4668 ns (-17.4 ps)", "4.4672 against 4.4668 ns (+0.4 ps)", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "func", "worst hold slack", "0.1346 against 0.1368 ns (-2.2 ps)", "0.1365 against 0.1368 ns (-0.3 ps)", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "func", "20 worst slews", "-63.5 ps (-16.0%) at ``u_win.g_bank[3].u_sram.u_macro/addr0[8]``, 14 of 20 beyond", "+1.7 ps (+0.5%) at ``u_win.g_bank[0].u_sram.u_macro/addr1[0]``", "20 ps or 5%"
   "A0", "ss_100C_1v60", "shift", "worst setup slack", "5.8530 against 5.9269 ns (-73.9 ps)", "5.9253 against 5.9269 ns (-1.6 ps)", "20 ps or 5%"
   "A0", "ss_100C_1v60", "shift", "worst hold slack", "0.5689 against 0.5836 ns (-14.7 ps)", "0.5841 against 0.5836 ns (+0.5 ps)", "20 ps or 5%"
   "A0", "ss_100C_1v60", "shift", "20 worst slews", "-133.4 ps (-14.1%) at ``u_win.g_bank[3].u_sram.u_macro/addr0[8]``, 8 of 20 beyond", "+4.1 ps (+0.5%) at ``u_win.g_bank[6].u_sram.u_macro/addr0[1]``", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "shift", "worst setup slack", "10.9895 against 10.9932 ns (-3.7 ps)", "10.9927 against 10.9932 ns (-0.5 ps)", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "shift", "worst hold slack", "0.1346 against 0.1368 ns (-2.2 ps)", "0.1365 against 0.1368 ns (-0.3 ps)", "20 ps or 5%"
   "A0", "ff_n40C_1v95", "shift", "20 worst slews", "-63.5 ps (-16.0%) at ``u_win.g_bank[3].u_sram.u_macro/addr0[8]``, 14 of 20 beyond", "+1.7 ps (+0.5%) at ``u_win.g_bank[0].u_sram.u_macro/addr1[0]``", "20 ps or 5%"
   "B0", "ss_100C_1v60", "", "total capacitance", "-20.05% (``eco_port_net_733389``), 75 of 100 beyond", "0.00%", "2%"
   "B0", "ss_100C_1v60", "", "total resistance", "-23.16% (``net12007``), 81 of 100 beyond", "0.00%", "2%"
   "B0", "ff_n40C_1v95", "", "total capacitance", "-28.01% (``eco_port_net_733389``), 86 of 100 beyond", "0.00%", "2%"
   "B0", "ff_n40C_1v95", "", "total resistance", "-29.38% (``net12007``), 87 of 100 beyond", "0.00%", "2%"
   "B0", "ss_100C_1v60", "func", "worst setup slack", "-0.1124 against 0.1610 ns (-273.4 ps) (beyond)", "0.1599 against 0.1610 ns (-1.1 ps)", "20 ps or 5%"
   "B0", "ss_100C_1v60", "func", "worst hold slack", "0.4378 against 0.3675 ns (+70.3 ps) (beyond)", "0.3672 against 0.3675 ns (-0.3 ps)", "20 ps or 5%"
   "B0", "ss_100C_1v60", "func", "20 worst slews", "-136.5 ps (-14.7%) at ``u_win.g_bank[5].u_sram.u_macro/addr0[5]``, 3 of 20 beyond", "+4.8 ps (+0.5%) at ``u_win.g_bank[3].u_sram.u_macro/addr1[8]``", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "func", "worst setup slack", "4.4294 against 4.4294 ns (-0.0 ps)", "4.4290 against 4.4294 ns (-0.4 ps)", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "func", "worst hold slack", "0.1244 against 0.1370 ns (-12.6 ps)", "0.1370 against 0.1370 ns (+0.0 ps)", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "func", "20 worst slews", "-89.3 ps (-21.3%) at ``u_win.g_bank[5].u_sram.u_macro/addr0[5]``, 8 of 20 beyond", "+1.7 ps (+0.5%) at ``u_win.g_bank[0].u_sram.u_macro/addr1[7]``", "20 ps or 5%"
   "B0", "ss_100C_1v60", "shift", "worst setup slack", "5.8423 against 5.9605 ns (-118.2 ps)", "5.9593 against 5.9605 ns (-1.2 ps)", "20 ps or 5%"
   "B0", "ss_100C_1v60", "shift", "worst hold slack", "0.4378 against 0.3675 ns (+70.3 ps) (beyond)", "0.3672 against 0.3675 ns (-0.3 ps)", "20 ps or 5%"
   "B0", "ss_100C_1v60", "shift", "20 worst slews", "-136.5 ps (-14.7%) at ``u_win.g_bank[5].u_sram.u_macro/addr0[5]``, 3 of 20 beyond", "+4.8 ps (+0.5%) at ``u_win.g_bank[3].u_sram.u_macro/addr1[8]``", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "shift", "worst setup slack", "11.0224 against 11.0349 ns (-12.5 ps)", "11.0338 against 11.0349 ns (-1.1 ps)", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "shift", "worst hold slack", "0.1244 against 0.1370 ns (-12.6 ps)", "0.1370 against 0.1370 ns (+0.0 ps)", "20 ps or 5%"
   "B0", "ff_n40C_1v95", "shift", "20 worst slews", "-89.3 ps (-21.3%) at ``u_win.g_bank[5].u_sram.u_macro/addr0[5]``, 8 of 20 beyond", "+1.7 ps (+0.5%) at ``u_win.g_bank[0].u_sram.u_macro/addr1[7]``", "20 ps or 5%"


Slews of cell pins
------------------

Sign-off's slew report lists only the pins over their limit, which here are
SRAM address inputs. The ECO stage's margins are for the cell pins under the
1.5 ns limit, so the 200 cell pins and ports with the largest slews were
also compared, in mode ``func``. The reference is sign-off's timer on
sign-off's SPEF, run with ``flow/timing_correlation.tcl`` on the final DEF;
it gives sign-off's worst setup and hold slacks to the last digit at both
corners of both steppings. The pins were listed by the router on
sign-off's SPEF in order of slew, with the SRAM pins left out, and the
figures were set side by side by a short script outside
``flow/parasitics_correlation.py``.

.. csv-table:: The 200 largest cell-pin slews against sign-off's timer on sign-off's SPEF, mode func
   :header: "Stepping", "Corner", "Sign-off's slews (ns)", "Before, worst", "Before, beyond 20 ps or 5%", "After, worst", "After, beyond"

   "A0", "ss_100C_1v60", "1.063 to 1.370", "-189 ps (-13.8%), ``can_tdata[1]``", "39", "+6 ps (+0.5%)", "0"
   "A0", "ff_n40C_1v95", "0.427 to 0.631", "-101 ps (-18.6%), ``rebuffer7925/A``", "49", "+2 ps (+0.5%)", "0"
   "B0", "ss_100C_1v60", "1.025 to 1.313", "-132 ps (-12.0%), ``rebuffer2379/A``", "39", "+6 ps (+0.5%)", "0"
   "B0", "ff_n40C_1v95", "0.424 to 0.576", "-81 ps (-17.3%), ``rebuffer2379/A``", "88", "-2 ps (-0.4%)", "0"

With the router's extraction the largest slew of A0, 1.370 ns at
``can_tdata[1]``, read 1.180 ns, 14% under sign-off's, which is what the
ECO stage's margins of 10% and 13% under the limit make up for.

Every figure
------------

The tables below give every net and pin, first with the router's extraction
and then with sign-off's extractor.

.. include:: 042_correlation_before.rst

.. include:: 042_correlation_after.rst

Driven comparison of the view check
-----------------------------------

The view check now holds its driven comparison to the bound of its timing
comparison: the models, read at the slews that sign-off's
``sky130_fd_sc_hd__buf_4`` input drivers give, against sign-off's timer with
those drivers, within 2% of the path or 20 ps on either side, in both modes
at all three corners. On the views of release 1.0.1, with the parasitics of
run 040, the check fails on both steppings, on the long port wires of run
037 and on nothing else:

.. csv-table:: View check on the views of release 1.0.1
   :header: "Stepping", "Checks", "Failed", "Worst driven figure"

   "A0", "60 passed, 4 failed", "``driven/func`` and ``driven/shift`` at tt_025C_1v80 and ff_n40C_1v95", "``rx_tdata[6]`` hold 64.4 ps optimistic at tt_025C_1v80 (2.07% of its path), setup 72.5 ps pessimistic (2.40%)"
   "B0", "61 passed, 3 failed", "``driven/shift`` at all three corners", "``scan_in[2]`` hold 151.4 ps optimistic at ss_100C_1v60 (3.35% of its path), setup 167.6 ps pessimistic (3.92%)"

At ss_100C_1v60 ``rx_tdata[6]`` of A0 stays within the bound (92.9 ps
optimistic, 1.63% of its path). In mode ``shift`` A0 also has the setup
figures of ``scan_in[1]`` and ``scan_in[2]`` beyond the bound at
tt_025C_1v80 and ff_n40C_1v95 (up to 50 ps pessimistic), and that of
``scan_in[7]`` at ff_n40C_1v95. Every other check passed, 64 in all on each
stepping. The check ran as ``make check-views`` runs it, with two timer runs
side by side and its work folder outside the build folder; it took 18 min a
stepping.

Not checked
-----------

- Corner tt_025C_1v80, which the requirement leaves out.
- The ECO stage run end to end with the new extraction, and the new
  layouts; both methods were applied to the final layouts of release 1.0.1.
- The ECO stage times both corners in one session; this run times each
  corner alone.
- The cell-pin slews in mode ``shift``, and any cell-pin slew by the
  comparator, which reads only the pins of sign-off's slew report.

Commands
--------

``ROUTER`` is the router's command line of ``tools/tools.mk`` with 4
threads, ``EXTRACTOR`` is ``HANDOFF_EXTRACTOR`` and ``TIMER`` is
``SIGNOFF_TIMER`` of ``tools/handoff.mk``, ``SIGNOFF`` is the folder of the
release runs' outputs and ``OUT`` a scratch folder. Each line ran for each
stepping, and the timing for each method, mode and corner, in the
environment of the make rules (``FLOW_ENV``)::

    # Before: read 6_final.odb and both corners' Liberty, source flow/eco_sizing.tcl of
    # eade2db and call eco_extract, which writes $OUT/5_4_eco_before_{slow,fast}.spef
    RESULTS_DIR=$OUT $ROUTER before_extract.tcl
    # After, as make handoff runs it
    TPCC_LEFS="$TECH_LEF $CELL_LEF $VIEWS_LEF" TPCC_DEF=build/flow/results/sky130hd/tpcc/A0/6_final.def \
        TPCC_CUT_LEF=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
        TPCC_RCX_RULES=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
        TPCC_SPEF_OUT=$OUT/ss_100C_1v60.spef $EXTRACTOR flow/handoff_spef.tcl
    # Timing
    python3 flow/parasitics_correlation.py pins --signoff $SIGNOFF/tpcc --run func:ss_100C_1v60 \
        --run shift:ss_100C_1v60 --run func:ff_n40C_1v95 --run shift:ff_n40C_1v95 --out $OUT/pins_tpcc.txt
    SIGNOFF_MODE=func TPCC_ODB=build/flow/results/sky130hd/tpcc/A0/6_final.odb \
        TPCC_LIBS="$SLOW_LIB $VIEWS_LIB" TPCC_SPEF=$OUT/ss_100C_1v60.spef TPCC_SDC=constraints/tpcc.sdc \
        TPCC_SLEW_PINS=$OUT/pins_tpcc.txt TPCC_CORRELATION_OUT=$OUT/after_func_ss_100C_1v60.tsv \
        $ROUTER flow/timing_correlation.tcl
    # Comparison
    python3 flow/parasitics_correlation.py compare --label A0 --def build/flow/results/sky130hd/tpcc/A0/6_final.def \
        --spef ss_100C_1v60=$OUT/ss_100C_1v60.spef:$SIGNOFF/tpcc/parasitics/ss_100C_1v60.spef \
        --spef ff_n40C_1v95=... --signoff $SIGNOFF/tpcc \
        --timing func:ss_100C_1v60=$OUT/after_func_ss_100C_1v60.tsv --timing ... --out $OUT/after_A0.rst
    python3 flow/spef_totals.py $OUT/5_4_eco_before_slow.spef $SIGNOFF/tpcc/parasitics/ss_100C_1v60.spef
    # Reference slews of the cell pins, from the DEF, as the router's database is of a newer schema
    SIGNOFF_MODE=func TPCC_ODB= TPCC_DEF=build/flow/results/sky130hd/tpcc/A0/6_final.def \
        TPCC_LEFS="$TECH_LEF $CELL_LEF $VIEWS_LEF" TPCC_SPEF=$SIGNOFF/tpcc/parasitics/ss_100C_1v60.spef \
        TPCC_SLEW_PINS=$OUT/cell_pins_A0_ss_100C_1v60.txt ... $TIMER flow/timing_correlation.tcl
    # View check, with the arguments of make check-views
    python3 flow/check_views.py --name tpcc_a0 --views build/handoff/A0 --work $OUT/check/A0 \
        --parasitics $SIGNOFF/tpcc/parasitics ... --timer-runs 2

Each extraction took 14 s (the router, both corners) or 37 to 46 s (one
corner on one thread), each timing run 2 to 4 s with the router and about
60 s with sign-off's timer.
