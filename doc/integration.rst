Tanganyika-PCC integration
==========================

``tpcc`` is a flat hard block in sky130hd with eight 512x32 SRAMs, clocked at
75 MHz. You receive it in three steppings with the same scan chains. A0 is
the base outline. B0 is the same netlist on an outline narrowed by a strip of
104.42 um at the east edge, to give room to the neighbour east of the block.
A1 is a metal-only revision of A0 in which ``CAR_GAIN`` and ``DLL_GAIN``
reset to the tuned loop gains. A1 has A0's outline, pins, supply grid and
clock trees, and timing models and a table of exception bounds of its own
(``handoff/tpcc_a1_*``). All three steppings have the same height, the same
pin layers and the same supply grid.

.. list-table:: Outlines, fixed at RTL freeze
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - A1
   * - Die
     - 2,464.68 x 1,653.76 um
     - 2,360.26 x 1,653.76 um
     - 2,464.68 x 1,653.76 um
   * - Core
     - 2,444.44 x 1,632.00 um
     - 2,340.02 x 1,632.00 um
     - 2,444.44 x 1,632.00 um
   * - Margin from die to core
     - 10.12 um west and east, 10.88 um south and north
     - the same
     - the same

One ``make signoff`` from a clean checkout builds A0 from the sources, B0
from A0's final layout and A1 from A0's final layout by its metal-only
change, and the hand-off views of all three. It then runs the whole sign-off
of each stepping in modes ``func`` and ``shift`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the project's own checks of each layout, and
the pin comparisons against A0. The figures in this guide that a run gives
come from run 059, the ``make signoff`` of the present RTL at commit
``3a7cfca``, and every table of them names the run. The few older figures
that no target renews name their own run. The tables of run 059 are written
from the run's build folder by ``make integration-figures RUN=059``, which stops on a missing file, figure
or line that it cannot read instead of leaving a cell empty.

.. include:: integration_figures.rst
   :start-after: .. figures: signoff
   :end-before: .. end of figures: signoff

A stepping is signed off when its verdict is ``PASS``. A check that did not
pass is named beside the verdict.

Where the steppings differ, the tables give each its own column. B0 keeps
A0's logic, scan chains and SRAM placement but has its own cell placement,
clock trees and wires, so its timing, clock insertion and supply figures are
its own. A1 keeps every cell, place and clock tree of A0 and routes only the
nets of its change again, so its figures are close to A0's but are its own.
What moved between the steppings is described in the *Tanganyika-PCC
steppings* document.

The ports, registers and reset behaviour are specified in the *Tanganyika-PCC
interface* document, and the structure and floorplan in the *Tanganyika-PCC
specification*.

Pins
----

The received samples enter on the west edge, the transmit symbols on the north
edge, and the cancelled samples leave on the east edge. Clocks, resets, the
register ring and the test ports are on the south edge. North and south pins
are on met2 and lie west of 1,989.0 um, so they fit B0's edge as well. East
and west pins are on met3. In B0 every north, south and west pin keeps
exactly A0's layer, shape and location, and each east pin keeps its layer and
y and moves west by the strip, 104.42 um, in the same order. A1 keeps every
pin of A0 exactly, so the A0 tables below hold for A1. The pin comparison of
B0 and the ``frozen`` check of A1's sign-off hold the steppings to these
rules.

.. include:: integration_figures.rst
   :start-after: .. figures: pins
   :end-before: .. end of figures: pins

``make signoff`` also compares A1's built abstract with A0's committed one
(``make lef-pins-a1``). In run 059 it found all 127 pins equal.

The tables are generated from the final layout of each stepping. To write
them again, run::

    python3 flow/pin_table.py --def build/flow/results/sky130hd/tpcc/A0/6_final.def \
        --out doc/pins_a0.rst --stepping A0

and the same with ``B0`` for the other stepping. The script fails on a DEF
that it cannot read, and it folds a bus into one row only if its pitch is
uniform. The tables name no run. They were written from the final layouts of
release 1.1 that were built for run 044, from which the committed abstracts
``handoff/tpcc_a0.lef`` and ``handoff/tpcc_b0.lef`` were written then. The
abstracts built from the present final layouts of A0 and B0 in run 059 have
the same 127 pins, shapes and layers as those (``make lef-pins
BASE=b0a3711``), so the tables give the pins of the present layouts.

Steppings A0 and A1
~~~~~~~~~~~~~~~~~~~

These tables hold for A0 and for A1.

.. include:: pins_a0.rst

Stepping B0
~~~~~~~~~~~

These tables hold for B0 only.

.. include:: pins_b0.rst

Supply
------

The block has two supply pins, ``VDD`` and ``VSS``, and each is a set of
horizontal met5 straps 1.6 um wide. The straps of each net are 27.2 um apart,
and ``VSS`` and ``VDD`` alternate every 13.6 um. Below them the grid has
vertical met4 stripes 1.6 um wide at a pitch of 54.28 um and met1 rails along
the cell rows. Each SRAM joins the grid where a met5 strap crosses the met4
bars of its supply ring. The straps run across the core, from x = 10.12 um to
the east core edge (2,454.56 um in A0 and 2,350.14 um in B0), and stop
10.12 um short of the west and east die edges. All three steppings have the
same 60 straps of each net at the same y, and A1 keeps A0's grid as it is.

You must feed every strap at both ends. Sign-off fed the block with ideal
sources 1 um inside each end of every strap, at the y of each strap and at
x = 11.12 um and 2,453.56 um in A0 and A1 (``signoff/power_sources.toml``)
or x = 11.12 um and 2,349.14 um in B0 (``signoff/power_sources_b0.toml``).
Continue each strap on met5 at its own y and width from your trunk across the
die edge to the strap end. A block fed at fewer points has a larger drop than
the one signed off.

.. include:: integration_figures.rst
   :start-after: .. figures: supply
   :end-before: .. end of figures: supply

The drops of the chip and of the block add, so the limit on each rail is
shared between the levels. The last two rows give the share of the limit that
the block takes, and the drop that is left to your grid from the supply to
the strap ends if your chip holds the same limit at every cell.

The current of a net is shared unevenly between the straps. The currents of
single straps and feed points below were summed by hand from the current of
every grid segment that sign-off's static analysis wrote in run 035, on the
layouts of release 1.0. No target sums them, so later runs have not renewed
them. In that run the busiest straps crossed the SRAMs of the west column
(``VDD`` over bank 6 and ``VSS`` over bank 3), and most of their current
entered at the west end, so the largest feed currents rest on the SRAM power
estimate. A1 keeps A0's grid, so it is not in the table.

.. list-table:: Strap currents on the workload at tt_025C_1v80 (run 035, release 1.0, summed by hand)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Largest current of a strap, both ends together
     - 4.21 mA (``VDD`` at y = 473.28 um)
     - 3.98 mA (``VDD`` at y = 473.28 um)
   * - Largest current at one feed point
     - 3.29 mA (west end of that strap)
     - 3.07 mA (west end of that strap)
   * - Direct-current limit of a 1.6 um met5 strap at 90 C (technology LEF)
     - 16.3 mA
     - 16.3 mA

Sign-off does not judge current density, so size your trunks with a margin
over the largest feed current, and check them against the currents that your
own analysis gives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in mode ``func``
     - Period in mode ``shift``
   * - ``clk``
     - south, met2
     - 13.333 ns (75 MHz)
     - 40 ns
   * - ``ring_clk``
     - south, met2
     - 40 ns (25 MHz)
     - 40 ns

``ring_clk`` is asynchronous to ``clk``. Every path between the two clocks
ends on a synchronizer or on data that a toggle handshake holds steady, so you
need no phase relation between them.

Each clock has its own tree inside the block. Balance your tree so that the
registers that exchange data with the block are clocked when the block's
registers are, which is the insertion delay below after the edge at the
block's clock pin. The port budgets count from that instant. The trees of A0
and B0 were built separately, and A1 keeps A0's trees, so take the figures
of the stepping that you integrate.

.. include:: integration_figures.rst
   :start-after: .. figures: clocks
   :end-before: .. end of figures: clocks

The mean at the registers is sign-off's figure, midway between the early and
late arrival, and is the reference of the port budgets. The late arrivals
come from the clock reports on sign-off's extracted parasitics, which give
every register and SRAM clock pin with the late derate of 5%. Sign-off holds
the registers at the ports of each clock within the bound in the table from
the mean, in mode ``func`` at every corner.

Each bank's read data settle after its ``clk1`` pin, so a read register
clocked ahead of ``clk1`` loses that much of its read path. The clock reports
compare the read registers of each bank with the bank's ``clk1``.

.. include:: integration_figures.rst
   :start-after: .. figures: read
   :end-before: .. end of figures: read

The constraints assume 0.4 ns of setup uncertainty and 50 ps of hold
uncertainty on every clock in both modes. Every cell and net has an
on-chip-variation derate of 5%, and the SRAM arcs 10%.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers. An
input budget is the time after that edge within which your neighbour's
register and wire bring new data to the pin. An output budget is the time
before the next edge that your neighbour needs from the pin, for its wire,
setup and clock lateness. A minimum of 0 means that the data must not change
at the pin before the edge, and that the block's outputs do not change before
it either. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every
port, clocks included, carries 15 fF. The port timing holds as signed off
only with drivers as strong and loads as small as these. The budgets are the
same for every stepping.

.. list-table:: Port budgets (the constraints and the sign-off limits)
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max and min (ns)
     - Output, max and min (ns)
     - Neighbour
   * - ``rx_tdata``, ``rx_tvalid`` in, ``rx_tready`` out
     - ``clk``
     - 5.3 and 0
     - 5.3 and 0
     - front end on the west edge
   * - ``sym_tdata``, ``sym_tvalid`` in, ``sym_tready`` out
     - ``clk``
     - 6.7 and 0
     - 6.7 and 0
     - DRAM side, across the die
   * - ``can_tdata``, ``can_tvalid``
     - ``clk``
     -
     - 6.0 and 0
     - demodulator
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 18.0 and 0
     -
     - previous ring node
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 18.0 and 0
     - next ring node
   * - ``scan_in[0]``, ``scan_out[0]``, mode ``shift``
     - ``ring_clk``
     - 18.0 and 0
     - 18.0 and 0
     - tester, at 25 MHz
   * - ``scan_in[7:1]``, ``scan_out[7:1]``, mode ``shift``
     - ``clk``
     - 18.0 and 0
     - 18.0 and 0
     - tester, at 25 MHz
   * - ``scan_en``, mode ``shift``
     - ``clk`` and ``ring_clk``
     - 18.0 and 0
     -
     - tester, at 25 MHz

Some inputs are not timed against a clock. ``rst_n`` and ``ring_rst_n`` are
bounded at one ``clk`` period of the mode (13.333 ns in ``func``, 40 ns in
``shift``) from the pin, ignoring clock latency and without a hold check,
because they are released through synchronizers. In mode ``func`` the scan
inputs are bounded at 13.333 ns in the same way, because ``scan_en`` is 0 and
no flop selects them. ``test_mode`` is static in both modes and has no budget.

The timing models give these ports no arc, because a Liberty arc cannot
state a path delay bound. Your top must state it, with these constraints for
each exception port of the mode, where ``u_tpcc`` is the instance::

    set_max_delay BUDGET -ignore_clock_latency -to [get_pins u_tpcc/rst_n]
    set_false_path -hold -to [get_pins u_tpcc/rst_n]

``BUDGET`` is the top budget of the port at the corner that you time, from
the tables below. It is the bound less the delay inside the block from the
pin, through the endpoint's own check, rounded up to the picosecond, so the
path of your top up to the pin and the block's path together stay within the
block's bound. If your top reads one SDC at every corner, take the
ss_100C_1v60 budget, which is the smallest. The bounds are given here and
nowhere else: the models carry none of them. The view check compares every
internal delay with sign-off's timer on sign-off's parasitics, within the
bound given under Views, and sign-off's ``rebuilt`` check compares each
committed table with the one built from the signed-off layout. The results of
both in run 059 are given under Views.

.. include:: ../handoff/tpcc_a0_exceptions.rst

.. include:: ../handoff/tpcc_b0_exceptions.rst

.. include:: ../handoff/tpcc_a1_exceptions.rst

.. include:: integration_figures.rst
   :start-after: .. figures: slack
   :end-before: .. end of figures: slack

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. You may assert either at any time without regard to the clocks.
Each is released through a two-flop synchronizer in its own domain, so the
domain leaves reset on its second clock edge after the pin rises. Hold each
reset low for at least 120 ns and for at least three cycles of the slower
clock, as the *Tanganyika-PCC interface* document, section Resets, requires.
At the nominal clocks both give 120 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least low time
     - Leaves reset
     - First access after release
   * - ``rst_n``
     - 120 ns and three cycles of the slower clock
     - second ``clk`` edge after the pin rises
     - A sample offered in the first cycle is held until ``rx_tready`` rises
       in the third cycle and is then taken as sample 0. A symbol beat
       offered in the first cycle is taken in the second cycle as symbols 0
       to 7.
   * - ``ring_rst_n``
     - 120 ns and three cycles of the slower clock
     - second ``ring_clk`` edge after the pin rises
     - Ring bytes are forwarded from the first cycle. The node answers its
       own packets ``BUSY`` for a read and ``REJECTED`` for a write until
       one refresh sweep of the register copies has ended.

You may release the two resets in either order or together. The four-state
check simulates the RTL in both orders, A1's patched copy for A1, and its
result for each stepping in run 059 is in the sign-off table at the start of
this guide. The copies are refreshed after the later of the two releases, so
at the nominal clocks the node answers reads again within 294 ``ring_clk``
cycles (11.76 us) after the later domain has left reset. The interface
document gives the time at other clocks (section Register copies). While only
the core is in reset, the node keeps forwarding bytes and answers its own
packets ``REJECTED``, from 2 or 3 ``ring_clk`` cycles after ``rst_n`` falls
until 2 or 3 cycles after the core leaves reset. A register write that the
core has not yet applied when a reset arrives is dropped, so write your
configuration after both domains are out of reset and a read has been
answered.

Scan
----

Full scan is inserted in eight chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain mixes clocks or inverts its data. B0 and A1 keep
A0's chains and their order. Of the register bits that A1 changes, twelve
sit on their partners' flops and one holds the inverse of its register
value, so generate A1's scan patterns from A1's netlist.

.. include:: integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. end of figures: scan

To test the block, hold ``test_mode`` at 1. This bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` drive the flops directly, and
enables ``scan_out``, which is 0 while ``test_mode`` is 0. Hold both resets
released while you shift. Drive ``scan_en`` to 1 to shift and to 0 to
capture. ``scan_en`` is also the test enable of every clock gate, so the gated
registers shift too. In normal operation tie ``test_mode`` and ``scan_en`` to
0.

