Register ring node
~~~~~~~~~~~~~~~~~~

The register ring node (``tpcc_ring``, instance ``u_ring``) is the block's
node on the register ring and the register file behind it. It has two halves.
``tpcc_ring_node`` runs on ``ring_clk``. It forwards the ring bytes, answers
the node's own packets from copies of the readable registers and holds one
write for the core. ``tpcc_ring_regs`` runs on ``clk``. It applies the held
write, drives the ``cfg_*`` ports and sends every readable register back to the
node in a steady sweep. The ring protocol and the register map are in the
*Tanganyika-PCC interface* document (sections Register ring, Registers and
Resets). The register file has no model class of its own, because the model
of the top level holds the registers as plain values.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Ring clock and synchronized ring reset
   * - ``scan_en``
     - in
     - 1
     - Test enable of the two clock gates
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring byte in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring byte out, one ``ring_clk`` cycle later
   * - ``cfg_enable``, ``cfg_dll_en``, ``cfg_car_en``, ``cfg_rls_en``
     - out
     - 1
     - ``CTRL`` bits 0 to 3
   * - ``cfg_p_reset``, ``cfg_clear``
     - out
     - 1
     - One-cycle pulses from ``CMD`` bits 0 and 1
   * - ``cfg_delay``
     - out
     - 16
     - ``DELAY``
   * - ``cfg_car_freq``
     - out
     - 32
     - ``CAR_FREQ``
   * - ``cfg_car_kp``, ``cfg_car_ki``
     - out
     - 5
     - ``CAR_GAIN`` fields
   * - ``cfg_dll_kp``, ``cfg_dll_ki``
     - out
     - 5
     - ``DLL_GAIN`` fields
   * - ``cfg_rls_interval``
     - out
     - 16
     - ``RLS_INTERVAL``, never below ``RLS_MIN_INTERVAL``
   * - ``cfg_rls_lambda``, ``cfg_rls_pinit``
     - out
     - 4
     - ``RLS_LAMBDA`` (4 to 12) and ``RLS_PINIT``
   * - ``cfg_const``
     - out
     - 384
     - Constellation table, point ``k`` with I in ``24k+11:24k`` and Q in
       ``24k+23:24k+12``
   * - ``sts_in_range``, ``sts_muted``, ``sts_pguard``, ``sts_dll_step``
     - in
     - 1
     - Status bits. The last three set sticky bits of ``STATUS``.
   * - ``sts_fill``
     - in
     - 16
     - Read as ``FILL``
   * - ``sts_samples``, ``sts_car_integ``, ``sts_dll_pos``, ``sts_rls_count``
     - in
     - 32
     - Read as ``SAMPLES``, ``CAR_INTEG``, ``DLL_POS`` and ``RLS_COUNT``
   * - ``sts_weights``
     - in
     - ``NTERMS`` x 36
     - Active kernel weights, read as ``WEIGHT``

The parameters are ``NTERMS``, ``NODE_ADDR`` and ``RLS_MIN_INTERVAL``. The top
level passes all three.

Ring node
^^^^^^^^^

Every input byte is registered into ``ring_out_*`` on the next edge. A byte
counter follows the packet, and the node latches the node address match, the
register address and the command from bytes 0 to 2. In the cycle of byte 3 it
decides the status and puts it out in place of the byte. The order in which
the answers are taken is given in the interface document.

For a read, the whole 32-bit word is taken from the copy into a read register
in the cycle of byte 3, and bytes 4 to 7 are sent from that register. A copy
that is loaded while the data bytes go out therefore never mixes into the
answer.

For a write, bytes 4 to 7 fill the holding register. On the edge that takes
byte 7 the node toggles ``write_req``, stores the register address beside the
data and marks the write as sent. On the next edge it loads the written value
into its own copy, with the same field masks and clamps that the core applies,
so a read in the next packet returns the new value.

Register file
^^^^^^^^^^^^^

The register file sees ``write_req`` through three flops and applies the held
write on the next edge, with all 32 bits taken from the holding register at
once. It then toggles ``write_ack`` back. ``RLS_INTERVAL`` is raised to
``RLS_MIN_INTERVAL`` and ``RLS_LAMBDA`` is held to 4 to 12 as they are stored.
A write to ``CMD`` gives one-cycle pulses on ``cfg_p_reset`` and
``cfg_clear``, and ``CLEAR`` also clears the sticky bits in the same cycle. A
status event in the cycle of a clear is kept, so that none is lost.
``STATUS`` bit 3 (canceller running) is ``cfg_enable``.

