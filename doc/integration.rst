Tanganyika-PCC integration
==========================

``tpcc`` is a flat hard block in sky130hd with eight 512x32 SRAMs, clocked at
75 MHz. You receive it in two steppings with the same logic and the same scan
chains. A0 is the base outline. B0 is the same netlist on an outline narrowed
by a strip of 104.42 um at the east edge, to give room to the neighbour east
of the block. Both steppings have the same height, the same pin layers and the
same supply grid.

.. list-table:: Outlines, fixed at RTL freeze
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Die
     - 2,464.68 x 1,653.76 um
     - 2,360.26 x 1,653.76 um
   * - Core
     - 2,444.44 x 1,632.00 um
     - 2,340.02 x 1,632.00 um
   * - Margin from die to core
     - 10.12 um west and east, 10.88 um south and north
     - the same

Both steppings are signed off. One ``make signoff`` from a clean checkout
(run 035) built A0 from the sources and B0 from A0's final layout, and the
whole sign-off run of each ended ``SIGNOFF PASS`` in modes ``func`` and
``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Release 1.0.1
keeps these layouts and renews the timing models. Its ``make signoff`` (run
039) rebuilt both layouts equal to run 035's. The figures in this guide come
from run 035, except those of the timing models, the exception bounds and
the clock report at tt_025C_1v80, which come from run 039. Where the steppings differ, the tables give
each its own column. B0 keeps A0's logic, scan chains and SRAM placement but
has its own cell placement, clock trees and wires, so its timing, clock
insertion and supply figures are its own. What moved between the two is
described in the *Tanganyika-PCC steppings* document.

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
y and moves west by the strip, 104.42 um, in the same order. The pin
comparison of run 035 checked all 125 signal pins of B0 against A0's and found
no miss.

The tables are generated from the final layout of each stepping. To write
them again, run::

    python3 flow/pin_table.py --def build/flow/results/sky130hd/tpcc/A0/6_final.def \
        --out doc/pins_a0.rst --stepping A0

and the same with ``B0`` for the other stepping. The script fails on a DEF
that it cannot read, and it folds a bus into one row only if its pitch is
uniform.

Stepping A0
~~~~~~~~~~~

The A0 tables come from the final layout that run 035 signed off.

.. include:: pins_a0.rst

Stepping B0
~~~~~~~~~~~

The B0 tables come from the final layout that run 035 signed off.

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
10.12 um short of the west and east die edges. Both steppings have the same
60 straps of each net at the same y.

You must feed every strap at both ends. Sign-off fed the block with ideal
sources 1 um inside each end of every strap, at the y of each strap and at
x = 11.12 um and 2,453.56 um in A0 (``signoff/power_sources.toml``) or
x = 11.12 um and 2,349.14 um in B0 (``signoff/power_sources_b0.toml``).
Continue each strap on met5 at its own y and width from your trunk across the
die edge to the strap end. A block fed at fewer points has a larger drop than
the one signed off.

.. list-table:: Supply on the workload at tt_025C_1v80 (run 035)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Supply
     - 1.80 V
     - 1.80 V
   * - Power on the sustained workload
     - 139.02 mW
     - 136.16 mW
   * - Current of each net
     - 77.2 mA
     - 75.6 mA
   * - Straps of each net
     - 60, so 120 feed points a net
     - 60, so 120 feed points a net
   * - Mean current of a strap
     - 1.29 mA (0.64 mA at each end)
     - 1.26 mA (0.63 mA at each end)
   * - Largest current of a strap, both ends together
     - 4.21 mA (``VDD`` at y = 473.28 um)
     - 3.98 mA (``VDD`` at y = 473.28 um)
   * - Largest current at one feed point
     - 3.29 mA (west end of that strap)
     - 3.07 mA (west end of that strap)
   * - Direct-current limit of a 1.6 um met5 strap at 90 C (technology LEF)
     - 16.3 mA
     - 16.3 mA
   * - Static IR drop of the block, fed at both ends of every strap
     - 0.355% (6.39 mV)
     - 0.312% (5.62 mV)
   * - Limit on each rail
     - 3% (54 mV)
     - 3% (54 mV)