The shift is signed off at 25 MHz on both clocks (mode ``shift``, 40 ns),
with the scan port budgets given under Port budgets. With the chains of
run 059 in the table above, a full load of the ``clk`` chains takes 1,634
shifts, 65.4 us at 25 MHz, and chain 0 needs 966. Pulse both clocks while you
shift, because chain 0 is on ``ring_clk``.

Port cells
----------

Every data and control port has a port cell of its own next to its pin, a
``sky130_fd_sc_hd__buf_4`` named ``port_<port>`` (``port_rx_tdata_6`` for
``rx_tdata[6]``). An input port drives only the input of its port cell, and
an output port is driven only by its port cell, so what your driver sees at
an input is one ``buf_4`` input and a wire of a few microns, and what drives
your load at an output is one ``buf_4``. The timing models' pin capacitances
and output arcs describe exactly these cells. The port cells are fixed within
50 um of their pins in every stepping. ``clk`` and ``ring_clk`` have no port
cell: the clock trees start at the pin.

.. include:: integration_figures.rst
   :start-after: .. figures: ports
   :end-before: .. end of figures: ports

Spare cells
-----------

Every stepping carries clusters of spare cells for a metal-only change. Each
cluster holds one each of ``inv_2``, ``buf_2``, ``nand2_2``, ``nor2_2``,
``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``,
``dfrtp_2`` (flop with reset) and ``dfstp_2`` (flop with set), and a
``conb_1`` tie cell. A cell of cluster ``NN`` is named ``spare_<NN>_<kind>``
(``spare_07_nand2``), and the tie cell ``spare_<NN>_tie``. Every input of a
spare is tied through its cluster's tie cell, ``RESET_B`` and ``SET_B`` to
``spare_<NN>_hi`` and every other input, ``D`` included, to
``spare_<NN>_lo``, except ``CLK`` of the flops, which is on the ``clk`` tree.
Every output is open. Every logic cell has a cluster within 200 um. The
table under Port cells gives the clusters, spares and tie cells of each
stepping and the logic cell farthest from a cluster. B0 holds the same
clusters as A0, placed over its own logic. A1 holds A0's clusters in place,
with the spares that its change uses wired into the logic, so it has fewer
free spares than A0.

