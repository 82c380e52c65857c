Tanganyika-PCC release notes
============================

``tpcc`` is released as one RTL laid out in steppings. A0 is the base
outline, and B0 is A0's final database on an outline narrowed by 104.42 um at
the east edge. From release 1.2, A1 is a metal-only revision of A0. Each
release below says what it changes, which runs sign it off and which commit
it is. Runs are recorded in ``runs/``, with excerpts of the sign-off reports
in ``runs/signoff/``.

After release 1.2
-----------------

Not released under a number. The changes below are on the main line and
apply to every stepping. All three layouts are signed off: A0's (run 056),
B0's (run 057) and A1's (run 059), together in one ``make signoff`` at
``3a7cfca`` (run 059), and ``signoff run --release`` passed all three on
those layouts (run 060: ``SIGNOFF PASS tpcc: 30 passed``, ``SIGNOFF PASS
tpcc_b0: 31 passed``, ``SIGNOFF PASS tpcc_a1: 31 passed``).

- Ring node (``rtl/tpcc_ring_node.sv``, commit ``8aeb24e``): once the node
  has answered a read ``READ_OK``, its data bytes carry the word taken with
  the status byte up to the packet's last byte. Before, a core reset that
  the node saw during the data bytes ended the answer, so the last one or
  two data bytes went out as they arrived, under ``READ_OK``. A core reset
  still drops a write that is being collected. A1's RTL patch applies
  unchanged on top.
- Testbench (``+test=reset``): ``rst_n`` is swept over reads of ``ID``,
  ``CAR_FREQ`` and a ``CONST`` register in 27 steps of 0.375 ring cycle, and
  every ``READ_OK`` answer must carry the whole word. On the node before the
  mend 24 of 81 reads failed; on the mended node all pass, and sign-off's
  ``bench``, ``coverage`` and ``mutants`` pass as before (16 of 16 items,
  98.51% of lines, 97.80% of branches, 28 of 30 and 20 of 20 mutants).
- ECO stage (``flow/eco.tcl``): the clocks are propagated right after the
  constraints are read, so the hold repair and the stage's timing lines time
  the built trees, as sign-off does. The ECO stage's other sessions and the
  A1 stage already did so; the post-tree hook now says it explicitly.
- Documents: each reset's least low time is 120 ns and three cycles of the
  slower clock; ``LATENCY``, ``STATUS`` bit 1, ``DELAY``, ``RLS_PINIT``,
  ``P_RESET`` and the ring framing after a ring reset are stated where the
  interface gives each register or rule; the model's depth at ``NTERMS`` 8
  and 10 and its dependence on the carrier's start phase.

- Floorplan (``flow/floorplan.py``): A0's core (2444.44 x 1632.0 um) and
  B0's strip (104.42 um) are fixed at the values derived at the RTL freeze,
  so a changed netlist keeps the outline and the die-area goal; soft
  placement blockages also cover the three channel crossings between four
  SRAM corners; the spare clusters cover every soft blockage too
  (``flow/spare_cells.tcl``).
- ECO stage (``flow/eco.tcl``, ``flow/eco_sizing.tcl``): where the split
  round leaves a net over its slew or load limit, a further round puts
  buffers along that net's routed wire, one for every 1,000 um of it, each
  driving the next.
- A1's ECO stage (``flow/a1_rewire.tcl``): a bit whose reset value rises and
  one whose value falls trade flops, each pair's data nets and functional
  loads moving to the other flop and each flop keeping its scan path, so
  that each flop's own reset gives the new value without a gate. 12 of the
  13 changed bits pair up; the bit left over keeps the spare inverters. The
  traded bits are listed under ``[[retimed]]`` in ``signoff/tpcc_a1.toml``,
  so that the RTL comparison matches them by logic, and the stage fails
  when that list and its table differ (``flow/a1_retimed.py``). The stage
  also rebuilds, for a bit on spares, a data input whose driver is an
  ``o22ai``; moves a changed bit's scan path where it starts; takes the
  changed nets' old wires out, releases the nets around pins connected anew
  and cures antenna violations with metal bridges alone; and the splice
  takes the released nets that the router moved. A1's goal is now at most
  52 rerouted nets (34 changed, 1 removed, 17 released and moved).

