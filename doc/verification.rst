Tanganyika-PCC verification
===========================

``tpcc`` is verified at the top level by a self-checking testbench,
``tpcc_tb``, that sees only the ports of the block. It was written from the
*Tanganyika-PCC interface* document and the specification, without reference
to the RTL. The expected cancelled samples come from the bit-true reference
model through the vector cases in ``tests/cases``. Every other check follows
from a rule of those two documents. Each unit is also tested against its own
model, as its section of the specification describes.

How to build the bench, its options and the review findings that each run
covers are given in ``tb/README.rst``. Sign-off runs it with::

    signoff run signoff/tpcc.toml --only design,bench

Vector runs
-----------

A vector run takes one or more cases in turn. For each case the bench:

1. holds both resets low for 200 ns, releases them and reads ``ID`` until the
   register copies have been refreshed,
2. sends the writes of ``ring.txt`` through the ring, each of which must be
   answered ``WRITE_OK``, and reads back every register written, against the
   value that the case gives,
3. takes as cycle 0 the first cycle with ``rx_tready`` high at least 64
   cycles after the last write, and offers every sample and beat from its
   cycle until it is accepted,
4. compares every cancelled sample raised before the case's last cycle, in
   order, with ``can.txt``, and checks the counts of outputs, accepted samples,
   accepted beats and beats accepted before the first sample against
   ``meta.txt``,
5. lets the block drain, waits for two refresh sweeps and checks that
   ``SAMPLES`` equals the number of samples it accepted and that every
   register the case did not write still reads its reset value.

The ``workload`` run prints ``FIGURE throughput_msps``, the number of cancelled
samples less one over the time from the first to the last, at the applied
``clk`` period. At 13.333 ns and one sample per slot that is 37.501.

Checks in every run
-------------------

These checks run on every cycle of every run, in the core and ring domains.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Ready pattern
     - ``rx_tready`` rises in the third cycle after the core domain leaves
       reset and is then high in every second cycle, and low otherwise.
       ``sym_tready`` is low while the core is in reset and in the first cycle
       after it, and a beat offered then is accepted in the second cycle.
   * - Latency
     - Every accepted sample gives one cancelled sample ``LATENCY`` cycles
       later, from the accepting edge to the edge that raises
       ``can_tvalid``. ``LATENCY`` is 2 ``RX_SLOTS`` + 1 = 41 cycles, from the
       sections on the NCO and on the top level of the register ring node.
   * - Output stream
     - ``can_tvalid`` is never high in two consecutive cycles, so never twice
       in a slot. ``can_tdata`` holds between outputs. No output appears
       without a sample waiting, and no sample is left without one.
   * - Zero estimate
     - In the directed runs, while the canceller is disabled or the weights
       are zero, every cancelled sample equals its received sample.
   * - Forwarding
     - Every ring byte leaves one cycle later, unchanged except the status
       byte of the node's own packets and the data bytes of the reads that it
       answers ``READ_OK``.
       ``ring_out_valid`` is low while the ring is in reset and until the
       domain leaves it.
   * - Refresh
     - After a reset, own reads are answered ``REJECTED`` or ``BUSY``, never
       ``REJECTED`` after ``BUSY``, and ``READ_OK`` within ``REFRESH_CYCLES``
       (322) ring cycles plus 18 for the reset synchronizer and the polling
       packets.
   * - Sources
     - The bench's own sources hold ``*_tvalid`` and ``*_tdata`` until the
       item is accepted.
   * - Scan
     - ``scan_out`` is 0 while ``test_mode`` is 0.

A watchdog fails a run after 20 ms of simulated time. A run stops early after
400 errors.

Directed runs
-------------

