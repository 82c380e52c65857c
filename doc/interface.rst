Tanganyika-PCC interface
========================

This document gives what is seen at the ports and in the registers of
``tpcc``, fully enough to verify the block from it.

Ports
-----

Every stream is AXI4-Stream. Complex samples carry I in bits 11:0 and Q in bits
23:12, in two's complement. A symbol beat carries eight 4-bit symbol indices,
the earliest in bits 3:0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 75 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asserted asynchronously
   * - ``rx_tdata``
     - in
     - 24
     - ``clk``
     - Received sample
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - Received sample valid
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - High in slot phase 0 while the core is out of reset
   * - ``sym_tdata``
     - in
     - 32
     - ``clk``
     - Eight delayed transmit symbols
   * - ``sym_tvalid``
     - in
     - 1
     - ``clk``
     - Symbol beat valid
   * - ``sym_tready``
     - out
     - 1
     - ``clk``
     - Low while another beat could overwrite a symbol that is still needed
   * - ``can_tdata``
     - out
     - 24
     - ``clk``
     - Cancelled sample, the residual saturated to 12 bits
   * - ``can_tvalid``
     - out
     - 1
     - ``clk``
     - High for one cycle with each cancelled sample
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Forwarded ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Forwarded ring byte
   * - ``test_mode``
     - in
     - 1
     -
     - Scan test mode; 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 while ``test_mode`` is 0

Received and cancelled samples
------------------------------

``rx_tready`` is high in phase 0 of every slot after the first, and low in
phase 1. Phase 0 is the first cycle after the core reset is released (see
Resets), so ``rx_tready`` rises in the third cycle after release and is then
high in every second cycle. It is driven straight from a register, so no reset
net reaches the port. A sample is accepted in a cycle where ``rx_tvalid`` and
``rx_tready`` are both high. The sample stream is never stalled for any other
reason, so a source that holds ``rx_tvalid`` high is served at 37.5 Msample/s.

Every accepted sample gives exactly one cancelled sample, in order, a fixed
number of cycles later. That latency, ``LATENCY``, is 41 cycles at every
``NTERMS``, measured from the accepting edge to the edge that raises
``can_tvalid``. It is ``2 RX_SLOTS + 1``, with ``RX_SLOTS`` = 20 from the
*Tanganyika-PCC specification*, section Top level. ``can_tvalid`` is high for
one cycle and ``can_tdata`` holds its value until the next cancelled sample.
The demodulator takes every sample, so there is no ``can_tready``.