The configuration registers of addresses 0x01 to 0x09 sit behind one clock
gate and the constellation table behind another. Each gate opens only for a
write to its own group. Both gates also open while ``rst_n`` is low. A
simulation that starts with the reset already low gives the banks no reset
edge, and they then take the reset from the clock. Note that this matters for
any gated bank with an asynchronous reset, in every unit.

Write timing
^^^^^^^^^^^^

The table counts edges from the ``ring_clk`` edge that takes byte 7 of a write.
Each synchronizer adds one more edge when its first flop resolves late.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
     - At the nominal clocks
   * - ``write_req`` toggles, holding register complete
     - ``ring_clk`` edge 0
     - 0 ns
   * - Node copy updated
     - ``ring_clk`` edge 1
     - 40 ns
   * - Register and ``cfg_*`` port change, ``write_ack`` toggles
     - 4th ``clk`` edge
     - 40 to 53 ns
   * - Holding register free again
     - 2nd ``ring_clk`` edge after the acknowledge
     - 120 ns
   * - Earliest status byte of the next packet
     - ``ring_clk`` edge 5
     - 200 ns

A ``cfg_*`` port therefore changes on the fourth ``clk`` edge after the last
byte of the write, or the fifth. The unit test measured 4 edges in every run.

Refresh sweep
^^^^^^^^^^^^^

The register file steps through every address that has a copy in the node:
0x01 and 0x03 to 0x09, 0x10 to 0x1F, 0x20 to 0x25 and 0x30 up to the last
weight word. That is ``30 + 2 min(NTERMS, 8)`` addresses, 46 at ``NTERMS`` = 8.
``ID`` and ``CMD`` are constants in the node and have no copy. For each address
the register file takes the 32-bit value, the address and the current
``write_ack`` into the refresh word, toggles ``refresh_req`` and waits for
``refresh_ack``. The node sees the request through three flops, loads the copy
in one cycle and toggles the acknowledge, which the register file sees through
two flops.

The ``write_ack`` bit in the refresh word is the write sequence bit. A refresh
whose bit differs from the node's ``write_req`` was taken before the last sent
write was applied. If it is for the address of that write, the node drops it.
The node cannot send another write before the acknowledge of the last one has
crossed back, and by then any refresh taken before that acknowledge has
already arrived, so one bit is enough.

One transfer takes at most four ``ring_clk`` cycles for the request and three
``clk`` cycles for the acknowledge, plus one cycle on each side when a
synchronizer resolves late. A write that reaches the node's copy in the cycle
of a refresh holds that refresh back by one ``ring_clk`` cycle. At the nominal
clocks a transfer takes at most 200 ns, or 253 ns with both synchronizers
late. That is under 7 ``ring_clk`` cycles, so a sweep without writes stays
within ``REFRESH_CYCLES`` (*Tanganyika-PCC interface*, section Register
copies). In the unit test at ``NTERMS`` = 8 a sweep took at most 208
``ring_clk`` cycles at the nominal clocks and 730 with ``clk`` at 211 ns.

After either reset the node counts the transfers that it takes. The sweep is
cyclic, so one transfer for each address in a row covers every copy, and the
node starts to answer reads after the last of them. A refresh dropped during this count starts it
again, because that copy may hold a write that a core reset has dropped.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Flops
     - Kind
   * - ``write_req``
     - ``ring_clk``
     - ``clk``
     - 3
     - Toggle request
   * - ``hold_addr``, ``hold_data``
     - ``ring_clk``
     - ``clk``
     - none
     - Held data, taken when the request has crossed
   * - ``write_ack``
     - ``clk``
     - ``ring_clk``
     - 2
     - Toggle acknowledge
   * - ``refresh_req``
     - ``clk``
     - ``ring_clk``
     - 3
     - Toggle request
   * - ``refresh_addr``, ``refresh_data``, ``refresh_seq``
     - ``clk``
     - ``ring_clk``
     - none
     - Held data, taken when the request has crossed
   * - ``refresh_ack``
     - ``ring_clk``
     - ``clk``
     - 2
     - Toggle acknowledge
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``clk``
     - 2
     - Ring reset seen by the register file
   * - ``rst_n``
     - ``clk``
     - ``ring_clk``
     - 2
     - Core reset seen by the node

