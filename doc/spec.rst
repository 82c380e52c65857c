Tanganyika-PCC specification
============================

Tanganyika-PCC is a paired-carrier interference canceller for a satellite
ground modem. Both earth stations of a link transmit on one frequency, so the
composite received by each modem holds its own carrier, returned by the
satellite. The block rebuilds that carrier from the delayed transmit symbols,
passes it through a model of the transponder amplifier, turns it to the
received carrier phase and subtracts it from each received sample. The residual
is the output of the block and the error signal of three loops: the
delay-locked loop (DLL), the carrier loop and the recursive-least-squares (RLS)
engine that adapts the amplifier model.

The block is one flat level, ``tpcc``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is built in three steppings.
A0 is the base outline. B0 is the same frozen netlist on an outline narrowed
by a strip along the east edge. A1 is a metal-only revision of A0 in which the
loop gain registers reset to the tuned gains.

The ports, registers, ring packets and reset behaviour are specified in the
*Tanganyika-PCC interface* document. This document gives the structure, the
rates, the arithmetic, the floorplan and the clocking.

Rates
-----

The core clock ``clk`` runs at 75 MHz (13.333 ns). The block handles one
carrier of up to 18.75 Msym/s at two samples per symbol, so one received sample
arrives every two cycles at most (37.5 Msample/s).

Every datapath unit works on a *slot* of two cycles. A free-running slot phase
starts at 0 in the first cycle after the core reset is released and toggles on
every cycle. A received sample is accepted only in phase 0, so each slot holds
one received sample or none. A lower symbol rate uses the same slots with fewer
valid samples. The datapath shares each multiplier between the two cycles of a
slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Function
   * - Symbol window
     - ``tpcc_symwin``
     - ``u_win``
     - Writes the symbol stream into the eight SRAMs and reads it back at the
       tracked delay.
   * - Shaper and interpolator
     - ``tpcc_shaper``
     - ``u_shp``
     - Multiplier-free polyphase pulse shaper, cubic Farrow interpolator and
       DLL.
   * - Basis and kernel
     - ``tpcc_mpk``
     - ``u_mpk``
     - Memory-polynomial basis generator and the complex kernel.
   * - NCO and rotator
     - ``tpcc_nco``
     - ``u_nco``
     - Carrier NCO, rotator, received-sample alignment, subtraction and the
       carrier loop.
   * - RLS engine
     - ``tpcc_rls``
     - ``u_rls``
     - Time-shared RLS update of the kernel weights.
   * - Register ring node
     - ``tpcc_ring``
     - ``u_ring``
     - Ring node in the ``ring_clk`` domain and the register file behind it.

SRAMs, clock gates and synchronizers are used only through the wrappers
``tpcc_sram``, ``tpcc_clkgate``, ``tpcc_sync`` and ``tpcc_rstsync``.

Unit boundaries
---------------

Every output of a unit is driven by a register, so the units meet only at clock
edges. The bit-true reference model (``model/``) is built the same way. Each
unit has a model class with the same ports, stepped once a cycle, and the top
of the model wires them as ``tpcc`` does. A unit that is equal to its model
cycle by cycle therefore keeps the whole block bit-true.

Datapath signals between units change only on the edge that starts slot phase
0 and carry a valid bit. Sample ``n`` is the ``n``-th sample accepted on
``rx_*`` since the core reset. The slot in which its data is first presented to
the units is ``a(n)``. Each unit adds a fixed number of slots, given by a
parameter of the top level, so every loop has a fixed latency in slots.

.. list-table:: Signals between units
   :header-rows: 1

   * - Signal
     - From
     - To
     - Format
   * - ``smp_valid``, ``smp_data``
     - top
     - ``u_nco``, ``u_shp``
     - one received sample per slot, 12-bit I and Q
   * - ``win_sym``, ``win_sym_ok``
     - ``u_win``
     - ``u_shp``
     - head of the symbol FIFO: a 4-bit index and its valid bit
   * - ``shp_sym_take``
     - ``u_shp``
     - ``u_win``
     - the head is consumed at the end of this slot, at most once a slot
   * - ``shp_x``, ``shp_x_valid``, ``shp_x_ok``
     - ``u_shp``
     - ``u_mpk``
     - interpolated reference, 14-bit I and Q, in received-sample LSBs
   * - ``mpk_y``, ``mpk_valid``, ``mpk_ok``
     - ``u_mpk``
     - ``u_nco``
     - kernel output, 16-bit I and Q with two fraction bits
   * - ``mpk_phi``, ``mpk_phi_valid``
     - ``u_mpk``
     - ``u_rls``
     - basis vector, ``NTERMS`` terms of 16-bit I and Q
   * - ``nco_rd``, ``nco_rd_valid``, ``nco_rd_ok``
     - ``u_nco``
     - ``u_shp``, ``u_rls``
     - de-rotated residual, 14-bit I and Q
   * - ``rls_w``, ``rls_w_load``
     - ``u_rls``
     - ``u_mpk``
     - shadow weights, ``NTERMS`` terms of 18-bit I and Q (two integer and 15
       fraction bits), and the strobe that copies them into the kernel
   * - ``cfg_*``, ``sts_*``
     - ``u_ring``
     - all units
     - configuration registers out, status in

