Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. The fix is in the specification. The last
column names the testbench run (``+test=NAME``), unit test or layout run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 30 8 20 14

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Read position tied to the write pointer
     - A source sending 16 beats in 16 cycles every 512 cycles still averages
       18.75 Msym/s, but with the read position taken from the write pointer all
       fetches of a period read one word and 15 words are skipped.
     - high
     - The read side counts on the received-sample time base, loaded once at
       enable. Beat timing never moves it.
     - ``bursty``
   * - 2
     - Macro array does not fit B0 for wide channels
     - At 0.47 mm2 of cells three columns need 2,079.3 + 2c um, so any channel
       over 47.9 um leaves the east column outside B0's core.
     - high
     - The core width is set by the B0 array plus the strip. The floorplan
       script fails when the aspect leaves 1.45 to 1.6 or B0's east gap drops
       below 15 um.
     - floorplan check, placement run
   * - 3
     - Datapath region too dense, above all in B0
     - All datapath units in the south-east slot and east strip give 84 to 89%
       local density in B0 before taps and the tree.
     - high
     - The RLS engine moves to the south band under the western columns, and
       every region is sized at the B0 outline under about 60%.
     - placement run
   * - 4
     - RLS and DLL fed the rotated residual
     - With a carrier 10 kHz off, the phase turns 0.134 rad per update
       interval, so the RLS correction averages to zero and the kernel never
       converges.
     - high
     - The NCO de-rotates the residual with the sample's own sine and cosine
       pair and feeds that to the DLL and the RLS engine.
     - ``carrier``, ``workload``
   * - 5
     - Ring read-back cannot beat the clock crossing
     - Read data through two-flop synchronizers both ways arrives at ring edge 5
       or 6, after data bytes 0 to 2 have been forwarded.
     - high
     - Every readable register has a ring-domain copy. Writes cross by a toggle
       request with a one-packet holding register and a status byte.
     - ``ring``
   * - 6
     - A reset of one domain alone leaves a transfer half done
     - A write arriving while only the core is in reset is applied after its
       reset ends, so a port accepted a transfer while the logic behind it was
       in reset.
     - high
     - Each reset clears the other domain's half of the handshake. The node
       answers ``REJECTED`` while the core is in reset. Each reset lasts at least
       120 ns and at least three cycles of the slower clock.
     - ``reset``
   * - 7
     - Unwritten or stale SRAM words reach the estimate after reset
     - After reset with a delay of 16,384 symbols, 0.87 ms of estimate is made
       from random or old SRAM contents and all loops integrate it.
     - high
     - Each symbol carries a valid bit (written since reset, write complete at
       read issue, not overwritten). A sample with any symbol of its span not
       valid gets a zero reference and holds every loop.
     - ``window``, ``drift``, unit test of the window
   * - 8
     - Eight-word return bus overloads the channel mouths
     - 256 return wires plus the write broadcast need 83% of the tracks in the
       middle row's band in B0.
     - medium
     - Only one bank is read per fetch, so the registered words are ORed under
       a one-hot bank valid into one 32-bit bus, pipelined per channel
       crossing.
     - placement run (congestion)
   * - 9
     - The 85% pin rule measured on the A0 edge
     - A south pin at 1,880 um passes 85% of A0's edge and fails B0's.
     - medium
     - North and south pins lie west of 0.85 of B0's width. The floorplan check
       holds both steppings to it.
     - floorplan check
   * - 10
     - RLS minimum interval ignores the weight-to-residual latency
     - With the interval at the engine's cycle count, a scalar update after a P
       reset runs 0, 1, 1.5, 1.5, 1.375 against a true weight of 1.
     - medium
     - The minimum interval is the engine's count plus the weight-to-residual
       latency plus one slot. Smaller register values are stored as the
       minimum.
     - ``rls``, unit test of the RLS engine
   * - 11
     - P too narrow for an unscaled basis
     - With an eigenvalue spread of about 1.3e5 and 22-bit P entries, rounding
       can turn P indefinite.
     - medium
     - Each basis term is scaled by a power of two to about equal power. P's
       width is set from the bit-true model at the smallest forgetting factor.
       A guard resets P and flags it.
     - ``rls``, model run at L = 4
   * - 12
     - ``scan_en`` constant in both modes
     - With ``scan_en`` held in both modes, its tree to about 7,000 pins is
       timed in neither.
     - medium
     - Mode ``shift`` holds only ``test_mode``. ``scan_en`` is free with an
       18 ns budget.
     - early sign-off run on the placed design
   * - 13
     - Stage logic budget of 12 ns too generous
     - A scan flop with reset at ss_100C_1v60 leaves 10.9 ns of logic, and a
       24-bit ripple carry takes 21.6 ns.
     - low
     - The stage budget is 10.9 ns and every adder of 16 bits or more is a
       prefix adder.
     - placed timing run

Second review
-------------

A second reading of the plan and the requirements gave six more cases. Each was
taken into the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 24 30 8 20 14

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``sym_tready`` lets the window fill past its valid range
     - A source that holds ``sym_tvalid`` high fills all 4,096 words. The fill
       then stays out of range, because each freed word is refilled at once, so
       the canceller stays muted.
     - high
     - ``sym_tready`` falls when one more beat, counted with those in the write
       pipeline, would overwrite a symbol still needed.
     - ``window``, unit test of the window
   * - 15
     - Initial read position depends on beat timing
     - An enable one cycle before or after a beat gives read positions eight
       symbols apart, and with nothing read before enable the write position
       freezes.
     - high
     - Symbols and samples are numbered from the first transfers after reset.
       At enable the read position is loaded from the sample count less
       ``DELAY``.
     - ``drift``, ``bursty``
   * - 16
     - A reset of one domain clears flops of the other asynchronously
     - ``ring_rst_n`` falling just before the ``clk`` edge that loads a
       register from the holding register changes the load enable inside the
       setup window.
     - high
     - The other domain's reset reaches the handshake only through a
       synchronizer in its own domain, on assertion and release. The holding
       register's data is not reset.
     - ``reset``, crossing check
   * - 17
     - A whole-sample DLL step corrupts the interpolator's history
     - An advance needs two new shaper samples in one slot. With one, three
       outputs are made from a mixed history.
     - high
     - The step travels with its sample. An advance shifts two new samples into
       the interpolator and a retard none.
     - ``drift``, unit test of the shaper
   * - 18
     - A word prefetched before it was written is used as valid
     - A word fetched during a pause is later counted as valid once a burst
       brings the fill back in range.
     - high
     - Validity is decided when the read is issued, against completed writes,
       and travels with the word.
     - ``window``, unit test of the window
   * - 19
     - Register copies disagree with the core after a reset of one domain
     - After ``rst_n`` alone, a ring copy still reads the value written before
       the reset while the core uses the reset value.
     - medium
     - After either reset every copy is refreshed from the core, written
       registers included, and reads answer ``BUSY`` until that ends.
     - ``reset``