To use a spare in a metal-only change:

#. Find the spares by name (``spare_*``) and take a cluster near the logic to
   change.
#. Disconnect the inputs that you need from the tie net and connect them to
   the function's nets. Connect the output to its loads.
#. A spare flop is clocked by ``clk`` already. For a ``ring_clk`` register,
   move its ``CLK`` to a nearby ``ring_clk`` leaf net. Connect ``RESET_B`` or
   ``SET_B`` to the domain's synchronized reset. The flop
   is on no scan chain, so its state is not tested by scan.
#. Remove the wires of every changed net and route them again on the routing
   layers only, then check the base layers unchanged.

The spares are kept from sizing, buffering and removal in the block's flow,
and sign-off's equivalence and structure checks see them as unread logic.
The scan check expects them to be on no chain.

A1's change uses two spares, the ``nand2`` and the ``inv`` of cluster 50, for
the one changed bit that keeps its flop; the other twelve changed bits trade
flops in pairs and use no spare. Every other spare of the 62 clusters is
left (run 059, floorplan check of A1's final layout and the ECO stage's table
``runs/059_a1_eco.rst``).

.. list-table:: Spares left after A1 (run 059)
   :header-rows: 1

   * - Cluster
     - Used by A1
     - Left
   * - 50
     - ``inv``, ``nand2``
     - ``a21oi``, ``and2``, ``buf``, ``mux2``, ``nor2``, ``o21ai``, ``or2``,
       ``xor2``, ``dfrtp``, ``dfstp``
   * - The other 61
     - none
     - all twelve