The ``ok`` bit of a sample is low when any symbol in the shaper's span is not
valid, or while the canceller is disabled. A sample that is not ``ok`` gets a
zero reference, so its estimate is zero, and no loop or RLS capture uses it.

The kernel output is

.. math::

   y = \left( \sum_{j} w_j \phi_j + 2^{12} \right) \gg 13

saturated to 16 bits, a complex product without conjugate. With the linear
term at unit weight (``w`` = 32768) and the reference ``x`` as that term, ``y``
is ``x`` with two fraction bits.

Sizes
-----

``NTERMS`` sets the number of kernel terms (6, 8 or 10). It was set to 6 after
the first synthesis, because that comes nearest the 38,000 cells that were
estimated for the block. Throughput and ``LATENCY`` do not depend on it. Only
``NTERMS`` = 6 is characterized on the RTL. The reference model cancels less
at 8 and 10 terms than at 6 on its default link, and every depth figure that
does not name ``NTERMS`` is for 6 terms (*Tanganyika-PCC reference model*,
section Cancellation depth).

.. list-table:: Synthesized sizes at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - ``NTERMS`` = 8, first synthesis (run 001)
     - ``NTERMS`` = 6 (run 011)
   * - Standard cells
     - 71,993
     - 63,035
   * - Flops
     - 14,454
     - 12,404
   * - Cell area without scan
     - 0.758 mm2
     - 0.657 mm2
   * - Cell area with scan flops
     - 0.849 mm2
     - 0.734 mm2
   * - Macro area
     - 2.276 mm2
     - 2.276 mm2

The block is about 1.7 times the estimate. The RLS engine and the kernel hold
60% of the cell area, because P, the working registers of the engine and the
kernel's two-stage multipliers are all flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 13.333 ns (75 MHz)
     - south pin
     - every datapath unit and the core side of the register file
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - south pin
     - the ring node, asynchronous to ``clk``

In mode ``shift`` both clocks run at 40 ns and ``scan_en`` is free, so shift
paths, capture paths and the ``scan_en`` tree are all timed. Mode ``func`` uses
the periods above with ``test_mode`` and ``scan_en`` at 0. Setup uncertainty is
0.4 ns and hold uncertainty 50 ps in both modes. Every cell and net has 5%
on-chip-variation derates, and the SRAMs 10% because their only timing view is
typical.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer (``tpcc_rstsync``). Register writes cross from the ring
domain by a toggle request, and register copies are refreshed from the core by
a toggle transfer. Every crossing is bounded by a maximum delay of one ``clk``
period. The reset and crossing rules seen at the ports are in the interface
document.

Full scan is inserted after synthesis. Chain 0 holds every ``ring_clk`` flop
and chains 1 to 7 hold the ``clk`` flops, balanced by length, so no chain mixes
clocks and no lockup latch is needed. ``scan_out`` is gated by ``test_mode``.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``tpcc_clkgate`` with
the test enable on ``scan_en``. They gate the RLS matrix bank, the kernel's
shadow bank, the window's read registers, the constellation table and the
register file.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 13.333 ns and 40 ns
   * - ``shift``
     - 1
     - free
     - 40 ns and 40 ns

Timing budget
-------------

At ss_100C_1v60 a scan flop with reset has about 0.60 ns of setup and 0.74 ns
from clock to output. With 0.4 ns of uncertainty and 5% derate a stage has

.. math::

   (13.333 - 0.4 - 0.60 - 0.1) / 1.05 - 0.74 = 10.9\ \text{ns}

of logic, which is nine levels of full adders or 4-input muxes at about 1.2 ns
each. No stage holds more than one 12-bit multiplier stage with its adder, or
one 24-bit prefix adder with a mux. Every multiplier of 12 bits or more has two
pipeline stages. The SRAM gives read data after the falling edge, so its read
register, placed beside the macro, has about half a period.

The carrier loop has a budget of 8 cycles from the residual register to the
rotator's phase register, because the loop filter gains assume that delay. An
assertion in ``tpcc_nco`` checks the bound.