Every synchronizer is a ``tpcc_sync``. The third flop of a request sits beside
it in the receiving half. The held data changes only while no request is in
flight, so it needs no synchronizer. The crossing paths are bounded by one
``clk`` period.

Resets
^^^^^^

Each half is reset by its own domain's synchronized reset. The other domain's
synchronized reset enters each half through a two-flop synchronizer, and that
is the only way in which one domain's reset touches the other half. The
decisions are these:

- The reset that a half sees from the other side is the other domain's
  synchronized reset, not the raw port. No raw reset enters ``tpcc_ring``.
- A request passes three flops and the reset two. When a reset clears the
  request toggle of its own side, the receiving half sees the reset one cycle
  before the false toggle, and the clear has priority in that cycle. A late
  resolving reset synchronizer then ties with the toggle and still wins.
- The holding register and the refresh word have no reset, because the other
  side may be taking them when the reset is asserted.
- While the register file sees the ring in reset, or after its own reset, it
  copies ``write_req`` into ``write_ack`` without applying anything. It applies
  writes again once the first refresh after the reset has been acknowledged.
  A request that the node sent just before it saw a core reset is dropped in
  this way. The node does not clear ``write_req``, because the core may
  already be running again when the node sees the core reset.
- While the node sees the core in reset it answers ``REJECTED``, drops a write
  that it is still collecting and clears its refresh acknowledge and its count.

.. list-table::
   :header-rows: 1

   * - Case
     - Register file
     - Node
   * - Core reset alone
     - Registers to their reset values. A write not yet applied is dropped.
     - Forwards bytes. ``REJECTED`` from 2 to 3 ``ring_clk`` cycles after the
       core reset until the same delay after its release, then ``BUSY`` for
       reads and ``REJECTED`` for writes until a full sweep has been taken.
   * - Ring reset alone
     - Keeps its registers. A write that has crossed is applied whole, one
       that has not is dropped. Refreshes stop until the ring leaves reset.
     - Cleared, ``ring_out_valid`` low. After release ``BUSY`` for reads and
       ``REJECTED`` for writes until a full sweep has been taken.
   * - Both
     - As for the core reset
     - As for the ring reset

Each reset is held low for at least 120 ns and at least three cycles of the
slower clock (*Tanganyika-PCC interface*, section Resets). The node needs at
most three ``ring_clk`` edges to see a core reset, so it has seen the reset
and dropped any write before the core runs again. The register file needs at
most three ``clk`` edges to see a ring reset, so it has seen the reset before
the node runs again. Both hold at any ratio of the clocks, so these rules set
no lower bound on ``clk``. A slower ``clk`` only lengthens the crossings and
the sweep. The unit test runs ``clk`` from 7.1 ns to 211 ns.

Top level
^^^^^^^^^

The top level ``tpcc`` holds the two reset synchronizers (``tpcc_rstsync``,
bypassed when ``test_mode`` is 1), the slot phase and the received-sample
registers. ``slot_ph`` is 0 in the first cycle after the core reset and then
toggles every cycle. ``rx_tready`` is a register that copies ``slot_ph``, so it
is high in phase 0 of every slot but the first after the reset, and no reset
net reaches the port. A sample accepted in
phase 0 of slot ``s`` is held for one cycle and presented on ``smp_valid`` and
``smp_data`` for the two cycles of slot ``s + 1``. ``smp_data`` keeps its last
value when no sample is valid.

The unit latencies are set once, in the top level, and a unit checks its own
latency against the value it is given.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value in slots
     - Passed to
   * - ``SHP_SLOTS``
     - 9
     - ``u_shp``
   * - ``MPK_SLOTS``
     - 9
     - ``u_mpk``
   * - ``NCO_SLOTS``, ``RD_SLOTS``
     - 2, 2
     - ``u_nco``
   * - ``RX_SLOTS`` = ``SHP_SLOTS + MPK_SLOTS + NCO_SLOTS``
     - 20
     - ``u_nco``
   * - ``BACK_SLOTS`` = ``MPK_SLOTS + NCO_SLOTS + RD_SLOTS``
     - 13
     - ``u_shp``
   * - ``RD_LAG`` = ``NCO_SLOTS + RD_SLOTS``
     - 4
     - ``u_rls``
   * - ``W2R_SLOTS`` = ``MPK_SLOTS + NCO_SLOTS``
     - 11
     - ``u_rls``