``ring``
  Checks the reset value of every register and ``REJECTED`` for reads of
  unknown addresses. Every writable register is written with a random value
  and with all ones, and read back with its field mask. ``RLS_INTERVAL`` is
  written below its minimum (learned from its reset value) and ``RLS_LAMBDA``
  with every value of 0 to 15, and both are checked against their clamps.
  After two refresh sweeps every copy must still hold what was written. Writes
  in back-to-back packets, one idle cycle apart, must all be answered
  ``WRITE_OK`` at the nominal clocks and be applied in order. Writes to
  read-only and unknown addresses must be ``REJECTED`` and change nothing.
  ``STATUS`` bit 3 must follow ``CTRL.ENABLE``. Own packets with a command
  byte other than 0x00 and 0x01 must be ``REJECTED``, a write cut short after
  3, 5 or 7 bytes must be dropped, and in a run of 12 bytes the first eight
  must be answered as a packet and the rest passed on. Packets for other
  nodes, with any status byte, must come back unchanged, and one with status
  ``UNCLAIMED`` keeps it. While ``rst_n`` alone is low, own packets are
  ``REJECTED`` and other packets still pass. During the refresh after release
  a write is ``REJECTED`` and not applied, a read is ``BUSY``, and a read of an
  unknown address or a write to a read-only register is ``REJECTED``. Finally
  the ``clk`` period is raised to 400 ns, where the holding register cannot
  be free one packet later. The second of two back-to-back writes must then be
  ``BUSY`` and dropped, a write to a read-only register in that place must be
  ``REJECTED``, and a read right after a write must return the new value,
  although refreshes taken before the write are still in flight.

``reset``
  Starts from a random configuration with the canceller off and samples and
  beats flowing. Each reset alone and both together are applied for 1,500 ns
  and for exactly 120 ns. During a long core reset own packets must be
  ``REJECTED`` and other packets forwarded. A sample waits across every core
  reset and must be accepted when ``rx_tready`` first rises, and a beat
  offered as the reset ends must be accepted in the second cycle after it. A
  read waits across every ring reset and is sent in the first ring cycle after
  release, where it must be forwarded and answered ``BUSY`` or ``REJECTED``.
  After a core reset the configuration, counters and weights must read their
  reset values and ``SAMPLES`` the samples accepted since. Across a ring reset
  alone the samples must keep flowing with the same latency, and the
  configuration must read back as written once the copies are refreshed.
  Then each reset kind is asserted for 120 ns at 51 offsets, one ``clk``
  period apart, from the first byte of a write to nine ring cycles after its
  last, with the ring clock's phase moved at random between steps. The written
  register must then read its reset value after a core reset. After a ring
  reset alone it must read the old or the new value, never another: the old
  one if the reset came before the node took the last byte or the write was
  not answered ``WRITE_OK``, the new one if the reset came more than five
  ``clk`` cycles after the ring edge that took the last byte of a write
  answered ``WRITE_OK``, by which time the core has applied it. Every other
  register must keep its value.

``window``
  With the canceller disabled, a source that holds ``sym_tvalid`` high must
  see ``sym_tready`` high in every cycle. When ``ENABLE`` is then written while
  samples and beats flow, ``sym_tready`` must be low for exactly two cycles,
  starting in phase 0 of a slot. With the canceller enabled at a
  ``DELAY`` of 0 and no samples, the same source must stop at a fill of
  exactly 32,744 symbols (4,093 beats), ``FILL`` must read 32,744 and
  ``STATUS`` show the window in range. Once samples flow, the window must never
  hold more than 32,744 symbols beyond the ones the shaper can have taken, and
  must take new beats as symbols are read. After a ``CLEAR``, ``STATUS`` must
  show the window in range, the canceller running and no mute. The vector
  cases ``window``, ``prefetch`` and ``delay_max`` follow.

``rls``
  Runs the vector case ``rls_min``, in which ``RLS_COUNT`` must be non-zero.
  The bench then keeps offering samples, so that updates run on the symbols
  still in the window, and writes ``P_RESET`` followed by a ``CTRL`` write that
  clears ``RLS_EN``. From shortly after the ``P_RESET`` every cancelled sample
  must equal its received sample, and every ``WEIGHT`` register must read 0.
  A ``CLEAR`` must empty the sticky bits of ``STATUS``.

Coverage goals
--------------