The currents of each strap and feed point are sign-off's own, from the
current in every grid segment that its static analysis of run 035 wrote. The
current of a net is shared unevenly. The busiest straps cross the SRAMs of the
west column (``VDD`` over bank 6 and ``VSS`` over bank 3), and most of their
current enters at the west end, so the largest feed currents rest on the SRAM
power estimate. Sign-off does not judge current density, so size your trunks
for at least the largest feed current above, and check them against the
currents that your own analysis gives.

The drops of the chip and of the block add, so the 3% limit on each rail is
shared between the levels. The block's drop is 11.8% of that budget in A0 and
10.4% in B0. If your chip holds the same 3% at every cell, your grid may drop
2.645% (47.6 mV at 1.80 V) from the supply to the strap ends of A0, and
2.688% (48.4 mV) to those of B0.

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
block's clock pin. The port budgets count from that instant. The trees of the
two steppings were built separately, so take the figures of the stepping that
you integrate.

.. list-table:: Insertion delay from the clock pin to the registers (runs 035 and 039)
   :header-rows: 1

   * - Clock, corner and figure
     - A0 (ns)
     - B0 (ns)
   * - ``clk``, ss_100C_1v60, mean at the registers
     - 3.573
     - 3.507
   * - ``clk``, ss_100C_1v60, late arrival, least to greatest
     - 3.485 to 4.045, mean 3.751
     - 3.515 to 4.005, mean 3.682
   * - ``clk``, ss_100C_1v60, skew
     - 0.560
     - 0.489
   * - ``clk``, ss_100C_1v60, SRAM clock pins, late
     - 3.545 to 3.842
     - 3.515 to 3.996
   * - ``clk``, ss_100C_1v60, port registers in mode ``func``, farthest
       from the mean
     - 0.173
     - 0.307
   * - ``clk``, tt_025C_1v80, mean at the registers
     - 1.988
     - 1.960
   * - ``clk``, tt_025C_1v80, late arrival, least to greatest
     - 1.897 to 2.257, mean 2.088
     - 1.966 to 2.234, mean 2.058
   * - ``clk``, tt_025C_1v80, skew
     - 0.360
     - 0.267
   * - ``clk``, tt_025C_1v80, SRAM clock pins, late
     - 1.966 to 2.139
     - 1.989 to 2.224
   * - ``clk``, ff_n40C_1v95, mean at the registers
     - 1.323
     - 1.315
   * - ``clk``, ff_n40C_1v95, late arrival, least to greatest
     - 1.251 to 1.499, mean 1.389
     - 1.316 to 1.479, mean 1.381
   * - ``clk``, ff_n40C_1v95, skew
     - 0.248
     - 0.163
   * - ``clk``, ff_n40C_1v95, SRAM clock pins, late
     - 1.305 to 1.420
     - 1.343 to 1.470
   * - ``ring_clk``, ss_100C_1v60, mean at the registers
     - 1.082
     - 1.085
   * - ``ring_clk``, ss_100C_1v60, late arrival, least to greatest
     - 1.112 to 1.156, mean 1.136
     - 1.127 to 1.148, mean 1.139
   * - ``ring_clk``, ss_100C_1v60, skew
     - 0.045
     - 0.021
   * - ``ring_clk``, tt_025C_1v80, mean at the registers
     - 0.626
     - 0.620
   * - ``ring_clk``, tt_025C_1v80, late arrival, least to greatest
     - 0.644 to 0.671, mean 0.657
     - 0.644 to 0.657, mean 0.651
   * - ``ring_clk``, tt_025C_1v80, skew
     - 0.027
     - 0.013
   * - ``ring_clk``, ff_n40C_1v95, mean at the registers
     - 0.430
     - 0.426
   * - ``ring_clk``, ff_n40C_1v95, late arrival, least to greatest
     - 0.442 to 0.461, mean 0.451
     - 0.443 to 0.454, mean 0.448
   * - ``ring_clk``, ff_n40C_1v95, skew
     - 0.019
     - 0.011

