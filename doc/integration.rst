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

A0 is signed off. The whole sign-off run 027 ended ``SIGNOFF PASS`` in modes
``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and
every A0 figure in this guide comes from that run. B0 has no sign-off run yet,
so none of the measured figures here applies to B0 unless it says so. The
rules for pins, supply, routing and clocks below hold for both steppings.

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
y and moves west by the strip, 104.42 um, in the same order.

The tables are generated from the final layout of each stepping. To write
them again, run::

    python3 flow/pin_table.py --def build/flow/results/sky130hd/tpcc/A0/6_final.def \
        --out doc/pins_a0.rst --stepping A0

and the same with ``B0`` for the other stepping. The script fails on a DEF
that it cannot read, and it folds a bus into one row only if its pitch is
uniform.

Stepping A0
~~~~~~~~~~~

The A0 tables come from the final layout that run 027 signed off.

.. include:: pins_a0.rst

Stepping B0
~~~~~~~~~~~

The B0 tables come from B0's final layout, which is not yet signed off.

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
10.12 um short of the west and east die edges.

You must feed every strap at both ends. Sign-off fed the block with ideal
sources 1 um inside each end of every strap, at the points listed in
``signoff/power_sources.toml`` (x = 11.12 um and 2,453.56 um in A0, at the y
of each strap). Continue each strap on met5 at its own y and width from your
trunk across the die edge to the strap end. A block fed at fewer points has a
larger drop than the one signed off.

.. list-table:: Supply of A0 on the workload at tt_025C_1v80 (run 027)
   :header-rows: 1

   * - Figure
     - A0
   * - Supply
     - 1.80 V
   * - Power on the sustained workload
     - 139.02 mW
   * - Current of each net
     - 77.2 mA
   * - Straps of each net
     - 60, so 120 feed points a net
   * - Mean current of a strap
     - 1.29 mA (0.64 mA at each end)
   * - Direct-current limit of a 1.6 um met5 strap at 90 C (technology LEF)
     - 16.3 mA
   * - Static IR drop of the block, fed at both ends of every strap
     - 0.355% (6.39 mV)
   * - Limit on each rail
     - 3% (54 mV)

The mean current is the net's current shared evenly over the straps. Straps
over busy logic carry more, and sign-off does not judge current density, so
check your trunks against the currents that your own analysis gives.

The drops of the chip and of the block add, so the 3% limit on each rail is
shared between the levels. The block's drop of 0.355% is 11.8% of that
budget. If your chip holds the same 3% at every cell, your grid may drop
2.645% (47.6 mV at 1.80 V) from the supply to the strap ends.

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
block's clock pin. The port budgets count from that instant.

.. list-table:: Insertion delay from the clock pin to the registers (run 027)
   :header-rows: 1

   * - Clock and corner
     - Mean at the registers (ns)
     - Late arrival, least to greatest (ns)
     - Skew (ns)
     - SRAM clock pins, late (ns)
   * - ``clk``, ss_100C_1v60
     - 3.573
     - 3.484 to 4.044, mean 3.751
     - 0.560
     - 3.545 to 3.841
   * - ``clk``, tt_025C_1v80
     - 1.988
     -
     -
     -
   * - ``clk``, ff_n40C_1v95
     - 1.323
     - 1.251 to 1.498, mean 1.389
     - 0.247
     - 1.305 to 1.420
   * - ``ring_clk``, ss_100C_1v60
     - 1.082
     - 1.112 to 1.156, mean 1.136
     - 0.045
     -
   * - ``ring_clk``, tt_025C_1v80
     - 0.626
     -
     -
     -
   * - ``ring_clk``, ff_n40C_1v95
     - 0.430
     - 0.442 to 0.461, mean 0.451
     - 0.019
     -

The mean at the registers is sign-off's figure, midway between the early and
late arrival, and is the reference of the port budgets. The late arrivals come
from the clock reports of run 027, which give every register and SRAM clock
pin with the late derate of 5% at the slow and fast corners only. ``clk``
reaches 11,454 sinks (11,438 register pins and the 16 SRAM clock pins) and
``ring_clk`` 966.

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
only with drivers as strong and loads as small as these.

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
``shift``) from the pin, without a hold check, because they are released
through synchronizers. In mode ``func`` the scan inputs are bounded at
13.333 ns without a hold check, because ``scan_en`` is 0. ``test_mode`` is
static in both modes and has no budget.

