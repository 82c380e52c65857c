Symbol window
~~~~~~~~~~~~~

The symbol window (``tpcc_symwin``, instance ``u_win``) stores the delayed
transmit symbols from ``sym_*`` in the eight SRAMs and hands them to the shaper
one at a time, at the read position that the received samples set. It keeps
the last 32,768 symbols, which is 4,096 words of eight symbols. Each symbol
reaches the shaper with a valid bit, and a symbol that was not written since the
core reset, was read before its write reached the macro, or was overwritten is
never marked valid.

The bit-true model is ``model/symwin.py`` (class ``TpccSymwin``). It has the
same ports and is equal to the RTL on every output in every cycle.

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
   * - ``scan_en``
     - in
     - 1
     - Test enable of the read register clock gates
   * - ``slot_ph``
     - in
     - 1
     - Slot phase from the top
   * - ``cfg_enable``, ``cfg_delay``
     - in
     - 1, 16
     - ``CTRL.ENABLE`` and ``DELAY``
   * - ``smp_valid``
     - in
     - 1
     - A received sample is presented in this slot
   * - ``sym_tdata``, ``sym_tvalid``
     - in
     - 32, 1
     - Symbol beats from the top-level port
   * - ``shp_sym_take``
     - in
     - 1
     - The shaper consumes the head symbol at the end of this slot
   * - ``win_sym_tready``
     - out
     - 1
     - Drives the top-level ``sym_tready``
   * - ``win_sym``, ``win_sym_ok``
     - out
     - 4, 1
     - Head symbol and its valid bit, changed only at the edge that starts
       phase 0
   * - ``sts_in_range``, ``sts_fill``, ``sts_muted``, ``sts_samples``
     - out
     - 1, 16, 1, 32
     - Status, see below

Every output comes from a register, ``win_sym_tready`` included. Its register
is cleared by the reset, so the port is low while the core is in reset and in
the first cycle after release, and no reset net reaches the port.

Write path
^^^^^^^^^^

Beat ``b`` is word ``b``. It is written to bank ``b mod 8`` at address
``(b / 8) mod 512``, through port 0 of that macro with all mask bits set. The
write position W counts accepted symbols (eight per beat) since the core reset,
including the beats still in the write path.

A beat passes three register stages on its way to the macro.

.. list-table::
   :header-rows: 1

   * - Stage
     - Copies
     - Placement
   * - Capture (data and word number)
     - 1
     - At the ``sym_*`` pins
   * - Row broadcast
     - 3
     - In the channel beside each macro row
   * - Bank write register (enable, address, data)
     - 8
     - Beside each macro

The banks are grouped in rows as 0 to 2, 3 to 5 and 6 to 7. The macro latches
the write on the third edge after the accepting edge. A read that the macro
latches on a later edge sees the new word, and one that it latches on the same
edge does not.

Read path
^^^^^^^^^

The read index R is the number of the symbol that the next take consumes. It
advances by one at every take. At the first slot edge where the window sees
``cfg_enable`` = 1 after it was 0, R is loaded with ``floor(N/2) - DELAY``
modulo 2\ :sup:`31`, where N counts the slots with ``smp_valid`` = 1 before
that edge. ``DELAY`` must be stable for two cycles before that edge, which
always holds when it is written in an earlier ring packet than ``ENABLE``. When ``cfg_enable`` falls, takes are ignored, no word is
fetched and ``win_sym_ok`` stays 0.

The read controller keeps the word that holds R and the word after it in a
FIFO of two words (16 symbols). In phase 1 of a slot it fetches the next word when fewer than
two words lie between the word of R and the fetch pointer, so one word is read
at most every two cycles and only one bank is read per fetch. A fetch runs as
follows.

.. list-table::
   :header-rows: 1

   * - Edge after the fetch decision
     - Register
   * - 1
     - Issue register (bank and address)
   * - 2
     - Bank read register beside the macro
   * - 3
     - Macro latches the read. Data follows the falling edge.
   * - 4
     - Read register in ``tpcc_sram``, behind the window read register gate
   * - 5
     - Row register: OR of the row's read registers under their one-hot valid
   * - 6
     - Return register: OR of the three rows
   * - 7
     - FIFO

The valid bit of a word is decided at the fetch and travels with it through
these stages and the FIFO. A word is valid only if all three of these hold when
the macro latches its read:

- it was written since the core reset (writes are counted, saturating at
  4,096 words),
- its write was latched by the macro on an earlier edge,
- the write of the word 4,096 words later was not latched on that edge or
  before.

The controller checks these by comparing the distance from the word to the
count of completed writes with the saturated count. A word that is already
overwritten lies more than 4,096 words back and fails that comparison. A beat
that would replace the word on the very edge of its read needs a fill above
32,744, which ``sym_tready`` refuses, so that case cannot occur.

A word that is not valid is not read from the SRAM. Its symbols reach the
shaper as 0 with ``win_sym_ok`` = 0. A fetched word is never read again, so a
word fetched before its write stays not valid even after the write completes.
The FIFO holds its own copy, so a later overwrite of the SRAM word does not
affect it.