Floorplan
---------

Utilization is the standard-cell area over the free area, which is the core
less the macro footprints. The starting utilization is 43%. The macro is
683.1 x 416.54 um (284,538 um2), so eight macros take 2.276 mm2.

The macros stand unrotated, because their supply rings are vertical met4 bars
that the horizontal met5 straps must cross. They form three columns and three
rows from the north-west corner, with the south-east slot left empty. A gap of
15 um separates each macro from the core edge and the channels between macros
are ``c`` = 50 um wide (40 to 60 um allowed). The same macro placement serves
both steppings, so B0's core must hold the array:

.. math::

   W_{B0} \ge 15 + 3 \times 683.1 + 2c + 15 = 2179.3\ \text{um}

The outline was derived once, at the RTL freeze, from the cell area ``C``
with scan flops of the netlist of run 011. The free area is ``F = C / 0.43``
and the core area ``A = F`` plus the eight macros. The A0 core is a rectangle
of aspect 1.5, ``W = sqrt(1.5 A)`` and ``H = A / W``, snapped to the site and
row grid. The B0 strip is a tenth of A0's free area over the core height,
``s = 0.1 F / H``, and ``W_B0 = W - s``. That gave an A0 core of 2444.44 x
1632.0 um and a strip of 104.42 um, which are fixed since: a later netlist
keeps the outline, and the floorplan script fails when A0's utilization on
it leaves 42 to 44%, when the aspect leaves 1.45 to 1.6 or when ``W_B0`` is
below the array width, so that B0's east gap would drop below 15 um.

The plan took the A0 width as the array plus the strip, with the height from
the area. That holds only up to about 0.53 mm2 of cells with scan. The
netlist at ``NTERMS`` = 6 has 0.734 mm2, for which that rule gives an aspect of
1.29, so the array width is a lower bound here and the aspect sets the width.
The extra width lies east of the third column and the extra height below the
south row, where it serves the datapath regions.

.. list-table:: Outline from the netlist of run 011
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Core
     - 2,444.44 x 1,632.00 um (3.989 mm2)
     - 2,340.02 x 1,632.00 um (3.819 mm2)
   * - Die
     - 2,464.68 x 1,653.76 um (4.076 mm2)
     - 2,360.26 x 1,653.76 um (3.903 mm2)
   * - Free area
     - 1.713 mm2
     - 1.543 mm2
   * - Starting utilization
     - 42.9%
     - 47.6%
   * - East gap beside the third column
     - 280.1 um
     - 175.7 um

The strip is 104.42 um and the aspect 1.498. The channels are 50.14 and
49.68 um between columns and 52.66 um between rows, because each macro's top
edge sits 0.8 um above a multiple of 6.9 um. The south band under the macros
is 256.5 um tall. These figures are fixed at RTL freeze.

.. list-table:: Regions, sized at the B0 outline
   :header-rows: 1

   * - Region
     - Contents
   * - South-east slot, east gap and east strip
     - ``u_mpk``, ``u_nco`` and ``u_shp`` from west to east, ``u_shp`` also
       in the east gap beside the third column
   * - South band under the two western columns, whole
     - ``u_rls`` with the P bank
   * - Next to the south pins
     - ``u_ring`` and the reset synchronizers
   * - Channels beside the macros
     - write tree, read registers and return bus of ``u_win``
   * - North gap, beside the write pins of the north row
     - write registers of banks 0 to 2

Each region's local density must stay under about 60% before taps and the
clock tree. Soft placement blockages keep other logic out of the channel
mouths. The kernel sits next to the south band because it exchanges about 400
wires with the RLS engine (weights and regressors). The write pins of the
north row face the north gap, so the write registers of those banks sit there
and one write bus runs along the gap instead of one for each bank. The unit
regions only guide global placement: they are dropped right after it,
together with the buffers that global placement added. Cells outside a
region are kept out of every region, so those buffers, and the later repair
and tree buffers, could otherwise only go to the gaps between regions,
hundreds of microns from their nets. The rows that the first macro column
cuts to under 14 um in the west edge gap get no tap cells, so they are taken
out and their place blocked.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - Edge and place
   * - ``rx_*``
     - west, at the mouth of the channel between the middle and south rows
   * - ``sym_*``
     - north, at the mouth of the channel between the second and third columns
   * - ``can_*``
     - east, within the south-east slot
   * - clocks, resets, ring, test
     - south, under the south-east slot

North and south pins lie west of 0.85 of B0's core width (1,989.0 um, 81% of
A0's), because they keep their exact places in B0.