In A1, 742 spares are left, 0.97% of the logic cells. The clusters nearest
the configuration registers (41, 46, 49 and 50) lie 120 to 200 um from them,
so each spare adds wire to its nets; on that distance the stage's first
layouts of the present A0, which used a spare pair for every changed bit,
left inputs driven by ``inv_1`` and ``nand2_1`` cells over their load and
slew limits (runs 057 and 058). Where bits change their reset values in both
directions, trading flops needs no spare and only short wires;
``flow/a1_rewire.tcl`` shows how A1 pairs its bits and chooses the spares
for the bit left over, by the load on each driver and the register's slack.

Routing over the block
----------------------

The block routes its signals and clocks on met1 to met4 and uses met5 only
for its supply straps. A1's change is routed on met1 to met3.

.. include:: integration_figures.rst
   :start-after: .. figures: routing
   :end-before: .. end of figures: routing

You may route over the block on met5 only, in the gaps between the straps and
parallel to them. A gap is 12.0 um clear, and on the met5 grid (offset 1.7 um,
pitch 3.4 um) it holds two tracks that keep the met5 spacing of 1.6 um to both
straps. With six tracks below the lowest strap and two above the highest, each
stepping offers 246 horizontal tracks across the block. A vertical met5 wire
over the block would short the straps.