At every slot edge the head register is loaded with symbol R (after this
edge's take) from the FIFO. If that word has not arrived, the head is 0 with
``win_sym_ok`` = 0, and a take still advances R, so the symbol sequence stays
aligned. After an enable the first word reaches the head 11 cycles after the
loading edge, in the sixth slot.

SRAM wrapper
^^^^^^^^^^^^

Each bank is a ``tpcc_sram``, which holds one
``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_macro``), its read register and the
clock gate of that register (``u_read_gate``). The gate opens in the cycle after
a read, so the register loads only the word that was read.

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
   * - ``scan_en``
     - in
     - 1
     - Test enable of the read register gate
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 9, 32
     - Whole-word write through port 0, latched by the macro at the edge that
       ends the cycle
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 9
     - Read through port 1, latched in the same way
   * - ``rd_data``
     - out
     - 32
     - Read data, registered at the end of the cycle after the read and held
       until the next read
   * - ``rd_valid``
     - out
     - 1
     - High in the one cycle after ``rd_data`` was loaded

Fill and flow control
^^^^^^^^^^^^^^^^^^^^^

The fill is W - R in symbols. Its valid range is 24 to 32,744 symbols.

The lower limit comes from the prefetch. A fetch reads at most 15 symbols past
R, and its read reaches the macro after every beat counted in the fill of the
previous cycle has been written. A fill of 16 therefore covers both the write
path and the prefetch, and half the shaper span (8 symbols) is added as margin
for whole-sample steps of the delay-locked loop.

The upper limit is 32,768 less one word and the shaper span of 16 symbols. At
that fill the macros still hold the span and one word behind it.

While the canceller is enabled, ``sym_tready`` is high in a cycle only if
accepting a beat in that cycle keeps the fill at or below 32,744, counting the
beats still in the write path and the takes up to that cycle. A source that
holds ``sym_tvalid`` high therefore stops exactly at the upper limit while the
reader is stalled. ``sym_tready`` is also low for the two cycles after the
loading edge of an enable, while the new fill is formed. While the canceller is
disabled, ``sym_tready`` is high.

Status
^^^^^^

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``sts_samples``
     - Slots with ``smp_valid`` = 1 since the core reset (N), counted at the
       end of phase 0
   * - ``sts_fill``
     - Fill of two cycles earlier, 0 when negative and 65,535 when larger
   * - ``sts_in_range``
     - The canceller is enabled and that fill is within the valid range
   * - ``sts_muted``
     - One-cycle pulse after each take of a symbol that is not valid

Because the ring makes the muted bit sticky, you can clear it once the window
has filled after an enable. From then on a set bit means that the estimate used
zero amplitude for some samples.

Timing and placement
^^^^^^^^^^^^^^^^^^^^

Every stage holds one adder of up to 31 bits or a small comparison, and the
``sym_tdata`` and ``sym_tvalid`` inputs reach only the capture register, the
write counter and the ready register. The macro output changes after the
falling edge and may drive only 27.6 fF, so the read register in ``tpcc_sram``
must be placed beside its macro (``g_bank[k].u_sram.u_macro``). The bank write
and read registers must be placed beside the macro too, because the macro's
address and control pins sample them directly. The row and return registers
belong in the channels that the return bus crosses.

The kit's SRAM model prints every access unless its ``VERBOSE`` parameter is 0.
The synthesis tools reject a parameter on the macro instance, so the instance
has none, and the unit test builds a copy of the model with that default
changed.

Unit test
^^^^^^^^^

Run ``python3 tests/unit/symwin/test_symwin.py`` from the repository root. It
builds the RTL with the kit's SRAM and clock gate models in Verilator, runs the
model with a reacting beat source and a stand-in for the shaper, replays the
same inputs into the RTL and compares every output in every cycle. It also
checks each valid take against the accepted stream, the fill limit at every
accepted beat, and that ``sym_tready`` is high while disabled. The model inverts
the data of a read that the macro latches on the same edge as a write to that
address, and the harness fails on the SRAM model's warning for that case, so a
valid bit one edge too early shows up as wrong data.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it covers
     - Takes
     - Valid
   * - ``steady_delay200``
     - Full rate with the fill inside the range
     - 7,249
     - 7,247
   * - ``steady_delay24``
     - Full rate with the fill at the lower limit
     - 4,749
     - 4,747
   * - ``steady_delay0``
     - Fill below the range, so nearly every word is fetched before its write
     - 4,749
     - 4
   * - ``low_edge``
     - Beats at random times with the fill around 16, so reads land on both
       sides of the write latency
     - 9,509
     - 8,722
   * - ``bursty``
     - 16 beats every 512 cycles at the full average rate
     - 9,699
     - 9,697
   * - ``pause_burst``
     - A pause lets the reader fetch words before they are written, then a
       burst writes them
     - 5,799
     - 5,653
   * - ``stalled_reader``
     - ``sym_tvalid`` held high from cycle 0 while the reader stalls. The fill
       stops at 32,744 and no needed symbol is lost.
     - 6,174
     - 6,149
   * - ``delay_top``
     - ``DELAY`` of 32,700 after 134,000 cycles, then 32,767, which holds the
       source off
     - 6,474
     - 6,469
   * - ``enable_cycles``
     - Enable in either slot phase, at odd and even N, with DLL steps
     - 2,917
     - 2,907
   * - ``reset_mid``
     - Core reset in mid-traffic with a beat waiting, which is accepted in the
       second cycle after release, then a new enable
     - 7,000
     - 6,996
   * - ``random_1``, ``random_2``
     - Random beats, samples, takes, enables and delays up to 40,000
     - 6,041
     - 3,284

Every scenario passes, with the RTL equal to the model in every cycle (101
checks in about 25 s). The invalid takes in the full-rate scenarios are those
of the first slots after each enable and, in ``stalled_reader``, the symbols
before symbol 0. The same input files also pass in the four-state simulator,
with no unknown output after reset.