Every data and control port has a port cell at its pin, a
``sky130_fd_sc_hd__buf_4`` named ``port_<port>`` with the brackets of a bus
bit turned into underscores (``port_rx_tdata_6``). An input port drives only
its port cell, and an output port is driven only by its port cell, so the
wire between a pin and the block's logic is a few microns long wherever the
logic is placed, and a timing model's lumped pin describes the port. The flow
creates the port cells before global placement (``flow/port_cells.tcl``),
finds each pin's place in the database, puts the cell on the free site
nearest the pin with one free site on either side, and fixes it there. The
cell and the net between it and the pin are kept from sizing and buffering.
Each port cell must lie within 50 um of its pin, centre to centre. The clock
ports ``clk`` and ``ring_clk`` have no port cell, because the clock trees
start at them. B0 lifts its port cells and sets them again at its own pins
before its global placement.

Spare cells are spread over the logic for metal-only changes. They stand in
clusters of one fixed mix, each with one tie cell:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
   * - ``inv``, ``buf``
     - ``inv_2``, ``buf_2``
     - low
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``
     - low
   * - ``a21oi``, ``o21ai``, ``mux2``, ``xor2``
     - ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``
     - low
   * - ``dfrtp`` (flop with reset)
     - ``dfrtp_2``
     - ``D`` low, ``RESET_B`` high, ``CLK`` on ``clk``
   * - ``dfstp`` (flop with set)
     - ``dfstp_2``
     - ``D`` low, ``SET_B`` high, ``CLK`` on ``clk``
   * - ``tie``
     - ``conb_1``
     - drives the nets ``spare_<NN>_lo`` and ``spare_<NN>_hi``

A cell of cluster ``NN`` is named ``spare_<NN>_<kind>``, so a later change
finds every spare with ``spare_*``. Every output of a spare is open. The
flops' clock pins are on ``clk``, because a register with a tied clock is
unclocked to the timer, which sign-off's constrained check fails. The
clusters are created after global placement (``flow/spare_cells.tcl``), at
centres off the macros chosen over the placed logic (``flow/spare_sites.py``)
so that every logic cell has a cluster within 170 um, 30 um inside the
200 um rule to allow for the later repairs. Each cell is then fixed on the
free site nearest its cluster's centre. Their number is 1% of the logic
cells, or more where the logic's spread needs more clusters for that reach
(62 clusters, 744 spares in the present layouts, run 056). The spares, their tie cells and tie nets are kept
from sizing, buffering and removal, the flops except while the clock tree is
built. B0 keeps A0's clusters through the late change and moves them over
its own placement.

Spares count as placed cells, in the floorplan check's utilization and in
sign-off's placed cells and cell area, but not among sign-off's logic cells,
which come from the synthesized netlist. The spare flops are not scan flops
and are on no chain: they are unconnected until a change uses one, and the
scan check excepts them by name.

The power grid has met1 rails, vertical met4 stripes and horizontal met5
straps, which are the block's supply pins. The macros join the grid where the
met5 straps cross their met4 ring bars. For static IR drop the supply is fed at
both ends of every met5 strap, and each SRAM adds 2.5 mW. The limit is 3% of
the supply on each rail. Signals route on met1 to met4.

Stepping B0
-----------

B0 is a late change on A0's final database. It keeps A0's logic, scan chains
and scan order, and moves onto an outline narrower by the strip ``s``.
Standard-cell utilization rises from 43% to about 48%. Buffers, sizes,
placement, taps, the power grid and the clock tree are redone, and the
repairs may not rebuild logic. North, south and west pins keep their exact
places, and each east pin moves west with the edge in the same order. The
steppings document describes the build and compares A0 and B0.

Stepping A1
-----------

A1 is a metal-only revision of A0. It keeps A0's base layers, that is every
cell, its place and the fill, and changes only wiring layers above them. The
changed nets are drawn again on li1 to met3 with their contacts and vias, and
their old wires are taken away, which also removes a few pieces of met4 and
via3. Nothing new is drawn on met4, and met5 and via4 are those of A0. A1's
sign-off configuration names the layers that may change.

Its one functional change is the reset value of ``CAR_GAIN`` and
``DLL_GAIN``, which A1 sets to the tuned loop gains. A0 and B0 keep their
reset values. The *Tanganyika-PCC interface* document, section Registers,
gives both. The change is made on the spare cells, and the steppings document
describes how.

Unit documents
--------------

.. include:: units/symwin.rst
.. include:: units/shaper.rst
.. include:: units/mpk.rst
.. include:: units/nco.rst
.. include:: units/rls.rst
.. include:: units/ring.rst