Treat the whole outline as blocked on met1 to met4 except for the pin shapes.
The block's own wires may use the margins between die and core on all four
layers, up to the die edge. In the final layouts of release 1.0 (run 035) they
came within 0.10 um of the north and south die edges on met1, and within 0.10
um of the south edge and of A0's north edge on met2 (0.44 um from B0's). These
distances were read from the DEF by hand, and no target measures them, so
later runs have not renewed them. Keep your wires on met1 to met4 at least
their layer's minimum spacing outside the die edge (0.14 um on met1 and met2,
0.30 um on met3 and met4), except where they join a pin. The block places no
cell within 10.12 um of its west and east edges or within 10.88 um of its
south and north edges, and its met1 rails end at the core edge, so your cells
may stand next to the die edge with taps of their own.

Views
-----

The views of a stepping are built from its final routed database into
``build/handoff/<STEPPING>/``. Build them with::

    make handoff STEPPING=A0
    make handoff STEPPING=B0
    make handoff STEPPING=A1
    make handoff-all

``make handoff-all`` builds all three steppings. Each view is rebuilt only
when the content of its inputs changes. The LEF, the six timing models and
the table of exception bounds of each stepping are also committed in
``handoff/``, so that you can place and time the block without building it.
A1's abstract has A0's outline, pins and obstructions, and its timing models
and exception table are its own. Sign-off's ``rebuilt`` check compares the
committed views of each stepping with the ones built from its signed-off
layout, and the view check (``make check-views``) checks the views against
each other, the final DEF and sign-off's timing.