The mean at the registers is sign-off's figure, midway between the early and
late arrival, and is the reference of the port budgets. The late arrivals
come from the clock reports on sign-off's extracted parasitics, which give
every register and SRAM clock pin with the late derate of 5%, each corner in
a session of its own: run 035 at ss_100C_1v60 and ff_n40C_1v95, and run 039
at tt_025C_1v80 (the same layouts). ``clk`` reaches 11,454 sinks (11,438
register pins and the 16 SRAM clock pins) and ``ring_clk`` 966 in both
steppings. Sign-off allows the registers of ``clk`` at the ports (125 in mode
``func``) at most 0.5 ns from the mean.

Each bank's read data settle after its ``clk1`` pin, so a read register
clocked ahead of ``clk1`` loses that much of its read path. The clock reports
compare the 32 read registers of each bank with the bank's ``clk1``.

.. list-table:: Read registers ahead of their bank's ``clk1``, least to greatest (run 035)
   :header-rows: 1

   * - Corner
     - A0 (ns)
     - B0 (ns)
   * - ss_100C_1v60
     - +0.123 (bank 2) to +0.306 (bank 7)
     - -0.014 (bank 6) to +0.261 (bank 7)
   * - ff_n40C_1v95
     - +0.027 (bank 2) to +0.164 (banks 4 and 7)
     - -0.007 (bank 5) to +0.086 (banks 4 and 7)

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
same for both steppings.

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
internal delay with sign-off's timer on sign-off's parasitics (within 2% or
20 ps, run 039).

.. include:: ../handoff/tpcc_a0_exceptions.rst

.. include:: ../handoff/tpcc_b0_exceptions.rst

.. list-table:: Worst slack over all paths (run 035)
   :header-rows: 1

   * - Mode and corner
     - A0 setup (ns)
     - A0 hold (ns)
     - B0 setup (ns)
     - B0 hold (ns)
   * - ``func``, ss_100C_1v60
     - +0.327
     - +0.584
     - +0.161
     - +0.367
   * - ``func``, tt_025C_1v80
     - +3.362
     - +0.264
     - +3.345
     - +0.216
   * - ``func``, ff_n40C_1v95
     - +4.467
     - +0.137
     - +4.429
     - +0.137
   * - ``shift``, ss_100C_1v60
     - +5.927
     - +0.584
     - +5.960
     - +0.367
   * - ``shift``, tt_025C_1v80
     - +9.537
     - +0.264
     - +9.561
     - +0.216
   * - ``shift``, ff_n40C_1v95
     - +10.993
     - +0.137
     - +11.035
     - +0.137

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. You may assert either at any time without regard to the clocks.
Each is released through a two-flop synchronizer in its own domain, so the
domain leaves reset on its second clock edge after the pin rises. Hold each
reset low for at least 120 ns, which is three ``ring_clk`` cycles and covers
both clocks, the synchronizers in both directions and every pipeline.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least low time
     - Leaves reset
     - First access after release
   * - ``rst_n``
     - 120 ns
     - second ``clk`` edge after the pin rises
     - A sample offered in the first cycle is held until ``rx_tready`` rises
       in the third cycle and is then taken as sample 0. A symbol beat
       offered in the first cycle is taken in the second cycle as symbols 0
       to 7.
   * - ``ring_rst_n``
     - 120 ns
     - second ``ring_clk`` edge after the pin rises
     - Ring bytes are forwarded from the first cycle. The node answers its
       own packets ``BUSY`` for a read and ``REJECTED`` for a write until
       one refresh sweep of the register copies has ended.