While the canceller is disabled, or while a sample is not ``ok`` (see the
specification's unit boundaries), the estimate is zero and the cancelled sample
equals the received one.

Transmit symbols
----------------

Symbols are numbered from the first beat accepted after the core reset. Beat
``b`` holds symbols ``8b`` to ``8b + 7``. The window keeps the last 32,768
symbols written. The symbol read position follows the received samples. When
``ENABLE`` rises, the read position is loaded so that sample ``n`` lines up
with symbol ``floor(n/2) - DELAY`` at the newest end of the shaper's span,
where ``n`` counts accepted received samples since the core reset. ``DELAY``
is taken only then. A ``DELAY`` write while the canceller is enabled takes
effect at the next enable. The DLL moves the position by whole samples as the
delay drifts. The timing of beats never moves it.

The read position R is the next symbol that the shaper will take, one past the
newest symbol of its span. The write position W is the number of symbols
accepted on ``sym_*`` since the core reset. The fill is W - R, and its valid
range is 24 to 32,744 symbols. ``FILL`` reads the fill, held at 0 when negative
and at 65,535 when larger. ``STATUS`` bit 0 is set while the canceller is
enabled and the fill is within the valid range. ``STATUS`` bit 1 is set when the
shaper takes a symbol that is not valid. After an enable this happens when
the shaper takes a symbol before the first word fetched after the enable has
arrived, which is the case when a received sample is accepted in the slot
that ends at the edge where ``ENABLE`` takes effect or in one of the three
slots after it. A source that streams samples across the enable therefore
sets the bit, and one whose first sample comes later does not.

A symbol is valid for the estimate only if it was written since the core reset,
its write had completed when its word was read from the SRAM, and it has not
been overwritten. Once the first word has been fetched after an enable, a fill
that stays inside the valid range, with R not below 0, makes every symbol
valid. Outside that range a symbol can still be valid, but never when one of
the three conditions fails.

While the canceller is enabled, ``sym_tready`` is high in a cycle only if
accepting a beat in that cycle keeps the fill at or below 32,744. The fill
counts the beats still in the write pipeline and every take up to that cycle.
For example, with ``DELAY`` = 0, ``ENABLE`` set before the first beat and no
received sample since the core reset, R is 0 and the window accepts exactly
4,093 beats. ``sym_tready`` is also low in the two cycles after the slot edge
at which ``ENABLE`` takes effect. While the canceller is disabled
``sym_tready`` is high, except during the core reset and in the first cycle
after it, when it is low. The DRAM side may
hold ``sym_tvalid`` high for any length of time.

Register ring
-------------

The block is one node of a daisy-chained ring in the ``ring_clk`` domain. Each
byte arriving on ``ring_in_*`` leaves on ``ring_out_*`` exactly one cycle later.
In its own packets the node replaces the status byte and, when it answers
``READ_OK``, the data bytes. All other bytes pass unchanged. While the ring
domain is in reset (see Resets) ``ring_out_valid`` is 0 and arriving bytes are
lost.

A packet is eight bytes on eight consecutive cycles with ``ring_in_valid``
high. Packets are separated by at least one cycle with ``ring_in_valid`` low.
A packet cut short by ``ring_in_valid`` going low is dropped, and bytes after
the eighth pass unchanged. After the ring domain leaves reset, the first byte
with ``ring_in_valid`` high starts a packet, even inside a run of valid bytes
that began during the reset.

.. list-table:: Ring packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node address. The node answers to ``NODE_ADDR``, a parameter of
       ``tpcc`` whose default is 0x21.
   * - 1
     - Register address
   * - 2
     - Command: bit 0 is 1 for a write and 0 for a read. Bits 7:1 are 0.
   * - 3
     - Status, sent as 0x00 by the ring master
   * - 4 to 7
     - Data, least significant byte first

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - ``UNCLAIMED``
     - No node had the packet's address
   * - 0x01
     - ``READ_OK``
     - Data bytes hold the register's value
   * - 0x02
     - ``WRITE_OK``
     - The write was accepted and will be applied in the core
   * - 0x03
     - ``BUSY``
     - A write found the holding register full, or a read found the copies
       still refreshing after a reset. Nothing was done; retry the packet.
   * - 0x04
     - ``REJECTED``
     - The core is in reset, or the address is unknown, or the register is
       read-only for a write. Nothing was done.

The node answers its own packets with the first status that applies, in this
order:

1. ``REJECTED`` while the node sees the core in reset (see Resets).
2. ``REJECTED`` for an unknown address, a command byte other than 0x00 or
   0x01, or a write to a read-only register.
3. While the copies are refreshed after a reset, ``BUSY`` for a read and
   ``REJECTED`` for a write.
4. ``BUSY`` for a write that finds the holding register full.
5. ``READ_OK`` for a read and ``WRITE_OK`` for a write.

A read takes its data from the node's copy of the register, in the
``ring_clk`` domain, so the data bytes go into the same packet. The word is
taken once, in the cycle of the status byte. A write is accepted into a
one-packet holding register and crosses to the core by a two-phase (toggle)
request, raised on the ``ring_clk`` edge that takes the last byte. The core
applies all 32 bits on the fourth ``clk`` edge after that edge, changes the
``cfg_*`` outputs on that edge and toggles the acknowledge back. The holding
register is free again on the second ``ring_clk`` edge after the acknowledge.
Each crossing can take one more cycle when its synchronizer resolves late. At
the nominal clocks the holding register is therefore free within 4
``ring_clk`` cycles after the last byte, before the status byte of the next
packet, so back-to-back writes at the full ring rate are accepted. A write
whose status byte has gone out as ``BUSY`` or ``REJECTED`` is dropped.

Register copies
~~~~~~~~~~~~~~~

Every readable register has a copy in the ring domain, except ``ID``, ``CMD``
and the weight words of terms at or above ``NTERMS``, which are constants. A write
updates its copy in the ``ring_clk`` cycle after its last byte, with the masks
and limits of the register, so a read in the next packet returns the stored
value. The core also refreshes every copy, writable registers included, by a
toggle transfer that sweeps the addresses with a copy in turn, one register per
transfer. There are 42 copies at ``NTERMS`` = 6 and 46 at 8 or 10. A transfer
takes at most 5 ``ring_clk`` cycles and 4 ``clk`` cycles, and a write that the
node takes delays the sweep by at most one more ``ring_clk`` cycle. At the
nominal clocks a sweep without writes therefore takes at most
``REFRESH_CYCLES`` ``ring_clk`` cycles, which is 7 cycles for each copy: 294
at ``NTERMS`` = 6 and 322 at 8 or 10. At other clocks use 5 ``ring_clk``
cycles and 4 ``clk`` cycles for each copy.

- A read returns a whole word as it stood in the core at one instant, never a
  mix of two values, because a copy is loaded in one cycle.
- A read that meets a core update of the same register returns the old or the
  new value. Both are correct; the order is free.
- A refresh never undoes a write. A refresh whose value was taken in the core
  before an accepted write to the same address was applied is discarded.
- After either reset, the copies are refreshed by one full sweep, in which
  no write is taken. Until it ends, reads are answered ``BUSY`` and writes
  ``REJECTED``. Reads are answered again within the time of that sweep after
  the later of the two domains has left reset, which is ``REFRESH_CYCLES`` at
  the nominal clocks.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read as 0 and are ignored on a write.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x54504343
     - Block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``DLL_EN``, bit 2 ``CAR_EN``, bit 3 ``RLS_EN``
   * - 0x02
     - ``CMD``
     - W
     - 0
     - bit 0 ``P_RESET``: resets P, clears the RLS weights and restarts the
       RLS capture count. bit 1 ``CLEAR``: clears the sticky status bits.
       Reads as 0.
   * - 0x03
     - ``DELAY``
     - RW
     - 0
     - 15:0 coarse delay in symbols
   * - 0x04
     - ``CAR_FREQ``
     - RW
     - 0
     - 31:0 carrier phase step per sample, in units of 2^-32 turn
   * - 0x05
     - ``CAR_GAIN``
     - RW
     - 0x0C06 (A0, B0), 0x130A (A1)
     - 4:0 proportional shift ``KP``, 12:8 integral shift ``KI``
   * - 0x06
     - ``DLL_GAIN``
     - RW
     - 0x0E08 (A0, B0), 0x1205 (A1)
     - 4:0 proportional shift ``KP``, 12:8 integral shift ``KI``
   * - 0x07
     - ``RLS_INTERVAL``
     - RW
     - minimum
     - 15:0 samples between RLS captures. A value below the minimum interval
       of the RLS engine is stored as the minimum. The minimum is 102 at
       ``NTERMS`` = 8, 77 at 6 and 132 at 10 (see the RLS engine section of
       the specification).
   * - 0x08
     - ``RLS_LAMBDA``
     - RW
     - 7
     - 3:0 ``L``, forgetting factor 1 - 2^-L, 4 to 12; other values are
       stored as the nearest limit
   * - 0x09
     - ``RLS_PINIT``
     - RW
     - 0
     - 3:0 ``D``, P is reset to 2^(P_ONE - D) times the identity, with
       ``P_ONE`` as given in the RLS engine section of the specification.
       ``D`` takes effect at the next ``P_RESET`` or guard event. The core
       reset resets P with ``D`` = 0, and an enable does not reset P, so
       write ``RLS_PINIT`` and then ``CMD.P_RESET`` before you enable the
       RLS engine.
   * - 0x10 to 0x1F
     - ``CONST0`` to ``CONST15``
     - RW
     - 0
     - 11:0 I, 27:16 Q of constellation point ``k``
   * - 0x20
     - ``STATUS``
     - R
     - 0
     - bit 0 window in range, bit 1 muted since last clear (sticky), bit 2 P
       guard since last clear (sticky), bit 3 canceller running (``ENABLE``
       as applied in the core), bit 4 DLL step since last clear (sticky). An
       event in the cycle of a clear stays set.
   * - 0x21
     - ``FILL``
     - R
     - 0
     - 15:0 window fill in symbols, saturated
   * - 0x22
     - ``SAMPLES``
     - R
     - 0
     - 31:0 received samples accepted since the core reset
   * - 0x23
     - ``CAR_INTEG``
     - R
     - 0
     - 31:0 carrier loop integrator
   * - 0x24
     - ``DLL_POS``
     - R
     - 0
     - 31:0 DLL position: whole-sample steps in 31:16, fraction in 15:0
   * - 0x25
     - ``RLS_COUNT``
     - R
     - 0
     - 31:0 RLS updates completed
   * - 0x30 to 0x3F
     - ``WEIGHT``
     - R
     - 0
     - term ``j`` at 0x30 + 2j (I) and 0x31 + 2j (Q), 17:0 sign-extended to
       32 bits. Terms at or above ``NTERMS`` read as 0. At ``NTERMS`` = 10
       terms 8 and 9 have no address.

The three steppings that the *Tanganyika-PCC specification* introduces share
this register map. A1 differs from A0 and B0 only in the reset values of
``CAR_GAIN`` and ``DLL_GAIN``, which in A1 are the tuned loop gains of the
*Tanganyika-PCC reference model* document, section Default register values.
``ID`` is the same in every stepping. Software that needs to tell A1 from the
others can read ``CAR_GAIN`` after a core reset, before its first write.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain, so the domain leaves reset on its second clock edge after the port
rises. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the
reset ports drive the flops directly.

Each reset must be held low for at least 120 ns and for at least three cycles
of the slower clock. At the nominal clocks both give 120 ns. The other domain
then sees the reset through its synchronizer before the reset domain runs
again, and every pipeline is emptied, because the valid bits of every pipeline
stage are reset directly. A shorter reset can end before the other domain has
seen it. The register handshakes can then fall out of step, so that copies stop
following the core and a write that the reset dropped is applied later.

The node sees the core reset through a two-flop synchronizer, so it answers
``REJECTED`` from 2 or 3 ``ring_clk`` cycles after ``rst_n`` falls until 2 or 3
cycles after the core domain leaves reset. The register file sees the ring
reset through a two-flop synchronizer in the same way.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - All registers to reset values, pipelines empty, symbol and sample counts
       to 0, RLS weights 0 and P reset. SRAM contents are kept but no longer
       valid. ``rx_tready`` and ``sym_tready`` are low.
     - The node keeps forwarding bytes. Its own packets are answered
       ``REJECTED`` while the core is in reset. A write held for the core is
       dropped. After release the copies are refreshed by a full sweep.
   * - ``ring_rst_n`` alone
     - Keeps running with its registers. A write in the holding register that
       the core has not applied is dropped; one that it has applied stays.
     - Node state cleared, ``ring_out_valid`` is 0. After release the copies
       are refreshed by a full sweep.
   * - Both
     - As for ``rst_n`` alone
     - As for ``ring_rst_n`` alone

The half of the register handshake that lies in one domain is cleared by the
other domain's reset only through a synchronizer in its own domain, on
assertion as well as release. Each request passes one flop more than that
synchronizer, so a false toggle made by a reset arrives after the clear. The
holding register and the refresh word are not reset. A write therefore lands in
the core whole or not at all, and no core register sees its load enable change
inside the clock's setup window. After a reset of either domain the core
applies no write until the first refresh after that reset has been
acknowledged, so a write that the node sent just before it saw a core reset is
dropped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write racing a status refresh of the same register
     - The write wins. The refresh is discarded.
   * - Read of a register while the core updates it
     - Old or new value, never a mix. The order is free.
   * - Two writes to one register in consecutive packets
     - Applied in packet order. The second may be answered ``BUSY`` only if the
       core clock is far slower than nominal.
   * - ``P_RESET`` during an RLS update
     - The update in progress is abandoned, no weights are loaded from it, and
       P and the weights are reset.
   * - Weight switch during an RLS capture
     - The captured sample's residual was formed with the weights in force when
       its kernel output was made. The minimum capture interval makes sure that
       these are the newest weights.
   * - Window write and read on one bank in one cycle
     - Port 0 writes and port 1 reads, so neither waits. A word whose write has
       not completed when its read is issued is marked not valid.
   * - ``CTRL.ENABLE`` rising
     - The read position is loaded from the sample count and ``DELAY``, as
       given under Transmit symbols. The shaper's span and the loops start
       empty. P and the RLS weights are kept.
   * - Sample offered in the first cycle after the core reset ends
     - Held by the source until ``rx_tready`` rises in the third cycle, then
       accepted as sample 0.
   * - Beat offered in the first cycle after the core reset ends
     - Held by the source for one cycle, then accepted in the second cycle as
       symbols 0 to 7.
   * - Ring packet in the first cycle after the ring reset ends
     - Forwarded. Answered ``BUSY`` or ``REJECTED`` until the copies have been
       refreshed.