.. list-table:: Worst slack of A0 over all paths (run 027)
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, ss_100C_1v60
     - +0.327
     - +0.584
   * - ``func``, tt_025C_1v80
     - +3.362
     - +0.265
   * - ``func``, ff_n40C_1v95
     - +4.467
     - +0.137
   * - ``shift``, ss_100C_1v60
     - +5.931
     - +0.584
   * - ``shift``, tt_025C_1v80
     - +9.539
     - +0.265
   * - ``shift``, ff_n40C_1v95
     - +10.994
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
check of run 027 passed in both orders. The copies are refreshed after the
later of the two releases, so the node answers reads again within 294
``ring_clk`` cycles (11.76 us) after the later domain has left reset. While
only the core is in reset, the node keeps forwarding bytes and answers its own
packets ``REJECTED``, from 2 or 3 ``ring_clk`` cycles after ``rst_n`` falls
until 2 or 3 cycles after the core leaves reset. A register write that the
core has not yet applied when a reset arrives is dropped, so write your
configuration after both domains are out of reset and a read has been
answered.

Scan
----

Full scan is inserted in eight chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain mixes clocks or inverts its data.

.. list-table:: Chains (scan shift check of the routed A0 netlist, run 027)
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

The 12,404 scan flops are all on a chain. The check of run 027 shifted 12,476
bits through the eight chains of the routed netlist without an error. B0 is
built from the same netlist with its scan order frozen, and its placement
(run 025) had the same chain lengths.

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

Routing over the block
----------------------

The block routes its signals and clocks on met1 to met4 and uses met5 only
for its supply straps (run 027 has no signal wire on met5). You may route over
the block on met5 only, in the gaps between the straps and parallel to them.
A gap is 12.0 um clear, and on the met5 grid (offset 1.7 um, pitch 3.4 um) it
holds two tracks that keep the met5 spacing of 1.6 um to both straps. With six
tracks below the lowest strap and two above the highest, A0 (run 027) offers
246 horizontal tracks across the block. A vertical met5 wire over the block
would short the straps.

Treat the whole outline as blocked on met1 to met4 except for the pin shapes.
In the A0 layout of run 027 the block's own wires use the margins between die
and core on all four layers, and come within 0.10 um of the north and south
die edges on met1 and met2. Keep your wires on met1 to met4 at least their
layer's minimum spacing outside the die edge (0.14 um on met1 and met2,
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
    make handoff-all

``make handoff-all`` builds both steppings. Each view is rebuilt only when
the content of its inputs changes. The LEF and the three Liberty views of each
stepping are also committed in ``handoff/``, so that you can place and time
the block without building it.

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
   * - Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - timing the chip with the block as one cell, the slow view for setup
       and the fast one for hold. Each view is written with only its corner
       loaded, from the extracted wires.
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

Not signed off, or estimated
----------------------------

- Stepping B0 has no sign-off run, so its timing, power, IR drop and clock
  trees are not measured yet.
- The SRAM has a typical Liberty view only. At ss and ff it is used with a
  derate of 10% instead of views of those corners, so the slack of the SRAM
  read paths at ss and ff is an estimate.
- The SRAM power, 53.28 mW of the 139.02 mW in run 027, comes from the
  typical view and is an estimate. The IR drop and the strap currents rest on
  it.
- The IR drop is static. Dynamic drop and current density in the grid are
  not analysed.
- LVS treats the SRAMs as black boxes.
- The scan check simulates shift only. Capture, the ports in test mode and the
  SRAMs in test mode are not exercised, and no test patterns are made for the
  block.
- The port budgets are checked against the assumed neighbours only. Timing
  across the chip with your own neighbours is yours to run.
- The clock reports cover the slow and fast corners. At tt only sign-off's
  mean arrival is given.