.. include:: integration_figures.rst
   :start-after: .. figures: views
   :end-before: .. end of figures: views

.. list-table::
   :header-rows: 1

   * - View
     - Use it for
   * - GDS
     - the chip's GDS. Its pin shapes are also drawn on the metal's drawing
       datatype, so that your wires join them.
   * - LEF abstract
     - floorplan, placement and routing of the chip. It holds the outline,
       every pin with its layer and shape, the met5 supply straps, and
       obstructions on met1 to met4.
   * - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in modes
       ``func`` and ``shift``
     - timing the chip with the block as one cell, the slow models for setup
       and the fast ones for hold. Each is written with only its corner
       loaded, on parasitics equal to sign-off's.
   * - Exception bounds
     - the top-level constraints of the ports under a path delay bound (see
       Port budgets)
   * - Netlist without supply pins
     - simulation and equivalence checks of the chip
   * - Netlist with supply pins
     - LVS of the chip
   * - SPEF, one for each corner
     - flat timing of the chip with the netlist, read with the block's
       instance path
   * - SDC for modes ``func`` and ``shift``
     - the block's own constraints in flat timing. Each file stands alone and
       reads nothing outside the views.

Every arc of the timing models carries the block's derates: 5% on cells and
nets, and 10% on the SRAM's own arcs within the setup and hold checks, as in
the block's constraints. Do not derate the instance. Your top applies its own
derates to its own cells and wires, its own clock uncertainty, the exception
bounds above, and drivers and loads no weaker and no heavier than the block
was signed off with (a ``sky130_fd_sc_hd__buf_4`` on each input, 15 fF on
each port). The models of mode ``shift`` time the scan ports against their
chain's clock at 25 MHz and ``scan_en`` against both clocks.

The view check compares every setup, hold and clock-to-output figure of each
model with sign-off's timer on sign-off's parasitics, each port against each
clock, and allows 2% of the whole path delay behind the figure (the clock
insertion and the data path from or to the port) or 20 ps, whichever is
larger, on either side. The table below gives the worst difference of each
stepping from the view check of run 059.

.. include:: ../runs/059_model_agreement.rst

The models of release 1.0 were timed on the router's own extraction, which
gave 4% more capacitance and 3% less resistance than sign-off's from the
same rules, and left their clock-to-output arcs without derates. They were
up to 0.35 ns optimistic at ss_100C_1v60 (run 037). That flow is not built
any more, so the comparison is not renewed.

Not signed off, or estimated
----------------------------

These points are open in every stepping and need action when you integrate
the block:

- The timing models agree with sign-off within the bound above, not
  exactly. Every figure is held to the bound at zero transitions and the
  SDC's load, and with sign-off's own ``sky130_fd_sc_hd__buf_4`` drivers on
  the inputs (the view check's ``driven`` item). The port cells keep every
  port's wire inside the block short, so a strong driver and a weak one see
  the same pin.
- The SRAM has a typical Liberty view only. At ss and ff it is used with a
  derate of 10% instead of views of those corners, so every slack that
  involves an SRAM arc at ss and ff is an estimate. The table below gives
  these slacks. Where the worst hold path at ss_100C_1v60 in the slack table
  ends on an SRAM input pin, its slack is an estimate too.
- The SRAM power in the supply table comes from the typical view and is an
  estimate. The IR drop and the strap and feed-point currents rest on it.

The table below comes from ``make sram-slacks``, run in run 059's clone on
each stepping's final layout and sign-off parasitics after ``make signoff``,
which does not run it.

.. include:: integration_figures.rst
   :start-after: .. figures: sram
   :end-before: .. end of figures: sram


These are not analysed or not checked by sign-off in any stepping:

- The IR drop is static. Dynamic drop and current density in the grid are
  not analysed.
- LVS treats the SRAMs as black boxes.
- The scan check simulates shift only. Capture, the ports in test mode and the
  SRAMs in test mode are not exercised, and no test patterns are made for the
  block.
- The port budgets are checked against the assumed neighbours only. Timing
  across the chip with your own neighbours is yours to run.