Runs 053 to 055 found these floorplan changes (router shorts in a crossing,
an outline grown past the die-area goal, cells out of the spares' reach).
Run 056 laid out A0 and B0 at ``c46c1de``: A0 ended ``SIGNOFF PASS tpcc: 29
passed`` (setup +0.172 ns at ss, hold +0.113 ns at ff), and B0's
``electrical`` check failed on two nets that the router had taken round a
full channel. Run 057 added the ECO stage's round along routed wires: B0
ended ``SIGNOFF PASS tpcc_b0: 30 passed`` (setup +0.243 ns at ss, hold
+0.139 ns at ff), and A0's final layout is unchanged. A1 on run 056's A0,
with a spare pair for every changed bit, routed clean but failed
``electrical`` on two inputs of rebuilt data sides, driven by weak cells to
spare gates 150 to 170 um away; spare clusters beside the loop-gain
registers were tried and not kept (run 058). Run 059 made A1 by trading
flops: ``SIGNOFF PASS tpcc_a1: 30 passed`` (setup +0.172 ns at ss, hold
+0.113 ns at ff, as A0; no cell added, removed, moved or resized, 52 nets
rerouted), and the same ``make signoff`` passed A0 and B0 again with their
figures unchanged.

Release 1.2
-----------

Release 1.2 adds stepping A1 and leaves A0 and B0 as they are in release 1.1.
A1 keeps A0's cells, their places and the fill, and only the wiring layers
change. Its one functional change is the reset value of the two loop gain
registers, which now reset to the tuned loop gains:

.. list-table:: Reset values of the loop gains
   :header-rows: 1

   * - Register
     - A0 and B0
     - A1
   * - ``CAR_GAIN``
     - 0x0C06
     - 0x130A
   * - ``DLL_GAIN``
     - 0x0E08
     - 0x1205

The two values differ in 13 register bits. A scripted ECO stage on A0's final
database realizes each of them on spare gates, one on the register's data
input and one on its output, so the flop stores the inverse and keeps its
place in the scan chain. It chooses the 28 spares of four clusters by the
load each new net puts on its driver and by the register's slack in A0, and
rebuilds two data inputs whose ``o21ai_0`` driver is too weak for any
spare's wire. The 70 changed nets are routed again on met1 to met3 with every
other wire held, and two nets are removed (``flow/a1_rewire.tcl``,
``flow/a1_route.tcl``, ``flow/a1_splice.py`` and ``flow/a1_finish.tcl``).
The first such layout, which took the nearest spares, missed setup by
1.353 ns and the slew and load limits (run 048). The *Tanganyika-PCC
steppings* document, section How A1 is built, describes the stage.

A0's RTL and testbench are not edited. The RTL change and the bench's check
of the new reset values are patches (``eco/a1_rtl.patch`` and
``eco/a1_bench.patch``), which ``make a1-sources`` applies to a copy of the
sources under ``build/a1``. A1 is signed off with ``signoff/tpcc_a1.toml``.
Its ``frozen`` check compares A1's final layout with A0's, and its goals
allow no cell to be added, removed, moved or resized. CI runs
``signoff run signoff/tpcc_a1.toml --only lock,design,bench`` on the patched
copy, and ``make signoff`` builds and signs off A0, B0 and A1.

A0 and B0 are unchanged from release 1.1: ``make layout-inputs-diff
BASE=b0a3711`` passes.

One ``make signoff`` (run 051, commit ``4bc3793``, in the clone that run 050
built from empty at ``7e66e8f``) ended ``SIGNOFF PASS tpcc: 29 passed``,
``SIGNOFF PASS tpcc_b0: 30 passed`` and ``SIGNOFF PASS tpcc_a1: 30 passed``,
with every project check passing on all three layouts: the floorplan check
(A1 with its 28 used spares listed and not counted), the four-state bench (A1
on its patched RTL), the scan shift through every chain of the routed
netlists, the clock report, the view check (64 of 64 each), the parasitics
correlation (288 of 288 each), the pin comparison of B0 with A0 and the pins
of A1's abstract against A0's (127 of 127). Run 050, the same run at
``7e66e8f`` with the three sign-off runs side by side, lost B0's to the
machine's memory.

At commit ``a57c1ff``, which adds run 051's figures, ``signoff run
--release`` passed for all three configurations on those layouts
(``SIGNOFF PASS tpcc: 30 passed``, ``SIGNOFF PASS tpcc_b0: 31 passed``,
``SIGNOFF PASS tpcc_a1: 31 passed``, run 052). Release 1.2 is commit
``a57c1ff``.

.. list-table:: A1 against A0 (run 051)
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - Setup, func at ss
     - +0.137 ns
     - +0.086 ns, out of ``cfg_car_ki[0]`` through its spare
   * - Setup, shift at ss
     - +5.278 ns
     - +3.627 ns
   * - Hold, func and shift at ff
     - +0.132 ns
     - +0.132 ns
   * - Worst setup out of the changed bits, func at ss
     - +1.207 ns
     - +0.085 ns
   * - Worst hold out of the changed bits, func at ff
     - +0.357 ns
     - +0.300 ns
   * - Power at tt, IR drop
     - 142.80 mW, 0.354%
     - 142.49 mW, 0.353%
   * - Clock trees, slew at tt
     - ``clk`` 3.760 to 4.198 ns at ss, 112.1 ps
     - the same
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 72 (70 changed, 2 removed)
   * - Spares
     - 732
     - 704 left, 28 used

The whole comparison is ``runs/051_a1_against_a0.rst``, and the bits, spares
and paths of the change ``runs/051_a1_eco.rst``. The change's nets lost their
old wires on met4 and via3 (84 and 40 shapes) and were drawn on li1 to met3;
met5 and via4 are unchanged.

Release 1.1
-----------

Release 1.1 is signed off on both steppings. It lays both steppings out again
with the RTL, outline and pins of release 1.0.1 and corrects what the top
level or a later change would meet. One ``make signoff`` from a clean checkout
(run 046, layouts of commit ``665616d``, views committed in ``9dd792c``) ended
``SIGNOFF PASS tpcc: 29 passed`` and ``SIGNOFF PASS tpcc_b0: 30 passed``.
Every project check passed on both layouts:

- the floorplan and scan check of the placed and final layouts, port cells
  and spares included
- the four-state bench and the scan shift
- the clock report
- the view check, 64 of 64 each, with the ``driven`` comparison held to the
  bound
- the parasitics correlation, 288 of 288 figures each
- the pin comparison of B0 with A0 (125 pins, 0 misses)

At commit ``b0a3711``, which adds run 046's figures, ``signoff run
--release`` passed for both configurations on those layouts (``SIGNOFF PASS
tpcc: 30 passed`` and ``SIGNOFF PASS tpcc_b0: 31 passed``, run 047), with
``record`` 18 of 18 and ``rebuilt`` 16 of 16 each, and only the project's own
rows in ``signoff/pending``. Release 1.1 is commit ``b0a3711``.

The first such run (run 044) failed A0 on one recovery path, from the core
reset synchronizer to the slot phase register ``unit_ph[2]``, by 0.284 ns in
mode ``func`` at ss_100C_1v60. The repairs after global routing had strung
the reset net's far end through 55 slew buffers, and no repair after routing
timed mode ``func``. The ECO stage now has a second session in mode ``func``
(``flow/eco_func.tcl``) that sizes the setup and recovery paths under 0.1 ns
on sign-off's extraction. On A0 it sized 11 cells, and sign-off gives the path
+0.165 ns. B0 failed run 044 on one ECO split buffer placed on a macro, which
run 045 mended.

What release 1.1 changes:

- Port cells. Every data and control port has one ``sky130_fd_sc_hd__buf_4``
  of its own, fixed at most 18.2 um from its pin before global placement
  (``flow/port_cells.tcl``). The timing models therefore agree with sign-off
  with sign-off's own input drivers as well, and the view check's ``driven``
  comparison is now a check, which both steppings pass in both modes at three
  corners (run 046). Before, the models were up to 151 ps optimistic there.
- Spare cells. There are 61 clusters of twelve spares (inverter, buffer,
  ``nand2``, ``nor2``, ``and2``, ``or2``, ``a21oi``, ``o21ai``, ``mux2``,
  ``xor2``, and flops with reset and with set) and a tie cell. The 732 spares
  are 1.01% of the final logic cells, and every logic cell lies within 200 um
  of a cluster (at most 174.5 um in A0 and 181.0 um in B0). B0 keeps A0's
  clusters (*Tanganyika-PCC integration notes*, section Spare cells).
- Clock slew at tt_025C_1v80 is 112 ps (A0) and 104 ps (B0), against 147 and
  116 ps, because the tree's leaves now aim at 140 ps at the slow corner.
- Global route. Detailed routing starts from 278 (A0) and 735 (B0) tracks of
  overflow, against 32,706 and 17,390. The layer adjustments that held back
  up to half of met1 and met2 are gone, and placement leaves room for routes.
  Zero was not reached in four attempts on A0 (run 043).
- Flow parasitics. The ECO stage extracts with sign-off's extractor, so its
  parasitics equal sign-off's and its timing lies within 3.2 ps of sign-off's
  (runs 042 and 046). Its repairs aim 5% under the limits, not 13%, and it
  routes the nets around any routing violation again until none is left.
  After its session in mode ``shift`` it sizes the late paths of mode
  ``func``, as above.
- Records. The divider mutant is proved to change no port of ``tpcc``
  (run 041), and the model's depth is given for each option set
  (*Tanganyika-PCC reference model*, section Cancellation depth).

The figures of releases 1.0.1 and 1.1 side by side are in
``runs/046_release_a0.rst`` and ``runs/046_release_b0.rst`` (``make
release-table``). The clock trees, from the clock reports of runs 035 and 039
and of run 046:

.. list-table:: Clock trees of releases 1.0.1 and 1.1
   :header-rows: 1

   * - Clock, corner
     - A0 1.0.1
     - A0 1.1
     - B0 1.0.1
     - B0 1.1
   * - ``clk`` at ss, insertion and skew
     - 3.485 to 4.045 ns, 0.560
     - 3.760 to 4.198 ns, 0.437
     - 3.515 to 4.005 ns, 0.489
     - 3.701 to 4.186 ns, 0.485
   * - ``clk`` at tt, insertion and skew
     - 1.897 to 2.257 ns, 0.360
     - 2.116 to 2.385 ns, 0.269
     - 1.966 to 2.234 ns, 0.267
     - 2.087 to 2.347 ns, 0.260
   * - ``ring_clk`` at ss, insertion and skew
     - 1.112 to 1.156 ns, 0.045
     - 1.547 to 1.583 ns, 0.035
     - 1.127 to 1.148 ns, 0.021
     - 1.211 to 1.233 ns, 0.022
   * - ``ring_clk`` at tt, insertion and skew
     - 0.644 to 0.671 ns, 0.027
     - 0.888 to 0.908 ns, 0.021
     - 0.644 to 0.657 ns, 0.013
     - 0.693 to 0.706 ns, 0.013
   * - Clock slew at tt (limit 150 ps)
     - 147 ps
     - 112 ps
     - 116 ps
     - 104 ps

The tighter slew aim adds tree levels, so the insertion delays and the clock
power rose (+3.9 mW on A0, +3.5 mW on B0). A0's skew fell by 0.08 to 0.12 ns,
and B0's stayed within 7 ps. A0's worst setup path lost 0.190 ns against
release 1.0.1 (+0.137 ns at ss), and B0's gained 0.313 ns.

The timing models of release 1.1 are compared with sign-off at the check's
ideal drive and with sign-off's ``sky130_fd_sc_hd__buf_4`` drivers in
``runs/046_model_agreement.rst`` and ``runs/046_model_groups.rst``. Of the 464
worst figures of run 046 none is beyond the bound, and the worst are 4.8 ps
optimistic and 39.1 ps pessimistic.

Release 1.0.1
-------------

Release 1.0.1 keeps the layouts of 1.0 and renews the timing models and the
tests. One ``make signoff`` from a clean checkout of commit ``93e288a``
(run 039) rebuilt both layouts equal to run 035's and ended ``SIGNOFF PASS
tpcc: 30 passed`` and ``SIGNOFF PASS tpcc_b0: 31 passed``, with ``record``
18 of 18 against run 035's figures and the committed views rebuilt equal.
``make layout-inputs-diff BASE=60e3763`` passes. Release 1.0.1 is commit
``eade2db``. On run 039's layouts, ``signoff run --release`` passed for both
configurations at that commit (``SIGNOFF PASS tpcc: 30 passed`` and
``SIGNOFF PASS tpcc_b0: 31 passed``, run 040), with ``record`` 18 of 18 and
``rebuilt`` 16 of 16 each, and only the project's own rows in
``signoff/pending``. Release 1.0.1 stays buildable from its commit.

What release 1.0.1 changes:

- Views. Each stepping has six timing models (three corners, modes ``func``
  and ``shift``), timed on parasitics equal to sign-off's, with the block's
  derates in every arc. The ports under a path delay exception (``rst_n``,
  ``ring_rst_n``, and ``scan_in`` in ``func``) have no arc and reach the top
  as bounds in the integration notes (``handoff/tpcc_<s>_exceptions.rst``).
  The cause of 1.0's difference was the router's extraction (run 037).
- Tests. The view check holds every model figure to 2% of its path or 20 ps
  against sign-off's timer on sign-off's parasitics, per clock. The RLS unit
  test carries a checker of the divider's 23 quotient steps and held
  quotient. ``make kernel-mutant`` and ``make divider-mutant`` show the two
  surviving mutants caught (run 038).
- Documents. The hand-off guide, the integration notes (derates, exception
  bounds, clock report at tt), the RLS engine section of the specification,
  verification, and runs 037 to 040.

The worst difference of the models from sign-off, from the view check of
run 039 at the check's ideal drive, is given below. Every figure of both
modes lies within the bound.

.. list-table:: Worst model difference from sign-off, release 1.0.1
   :header-rows: 1

   * - Corner
     - A0 worst optimistic
     - A0 worst pessimistic
     - B0 worst optimistic
     - B0 worst pessimistic
   * - ss_100C_1v60
     - 3.6 ps (``scan_out[1]`` early, shift)
     - 8.2 ps (``ring_in_data[4]`` hold)
     - 1.8 ps (``ring_out_data[3]`` early)
     - 34.3 ps (``rx_tvalid`` hold, 0.71%)
   * - tt_025C_1v80
     - 1.6 ps (``can_tdata[13]`` early)
     - 6.1 ps (``ring_in_data[4]`` hold)
     - 1.9 ps (``can_tdata[5]`` late)
     - 19.0 ps (``rx_tvalid`` hold)
   * - ff_n40C_1v95
     - 1.0 ps (``scan_out[1]`` early, shift)
     - 4.4 ps (``ring_in_data[4]`` hold)
     - 1.9 ps (``scan_out[7]`` late, shift)
     - 10.6 ps (``rx_tvalid`` hold)

The release 1.0 models lay up to 0.35 ns from sign-off (run 037). The full
tables are in ``runs/039_model_agreement.rst`` and
``runs/039_model_groups.rst``.

Release 1.0
-----------

Release 1.0 is the first sign-off of both steppings. One ``make signoff``
from a clean checkout at commit ``8406a49`` rebuilt A0 from the sources and
B0 from A0's final database. The whole sign-off run of each, in modes
``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, ended
``SIGNOFF PASS tpcc: 29 passed`` and ``SIGNOFF PASS tpcc_b0: 30 passed``
(run 035), with no sign-off item pending. Release 1.0 is commit ``60e3763``.
On run 035's layouts, ``signoff run --release`` passed for both
configurations (``SIGNOFF PASS tpcc: 30 passed`` and ``SIGNOFF PASS tpcc_b0:
31 passed``, run 036), with run 035's record compared and an empty pending
list.

.. list-table:: Main figures of release 1.0 (run 036)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup, ``func`` at ss
     - +0.327 ns
     - +0.161 ns
   * - Hold, ``func`` at ff
     - +0.137 ns
     - +0.137 ns
   * - Power on the workload
     - 139.02 mW
     - 136.16 mW

The RTL is frozen as of commit ``9c7aab6``, unchanged since ``fcfd7c6``. B0
keeps A0's logic exactly, which its sign-off's ``frozen`` check confirms
against A0's final layout. The outline was fixed with the freeze:

.. list-table:: Outline of A0 and B0
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Die
     - 2,464.68 x 1,653.76 um (4.076 mm2), aspect 1.490
     - 2,360.26 x 1,653.76 um (3.903 mm2), aspect 1.427
   * - Core
     - 2,444.44 x 1,632.00 um (3.989 mm2)
     - 2,340.02 x 1,632.00 um (3.819 mm2)
   * - Starting utilization (cells with scan over the free area)
     - 42.9%
     - 47.6%
   * - Channels
     - 50.14 and 49.68 um between columns, 52.66 um between rows
     - the same
   * - Strip taken from the east edge
     - none
     - 104.42 um

The first outline rule took A0's width from the macro array, which holds only
up to about 0.53 mm2 of cells. At the measured 0.734 mm2 the outline is
derived at aspect 1.5 instead, with the array as the least width of B0
(run 008).