All runs together must reach 90% of the RTL's lines and branches, and catch
26 of 30 mutants drawn over all modules and 14 of 20 in control logic, as
sign-off measures them. Every finding of the design review that the bench can
reach has a run, as listed in ``tb/README.rst``.

The simulator's own line coverage, merged over the twelve runs, reaches 97.3%
of the RTL lines (2,510 of 2,580). Most of what is left is in the test-mode
paths of the reset synchronizer and the clock gate, and in the delay-locked
loop and the RLS engine. This figure is the simulator's count, not the
sign-off figure.

Results
-------

The runs below were made on the RTL at ``NTERMS`` = 6, the default of
``tpcc``, with Verilator 5.046. The wall times are for one run each on one
thread on a quiet machine. Under load they took up to 12 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
     - Time (s)
   * - ``workload``
     - ``workload``
     - pass, 37.501 Msample/s
     - 0.6
   * - ``qpsk``
     - ``qpsk``
     - pass
     - 0.3
   * - ``8psk``
     - ``8psk``
     - pass
     - 0.3
   * - ``16apsk``
     - ``16apsk``
     - pass
     - 0.2
   * - ``gaps``
     - ``gaps``
     - pass
     - 0.4
   * - ``bursty``
     - ``bursty``
     - pass
     - 0.4
   * - ``carrier``
     - ``carrier``
     - pass
     - 0.4
   * - ``drift``
     - ``drift``, ``drift_lo``, ``drift_hi``
     - pass
     - 1.2
   * - ``ring``
     - directed
     - pass
     - 0.2
   * - ``reset``
     - directed
     - pass
     - 1.5
   * - ``window``
     - directed, ``window``, ``prefetch``, ``delay_max``
     - pass
     - 0.9
   * - ``rls``
     - ``rls_min``
     - pass
     - 0.4
   * - All
     -
     - 12 of 12
     - 7.1

A case that followed one whose last beat was refused used to fail from its
first RLS weight load on. The bench's symbol source held that beat across the
core reset between the cases, as a stream source may, and the block took it as
beat 0 of the next case, as the interface document says. Every beat of the
case then landed one word late. The source now drops a waiting beat while the
core is in reset, and every run passes.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench catches enough of both (26 and 14 needed). The two that changed the
cycle of the window's start at enable are caught by the ``window`` run, which
enables the canceller in mid-stream and checks that ``sym_tready`` falls for
exactly two cycles from phase 0 of a slot. Four survive and still need a
better test:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Why no run sees it
   * - ``tpcc_mpk``, ``product_b``
     - bit 14 of ``power_delay`` inverted
     - not yet understood; the ``16apsk`` case drives the reference at about
       1,400 rms, four times the others, and still does not show it
   * - ``tpcc_rls_div``, ``left``
     - bit 4 of the quotient counter inverted in its zero test
     - the counter's upper bit may never take part in the zero test
   * - ``tpcc_symwin``, bank 7
     - ``wr_en`` inverted
     - the write address and data are held between writes, so the word is
       written one cycle late and then rewritten with itself; only a read of
       that word issued in the cycle after its write would see it
   * - ``tpcc_nco``, ``prop``
     - the slot phase inverted in the phase detector's strobe
     - the loop's response moves by one cycle only

What is not covered
-------------------

- The P guard is not provoked. The interface documents no way to cause it, and
  the model needs thousands of updates at a low level to show one. Only the
  ``CLEAR`` of its sticky bit is checked.
- ``P_RESET`` during an update is hit only by chance. The reset lands at a
  random time while updates run at the minimum interval, which is inside an
  update about four times in five, and nothing at the ports tells which.
- Metastability is not modelled. The two clocks keep their nominal ratio,
  and only the reset sweep moves their phase.
- Only the default parameters are run, because the bench does not override
  them. Other values of ``NTERMS`` are left to the unit tests.
- Test mode is not exercised: the reset bypass, scan shift and capture are
  outside this bench.
- Packets with other command values, short packets and packets with gaps are
  not specified and not sent. A packet cut by a ring reset is not completed by
  the ring master.
- Gate-level runs and the sign-off coverage figure were not measured here.