``RLS_MIN_INTERVAL`` is the engine's length in slots plus ``W2R_SLOTS`` plus
one, 102 samples at ``NTERMS`` = 8 (77 at 6 and 132 at 10). The top level
computes the engine's length from the microcode count of ``tpcc_rls`` and
passes the result to ``u_ring``.

Size
^^^^

Synthesis of ``tpcc_ring`` alone at ss_100C_1v60 gives about 5,000 cells with
1,577 flops and 59,600 um\ :sup:`2`, with 5.2 ns of slack on ``clk`` before
layout. The node holds 917 flops of copies, and the constellation table with
its copies accounts for 768. The longest path runs from the sweep address
through the refresh multiplexer.

Verification
^^^^^^^^^^^^

You run the unit test from the project root with
``python3 tests/unit/ring/run.py``. It builds ``tests/unit/ring/tb_ring.sv``
with ``tpcc_ring``, the two reset synchronizers and the kit's clock-gate cell,
once for ``NTERMS`` = 8 and once for 6, and runs it at several clock settings
from a random start state. It takes about a minute and ends with
``N passed, M failed``, one count per test and setting.

The testbench keeps its own register image. A monitor on ``clk`` requires every
change of a ``cfg_*`` port to be the write applied at that edge, within 5
``clk`` cycles of its last byte, and each command pulse to last one cycle. A
monitor on ``ring_clk`` checks that every byte leaves one cycle later, unchanged
except for the status and read data of the node's own packets.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``reset_release``
     - A packet in the first ring cycle after release is forwarded and answered
       ``BUSY`` or ``REJECTED`` until the sweep has ended
   * - ``read_reset_values``
     - Every address reads its reset value, unknown addresses are rejected
   * - ``forwarding``
     - Packets of other nodes pass unchanged
   * - ``write_read``
     - Random writes, clamps and masks, read back at once
   * - ``back_to_back``
     - Writes in consecutive packets, all accepted at the nominal clocks
   * - ``rejected``
     - Writes to read-only and unknown addresses and bad commands
   * - ``command``
     - ``P_RESET`` and ``CLEAR`` pulses, ``CMD`` reads 0
   * - ``status``
     - Status values, sticky bits and their clear, no mixed word from a counter
       whose bytes change together
   * - ``refresh_discard``
     - A read right after a write never returns a value from a refresh taken
       before the write
   * - ``core_reset``
     - Core reset during a write at 40 offsets, ``REJECTED`` during the reset,
       reset values after it
   * - ``ring_reset``
     - Ring reset at 72 offsets over a write's crossing, the write whole or
       not at all, copies equal to the core after the sweep
   * - ``both_resets``
     - Both resets at random offsets

.. list-table:: Unit test results
   :header-rows: 1

   * - Setting
     - ``clk``
     - ``ring_clk``
     - Result
   * - ``nominal``, ``nominal_seed``
     - 13.333 ns
     - 40 ns
     - 13 of 13 each, no write answered ``BUSY``
   * - ``drifting``
     - 13.331 ns
     - 40.017 ns
     - 13 of 13
   * - ``fast_core``
     - 7.1 ns
     - 40 ns
     - 13 of 13
   * - ``slow_core``
     - 211 ns
     - 40 ns
     - 13 of 13, 42 of 64 back-to-back writes ``BUSY``
   * - ``fast_ring``
     - 13.333 ns
     - 14.9 ns
     - 13 of 13, 21 of 64 back-to-back writes ``BUSY``
   * - ``six_terms``
     - 13.333 ns
     - 40 ns
     - 13 of 13

Each reset lasts 120 ns or three cycles of the slower clock, whichever is
longer, plus an offset in some tests. The test was seen to fail when the
expected ``CAR_GAIN`` reset value was changed, when the refresh discard was
removed from the node, when the register file applied writes without waiting
for the first refresh after a reset, and in ``ring_reset`` at ``slow_core``
when every reset was cut to 120 ns.

The simulation has no metastability, so the extra stage that lets a reset clear
win over a false toggle is not exercised. It rests on the structure above and on
the crossing check of the netlist.