You may release the two resets in either order or together. The four-state
check of run 035 passed in both orders on the netlist of each stepping. The
copies are refreshed after the later of the two releases, so the node answers
reads again within 294 ``ring_clk`` cycles (11.76 us) after the later domain
has left reset. While only the core is in reset, the node keeps forwarding
bytes and answers its own packets ``REJECTED``, from 2 or 3 ``ring_clk``
cycles after ``rst_n`` falls until 2 or 3 cycles after the core leaves reset.
A register write that the core has not yet applied when a reset arrives is
dropped, so write your configuration after both domains are out of reset and
a read has been answered.

Scan
----

Full scan is inserted in eight chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain mixes clocks or inverts its data. B0 keeps A0's
chains and their order.

.. list-table:: Chains (scan check of both routed netlists, run 035)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``ring_clk``
     - 966
   * - 1 to 7, each
     - ``clk``
     - 1,634

The 12,404 scan flops are all on a chain in both steppings. The check of run
035 shifted 12,476 bits through the eight chains of each routed netlist, A0's
and B0's, without an error.

To test the block, hold ``test_mode`` at 1. This bypasses the reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` drive the flops directly, and
enables ``scan_out``, which is 0 while ``test_mode`` is 0. Hold both resets
released while you shift. Drive ``scan_en`` to 1 to shift and to 0 to
capture. ``scan_en`` is also the test enable of every clock gate, so the gated
registers shift too. In normal operation tie ``test_mode`` and ``scan_en`` to
0.

The shift is signed off at 25 MHz on both clocks (mode ``shift``, 40 ns),
with the scan port budgets given under Port budgets. A full load of the
``clk`` chains takes 1,634 shifts, 65.4 us at 25 MHz, and chain 0 needs 966.
Pulse both clocks while you shift, because chain 0 is on ``ring_clk``.

Port cells
----------

Every data and control port has a port cell of its own next to its pin, a
``sky130_fd_sc_hd__buf_4`` named ``port_<port>`` (``port_rx_tdata_6`` for
``rx_tdata[6]``). An input port drives only the input of its port cell, and
an output port is driven only by its port cell, so what your driver sees at
an input is one ``buf_4`` input and a wire of a few microns, and what drives
your load at an output is one ``buf_4``. The timing models' pin capacitances
and output arcs describe exactly these cells. The port cells are fixed within
50 um of their pins in both steppings (the farthest 18.2 um from its pin,
``sym_tvalid``, in both, runs 044 and 046).
``clk`` and ``ring_clk`` have no port cell: the clock trees start at the pin.

Spare cells
-----------

Both steppings carry clusters of spare cells for a metal-only change. Each
cluster holds one each of ``inv_2``, ``buf_2``, ``nand2_2``, ``nor2_2``,
``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``,
``dfrtp_2`` (flop with reset) and ``dfstp_2`` (flop with set), and a
``conb_1`` tie cell. A cell of cluster ``NN`` is named ``spare_<NN>_<kind>``
(``spare_07_nand2``), and the tie cell ``spare_<NN>_tie``. Every input of a
spare is tied through its cluster's tie cell, ``RESET_B`` and ``SET_B`` to
``spare_<NN>_hi`` and every other input, ``D`` included, to
``spare_<NN>_lo``, except ``CLK`` of the flops, which is on the ``clk`` tree.
Every output is open. Each stepping has 61 clusters, 732 spares and 61 tie
cells, 1.01% of its final logic cells. Every logic cell has a cluster within
200 um (the farthest 174.5 um in A0 and 181.0 um in B0, run 046). B0 holds
the same clusters as A0, placed over its own logic.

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

Routing over the block
----------------------

The block routes its signals and clocks on met1 to met4 and uses met5 only
for its supply straps (the final layouts of run 035 have no signal wire on
met5 in either stepping). You may route over the block on met5 only, in the
gaps between the straps and parallel to them. A gap is 12.0 um clear, and on
the met5 grid (offset 1.7 um, pitch 3.4 um) it holds two tracks that keep the
met5 spacing of 1.6 um to both straps. With six tracks below the lowest strap
and two above the highest, each stepping offers 246 horizontal tracks across
the block. A vertical met5 wire over the block would short the straps.

Treat the whole outline as blocked on met1 to met4 except for the pin shapes.
In the final layouts of run 035 the block's own wires use the margins between
die and core on all four layers in both steppings. On met1 they come within
0.10 um of the north and south die edges, and on met2 within 0.10 um of the
south edge and of A0's north edge (0.44 um from B0's). Keep your wires on met1
to met4 at least their layer's minimum spacing outside the die edge (0.14 um
on met1 and met2, 0.30 um on met3 and met4), except where they join a pin.
The block places no cell within 10.12 um of its west and east edges or within
10.88 um of its south and north edges, and its met1 rails end at the core
edge, so your cells may stand next to the die edge with taps of their own.

Views
-----

The views of a stepping are built from its final routed database into
``build/handoff/<STEPPING>/``. Build them with::

    make handoff STEPPING=A0
    make handoff STEPPING=B0
    make handoff-all

``make handoff-all`` builds both steppings. Each view is rebuilt only when
the content of its inputs changes. The LEF, the six timing models and the
table of exception bounds of each stepping are also committed in
``handoff/``, so that you can place and time the block without building it.
In run 039 the committed views of both steppings equalled the ones built
from the signed-off layouts, in the sign-off run of each configuration, and
the view check passed every item for each stepping.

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
larger, on either side. Every figure of both steppings, both modes and all
three corners stayed within it in run 039.

.. include:: ../runs/039_model_agreement.rst

The models of release 1.0 were timed on the router's own extraction, which
gave 4% more capacitance and 3% less resistance than sign-off's from the
same rules, and left their clock-to-output arcs without derates. They were
up to 0.35 ns optimistic at ss_100C_1v60 (run 037).

Not signed off, or estimated
----------------------------

These points are open in both steppings and need action when you integrate
the block:

- The timing models agree with sign-off within the bound above, not
  exactly. Every figure is held to the bound at zero transitions and the
  SDC's load, and with sign-off's own ``sky130_fd_sc_hd__buf_4`` drivers on
  the inputs (runs 044 and 046). The port cells keep every port's wire inside the
  block short, so a strong driver and a weak one see the same pin.
- The SRAM has a typical Liberty view only. At ss and ff it is used with a
  derate of 10% instead of views of those corners, so every slack that
  involves an SRAM arc at ss and ff is an estimate. The table below gives
  these slacks. At ss_100C_1v60 the worst hold slack of each stepping is on
  an SRAM input pin, so that figure in the slack table above is an estimate
  too.
- The SRAM power, 53.28 mW of the 142.80 mW in A0 and of the 140.16 mW in B0
  (run 046),
  comes from the typical view and is an estimate. The IR drop and the strap
  and feed-point currents rest on it.

.. list-table:: Slack that rests on the SRAM's typical view (sign-off's parasitics, mode ``func``, run 046, ``make sram-slacks``)
   :header-rows: 1

   * - Paths and corner
     - A0 setup (ns)
     - A0 hold (ns)
     - B0 setup (ns)
     - B0 hold (ns)
   * - Read paths (``dout1`` to the read registers), ss_100C_1v60
     - +4.986
     - +6.776
     - +4.690
     - +6.777
   * - Read paths, ff_n40C_1v95
     - +5.601
     - +6.851
     - +5.396
     - +6.839
   * - Paths into the SRAM pins, ss_100C_1v60
     - +6.738
     - +0.518
     - +6.628
     - +0.450
   * - Paths into the SRAM pins, ff_n40C_1v95
     - +10.863
     - +0.166
     - +10.762
     - +0.114

These are not analysed or not checked by sign-off in either stepping:

- The IR drop is static. Dynamic drop and current density in the grid are
  not analysed.
- LVS treats the SRAMs as black boxes.
- The scan check simulates shift only. Capture, the ports in test mode and the
  SRAMs in test mode are not exercised, and no test patterns are made for the
  block.
- The port budgets are checked against the assumed neighbours only. Timing
  across the chip with your own neighbours is yours to run.
