Tanganyika-PCC verification
===========================

``tpcc`` is verified at the top level by a self-checking testbench,
``tpcc_tb``, that sees only the ports of the block. It was written from the
*Tanganyika-PCC interface* document and the specification, without reference
to the RTL. The expected cancelled samples come from the bit-true reference
model through the vector cases in ``tests/cases``. Every other check follows
from a rule of those two documents. Each unit is also tested against its own
model, as its section of the specification describes. One more checker, bound
to the RLS divider, runs outside sign-off's bench (see Mutants).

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
       In test mode the core domain leaves reset as ``rst_n`` rises, two
       edges sooner, and the pattern moves with it.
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
       domain leaves it, which in test mode is as ``ring_rst_n`` rises.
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
  unknown address or a write to a read-only register is ``REJECTED``. The
  last write before that core reset goes to ``CTRL``, the first address of the
  refresh sweep, after an odd number of writes since the ring reset. The first
  refresh after the reset then carries the write sequence bit from before that
  write, so the node must drop it and count the sweep again, and ``CTRL`` must
  read 0 once the copies are refreshed. Finally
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
  register must keep its value. The swept write goes to ``CAR_FREQ``,
  ``DELAY``, a ``CONST`` register or ``CTRL`` (with ``ENABLE`` clear) in
  turn.

  Then ``rst_n`` alone is held low for 120 ns at 27 offsets, 0.375 ring
  cycles apart, from one ring cycle before the node takes byte 0 of a read
  to 1.75 cycles after it takes byte 7. The reads go to ``ID``, to
  ``CAR_FREQ`` and to one ``CONST`` register chosen at random, each of the
  last two written with a random value other than its reset value before
  every read. The data bytes sent differ from the register's value in every
  byte. A read answered ``READ_OK`` must carry that value in all four data
  bytes, whatever the reset does after the status byte. The node sees the
  core reset 2 or 3 ring cycles after ``rst_n`` falls, so a read must be
  answered ``READ_OK`` when ``rst_n`` fell less than two cycles before the
  edge that takes the status byte, and ``REJECTED`` when it fell more than
  three cycles before it. The run prints how many ``READ_OK`` answers met
  the reset during their data bytes, counting those where ``rst_n`` fell more
  than three cycles before the edge that takes byte 7, and fails if there is
  none. At the default seed ``+test=reset`` counts 24 of 81 reads.

  Last, ``test_mode`` is set and both resets are applied for 120 ns.
  With the synchronizers bypassed both domains leave reset as the ports rise,
  and the checks in every run expect that. The copies must be refreshed, the
  configuration must read its reset values and ``SAMPLES`` the samples
  accepted since. ``test_mode`` is then cleared with both resets high, and the
  samples must keep flowing.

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

  Last, the beats of case ``qpsk`` are offered later than the case gives, by
  the largest delay at which no symbol is taken not valid. The bench finds it
  by bisection over short probes of 2,400 cycles. Each probe clears
  ``STATUS`` at cycle 800, once the symbols before symbol 0 have passed, and
  reads the mute bit at its end. The reader's demand is periodic in that case,
  so at the delay found (369 cycles) every word is read on the edge after the
  macro has taken its write. The window must still mark each word valid and
  return the symbols written, so the whole case must give its own cancelled
  samples and settled registers. ``FILL`` is left out of that comparison,
  because it depends on the beat times.

``carrier``
  Runs the vector case ``carrier``, then runs its first 7,000 cycles three
  more times with a ``CAR_GAIN`` write that changes ``KP`` from 10 to 4 and
  keeps ``KI``. The bench times each write so that the core applies it on a
  chosen ``clk`` edge, the fourth after the ring edge that takes byte 7, by
  stretching one low phase of the ring clock. The three edges are the one that
  ends phase 1 before cycle 4,000, the one that ends cycle 4,000 (phase 0),
  and the one after it. The loop filter applies ``KP`` in phase 0, so the
  second and third runs must give the same cancelled samples, and the first
  must differ from them. Up to cycle 4,000 every output must equal the case.

``rls``
  Runs the vector case ``rls_min``, in which ``RLS_COUNT`` must be non-zero.
  The bench then keeps offering samples, so that updates run on the symbols
  still in the window, and writes ``P_RESET`` followed by a ``CTRL`` write that
  clears ``RLS_EN``. From shortly after the ``P_RESET`` every cancelled sample
  must equal its received sample, and every ``WEIGHT`` register must read 0.
  A ``CLEAR`` must empty the sticky bits of ``STATUS``.

Coverage
--------

Sign-off measures line and branch coverage over all runs together, and draws
the mutants, with::

    signoff run signoff/tpcc.toml --only bench,coverage,mutants

Both coverage figures must reach 90%. Every finding of the design review that
the bench can reach has a run, as listed in ``tb/README.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the tests of this section
     - Now
   * - Lines
     - 98.34% (1,654 of 1,682)
     - 98.51% (1,655 of 1,680)
   * - Branches
     - 97.26% (887 of 912)
     - 97.79% (886 of 906)

The figures of the last column come from one run of that
command on the RTL of commit ``5c16366``. The test-mode episode of the
``reset`` run reaches the bypass of the reset synchronizers, and the ``CTRL``
write before a core reset in the ``ring`` run reaches the dropped refresh that
restarts the node's sweep count.

Two exclusions in ``signoff/tpcc.toml`` take out code that no input of
``tpcc`` can reach.

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - ``tpcc_ring_regs``
     - zero defaults of the sweep multiplexer
     - The refresh sweep goes from 0x25 straight to 0x30, so it never visits
       an address without a copy.
   * - ``tpcc_rls``
     - clamp of ``cfg_rls_lambda`` to 4 to 12
     - The register file stores ``RLS_LAMBDA`` already clamped, so the
       engine's own clamp never acts inside ``tpcc``.

The following code stays uncovered.

- The empty defaults of the two data-byte cases in ``tpcc_ring_node``. They
  cannot be reached, because the read and write flags are set with the
  status byte and cleared after byte 7. They are not excluded, because an
  exclusion matches the text of a line, and the same ``default: ;`` in the
  copy load of that module is reached.
- The empty default of the configuration bank in ``tpcc_ring_regs``. Its
  clock gate opens only for a write to 0x01 or 0x03 to 0x09 or in reset, so
  only ``scan_en``, which is 0 outside scan shift, reaches it.
- The reciprocal constants of the forgetting factor for ``L`` of 4 to 7, 9
  and 10, and the halving of the RLS scale, which needs about
  :math:`2^L \ln 2` updates (180 at ``L`` = 8). The vector cases use ``L`` of
  8, 11 and 12 with at most 385 updates, and a check of the weights at other
  values needs new cases from the model. The unit test of the RLS engine
  covers them.
- The limits of the RLS exponent at 0 and 255, which no run at the link's
  levels approaches.
- The saturation of the DLL's pending correction and rate. It needs loop
  gains far above the stable range, and nothing at the ports shows it apart
  from the model. The ``random`` scenario of the shaper's unit test reaches it.

Results
-------

The runs below were made on the RTL at ``NTERMS`` = 6, the default of
``tpcc``, with Verilator 5.046, in the sign-off run that gave the coverage
figures above. The wall times are for one run each on one thread, on a machine
that was busy with layout jobs. Sign-off counts 10.1 s of simulation for the
twelve runs, well under the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Result
     - Time (s)
   * - ``workload``
     - ``workload``
     - pass, 37.501 Msample/s
     - 1.1
   * - ``qpsk``
     - ``qpsk``
     - pass
     - 0.5
   * - ``8psk``
     - ``8psk``
     - pass
     - 0.5
   * - ``16apsk``
     - ``16apsk``
     - pass
     - 0.4
   * - ``gaps``
     - ``gaps``
     - pass
     - 0.6
   * - ``bursty``
     - ``bursty``
     - pass
     - 0.8
   * - ``carrier``
     - ``carrier``, then its first 7,000 cycles three times
     - pass
     - 1.2
   * - ``drift``
     - ``drift``, ``drift_lo``, ``drift_hi``
     - pass
     - 1.3
   * - ``ring``
     - directed
     - pass
     - 0.4
   * - ``reset``
     - directed
     - pass
     - 2.5
   * - ``window``
     - directed, ``window``, ``prefetch``, ``delay_max``, probes of ``qpsk``, ``qpsk``
     - pass
     - 2.2
   * - ``rls``
     - ``rls_min``
     - pass
     - 0.7
   * - All
     -
     - 12 of 12
     - 12.2

A case that followed one whose last beat was refused used to fail from its
first RLS weight load on. The bench's symbol source held that beat across the
core reset between the cases, as a stream source may, and the block took it as
beat 0 of the next case, as the interface document says. Every beat of the
case then landed one word late. The source now drops a waiting beat while the
core is in reset, and every run passes.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The last run caught 28 of 30 and
20 of 20 (run 038, with the draw unchanged). The two that changed the cycle of the window's start at enable are
caught by the ``window`` run, which enables the canceller in mid-stream and
checks that ``sym_tready`` falls for exactly two cycles from phase 0 of a
slot. Four mutants survived the earlier bench. Two of them are now caught by
the bench. The other two still survive sign-off's mutants check. The divider
mutant is proved to change no port of ``tpcc`` (see Divider proof), and the
kernel mutant is caught by the kernel's unit test at ``NTERMS`` = 8. Sign-off
counts both as survivors, because its mutants check proves neither.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Outcome
   * - ``tpcc_symwin``, bank 7
     - ``wr_en`` inverted
     - Caught by the ``window`` run. The write of a bank 7 word lands one edge
       late, so a word read on the edge after its write returns the old
       contents while it is marked valid. With the beats just in time, case
       ``qpsk`` differs from cancelled sample 1,466 on.
   * - ``tpcc_nco``, ``prop``
     - the slot phase inverted where the proportional step is registered
     - Caught by the ``carrier`` run. The step then takes ``KP`` in phase 1,
       so a ``KP`` that lands at the end of phase 0 acts one slot early, and
       the run that lands a cycle sooner gives the same outputs.
   * - ``tpcc_mpk``, ``product_b``
     - bit 14 of ``power_delay`` inverted
     - Caught by the kernel's unit test at ``NTERMS`` = 8 and 10, a survivor
       of sign-off's bench at 6. This operand of the power multiplier is used
       in phase 1, where the multiplier forms :math:`g_3 = g_2 g_1`
       (specification, Basis and kernel, Pipeline). Only the order-7 term uses
       :math:`g_3`, and that term exists only at ``NTERMS`` of 8 or 10, which
       the bench cannot set. At 6 it is argued, not shown, to change no
       output. A product of phase 1 is held only in the edge at which a reset
       breaks the alternation of the slot phase, and in functional mode the
       second edge of the synchronized reset replaces it. The equivalence
       check (``power_delay``) stopped without a verdict after 833 s and
       851 s in two runs, as it does for bit 14 of ``power`` in phase 0
       (``power``), which changes :math:`g_2`.
   * - ``tpcc_rls_div``, ``left``
     - bit 4 of the quotient counter inverted where it holds at zero
     - Proved to change no port of ``tpcc`` (see Divider proof), a survivor of
       sign-off's mutants check. Once the 23 quotient bits are done, the
       counter reloads 16 instead of holding 0, and the quotient shifts on
       from the second cycle after its last bit, which breaks the rule that it
       holds until the next start. The divider check catches that on the RTL
       in 10 of the 12 runs (all but ``ring`` and ``reset``, which start no
       update). The engine reads the quotient only in the G micro-instruction,
       in the first cycle after the last bit, before the change acts. The
       equivalence check (``quotient_counter``) stopped without a verdict
       after 814 s, as it does for bit 4 inverted where the counter counts
       down (``quotient_count``), which cuts the division short.

Divider check
^^^^^^^^^^^^^

The specification (RLS engine, Structure) requires the divider to take
exactly 23 quotient steps after each start and then to hold the quotient until
the next start. The checker ``tpcc_rls_div_check`` in ``tb/`` is bound to
``tpcc_rls_div`` and sees only that module's ports (``clk``, ``start``,
``divisor`` and ``quotient``). From each start it divides :math:`2^{45}` by
the divisor itself. At every clock edge it compares the quotient with
:math:`\lfloor 2^{22+k} / n \rfloor` after :math:`k` steps, and with
:math:`r` from the 23rd step until the next start. It also requires the top
bit of the divisor at every start. Nothing is judged before the first start,
because the divider has no reset. A mismatch fails the run with ``$error``.
Each run that completes a division prints the first reciprocal it checked.

Sign-off's bench cannot carry the checker, for two reasons:

- The design check counts a bind into the design as reaching inside it
  (item ``bench/inside``), so the checker is not among the bench files of
  ``design.json``. With it listed, the bench and mutants checks passed and
  the design check failed (run 038).
- The mutants check simulates each mutant in a flat netlist of ``tpcc`` that
  has no ``tpcc_rls_div`` module, and the gate-level netlists are flat too.
  The bind then has no target, and the simulator drops the checker without a
  message. With the checker listed, mutant 9 still survived, and the
  gate-level runs built and passed (24 of 24 on each stepping) with the
  checker dropped.

You run the bench with the checker on a changed copy of the RTL, which must
fail, and on the RTL, which must pass, with::

    python3 tests/mutants/run_caught.py quotient_counter

It builds the bench twice with the options of sign-off's bench check, 11 to
14 minutes each, and runs every entry of ``bench.plusargs``. The change is
the ``quotient_counter`` entry of ``tests/mutants/run_mutants.py``, and the
copy goes to ``build/mutants-tests``.

The unit test of the RLS engine (``tests/unit/rls/run_rls.py``) is built with
the checker too, so the unit tests of ``make ci`` hold the divider to its
schedule on every change. ``make divider-mutant`` runs that unit test on the
changed copy, which must fail, and on the RTL, in under a minute (run 038).

Divider proof
^^^^^^^^^^^^^

The ``quotient_counter`` mutant gives the RLS engine the same reciprocal at
every read, so no port of ``tpcc`` can change. The proof rests on three facts:

1. ``tpcc_rls_div`` has one instance, ``u_rls.u_div``, and nothing else in
   ``tpcc`` reads it.
2. ``tpcc_rls`` reads the quotient (``recip``) at exactly one place, the
   operand of the multiply-accumulate in the G micro-instruction. The script
   checks this in the text of ``tpcc_rls.sv`` before each proof.
3. In every cycle of the G micro-instruction, the changed divider's quotient
   equals the engine's own, after any reset and under any inputs. This is the
   formal part.

From the same reset and inputs, the changed and the original ``tpcc`` then
hold the same value in every register outside the divider, cycle by cycle,
so every output is equal. The divider has no reset, and its power-up state is
left free in both dividers.

The model of the formal part is ``tpcc_rls`` at ``NTERMS`` = 6 with the
changed divider, under a module name of its own, beside the engine's divider
on the same start and divisor. The guard of the datapath (``guard``) and the
divisor register are cut to free inputs, so the proof holds for any divisor
and any guard outcome. The kit's clock gates are black boxes with free
outputs. Every input of ``tpcc_rls`` is free, and the reset is asserted in the
first cycle. What remains is the sequencer, the capture logic and the two
dividers, 18 registers. A monitor register, ``clean``, is set by each start
and cleared at the first edge at which the engine's divider holds at zero.
The three assertions below are proved together.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Statement
   * - ``pair_equal``
     - While ``clean`` is set, both dividers hold the same counter, remainder,
       divisor and quotient.
   * - ``read_clean``
     - In the G micro-instruction, ``clean`` is set.
   * - ``read_equal``
     - In the G micro-instruction, both quotients are equal.

ABC's property-directed reachability (``pdr``), run by SymbiYosys, proves
them in two modes. Mode ``cycle`` takes the resets at clock edges, and mode
``async`` leaves the clock and the resets free, which models the asynchronous
reset exactly. The equivalence checker gave no verdict on this mutant at the
ports of ``tpcc`` (see Equivalence runs), so the open model checker stands in
for it here. You run the proof, and the near mutant ``quotient_count``, which
must be found to differ, with::

    python3 tests/mutants/divider_proof.py
    python3 tests/mutants/divider_proof.py --controls

The first takes about 4 minutes, most of it in mode ``async``. The bad-input
test ``tests/checks/test_divider_proof.py`` (about 50 s) runs mode ``cycle``
on five inputs. The near mutant must fail ``pair_equal``, an engine whose G
micro-instruction reads one cycle later must fail, an engine that reads
``recip`` a second time must be refused, and a run stopped before its verdict
must fail. The mutant on the RTL must be proved.

In simulation the mutant leaves every port equal too. The side-by-side runs
build the bench of ``design.json`` on the RTL and on changed copies, with a
log of every output port of ``tpcc`` bound in, and compare the logs::

    python3 tests/mutants/port_compare.py

They run the 12 entries of ``bench.plusargs`` and eight more seeds each of
``rls`` and ``workload``, 28 runs on each copy. The three builds take about
13 minutes together on four threads. The ``quotient_counter`` copy must leave
every log equal, and the ``quotient_count`` copy, whose reciprocal is wrong,
must change one. In run 041 the first left all 28 equal over 8,306 divisions,
and the second changed ``can_tdata`` in the 26 runs that start an update.

Kernel at eight terms
^^^^^^^^^^^^^^^^^^^^^

The kernel's unit test compares every output of ``tpcc_mpk`` with the model
in every cycle, so at ``NTERMS`` = 8 it sees the order-7 term that the
``power_delay`` mutant spoils. You run it with::

    make kernel-mutant

This makes a changed copy of ``rtl/`` from the ``power_delay`` entry of
``tests/mutants/run_mutants.py`` under ``build/mutants-tests``, runs the unit
test on it at ``NTERMS`` = 8, which must fail, and then on the RTL, which
must pass. It takes about 11 s. The unit test takes the folder and the sizes
as ``--rtl`` and ``--nterms``. On the mutant, 6 of its 7 checks fail at 8
terms, the first in cycle 18 of the linear-weight case, and both cases fail
at 10 terms. At 6 terms both pass, as the bench does.

Equivalence runs
^^^^^^^^^^^^^^^^

The equivalence check of a changed copy of the RTL against the RTL gives no
verdict on either survivor at the ports of ``tpcc`` within its budget of 20
minutes. It gives none either for a neighbouring bit of each that does change
an output, so at this size the check cannot tell these mutants from real
faults. You run it with::

    python3 tests/mutants/run_mutants.py
    python3 tests/mutants/run_mutants.py --controls

The first command makes a changed copy of ``rtl/`` for each survivor under
``build/mutants``, compares it with the RTL from a reset of both domains, with
every input free after the reset, and fails unless the two are proved equal.
The second runs the control, the ring reset held high (mutant 26 of the
sign-off draw, caught by the ``ring`` run), which must be found to differ and
is, in 80 to 100 s. Naming ``power`` or ``quotient_count`` in the first
command runs the neighbouring bits. The divider mutant has its verdict from
the divider proof instead, and ``make mutant-proofs`` still fails on it.

Stepping A1
-----------

A1's testbench is A0's with one patch, ``eco/a1_bench.patch``, and A1's RTL
is A0's with ``eco/a1_rtl.patch``. ``make a1-sources`` copies ``rtl/`` and
``tb/`` to ``build/a1/src``, applies both patches and writes
``build/a1/design.json`` for the copy, so A0's sources stay as they are. You
run A1's bench with::

    make a1-sources
    signoff run signoff/tpcc_a1.toml --only design,bench

The patch makes four changes to the bench:

1. ``CAR_GAIN`` and ``DLL_GAIN`` reset to A1's values, 0x130A and 0x1205
   (*Tanganyika-PCC interface*, Registers). Every check against a reset value
   uses them.
2. Both gains are read after every reset, as the table below shows.
3. The ``workload`` case leaves out its writes of both gains.
4. Each step of the reset sweep writes a random ``CAR_GAIN`` as well as a
   random ``DLL_GAIN``, so a core reset there must change both.

.. list-table:: Reads of the gains after each reset
   :header-rows: 1

   * - Reset
     - Reads that follow
   * - Power-on reset of every run
     - Both gains at their reset values once the copies are refreshed (added)
   * - Reset of both domains before every vector case and directed run
     - Both gains at their reset values (added)
   * - Core reset in the ``ring`` run, core and both resets of the ``reset``
       run, test-mode reset
     - Every configuration register at its reset value
   * - Core and both resets of the reset sweep
     - The swept register and both gains at their reset values (``CAR_GAIN``
       added)
   * - Ring reset alone, in the ``reset`` run and its sweep
     - Every configuration register at the value written before, because the
       configuration is held in the core domain

The added reads and writes lengthen each run by about 9 us of simulated
time, and the ``reset`` run by 111 us.

Workload on the reset gains
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``workload`` case writes ``CAR_GAIN`` 0x130A and ``DLL_GAIN`` 0x1205, the
default register values of the *Tanganyika-PCC reference model* (Default
register values), which are A1's reset values. The model applies every write
of a case before cycle 0, so a block that starts from A1's reset values
without those two writes must give the same outputs. In A1's bench the case
skips both writes, and the run fails if the case gives any other value. The
read-back after the writes still reads both gains, and every cancelled sample
must equal the case as before.

After the case the run prints the cancellation depth as the *Tanganyika-PCC
reference model* defines it (Cancellation depth). The case files hold the
composite and the cancelled samples, but not the own carrier, the distant
carrier and the noise apart. The bench therefore takes the distant carrier
and the noise at the link's levels (an own carrier of 360 LSB rms, the
distant carrier 6 dB and the noise 25 dB below it, from Link settings), and
subtracts their power from the power of the cancelled samples that the block
gave. The link scales the own and distant carriers to exactly these levels
over the whole case, so the figure over every output is the close one. Over
the last quarter, where the model measures, the products of the residual, the
distant carrier and the noise do not average out, and the bench's figure
comes out low. When every output equals the case, the line also gives the model's own
figure for the last quarter (``depth_centi_db`` of the case), which then
applies to the block's outputs as well.

The ``workload`` run of A1's bench in the sign-off run of A1 (run 048)
printed::

    case workload: cancellation depth 15.90 dB over all 29900 outputs and
    22.27 dB over the last 7475, with the distant carrier and noise at the
    link's levels; the model gives 22.93 dB over the last 7475 for these outputs

(one line in the log). The figure over all outputs includes the first 382
outputs, which equal their received samples, and the convergence of the RLS
engine, so it says little about the depth reached. That is the 22.93 dB of
the last quarter, which the model gives for the same outputs.

Bench on A0's RTL
^^^^^^^^^^^^^^^^^

A1's bench must fail on A0's RTL, at the reset values of the gains. You check
this with::

    make a1-bench-on-a0

It runs ``eco/bench_on_a0.py``, which copies ``rtl/`` and ``tb/`` to
``build/a1/bench_on_a0``, applies only the bench patch, and runs sign-off's
design and bench checks on the copy with a copy of ``signoff/tpcc_a1.toml``
that points at it. It passes only when the design check passes, the bench
check fails, each of the twelve runs fails, and each run's first error is a
read of ``CAR_GAIN`` or ``DLL_GAIN`` that returns A0's reset value where A1's
is expected, with both gains among the errors. It then runs A0's bench on
A0's RTL, which must pass. The whole check takes about 3 minutes. With
``--with-rtl-patch`` the copy gets A1's RTL as well, the bench passes, and
the check must fail.

The check and its run with ``--with-rtl-patch`` gave these results at commit
``d4295d5``.

.. list-table:: Results of the check
   :header-rows: 1

   * - Bench and RTL
     - Result
   * - A1's bench, A0's RTL
     - 12 of 12 runs fail. Each first reads ``CAR_GAIN`` as 0x0C06 and
       ``DLL_GAIN`` as 0x0E08 after the power-on reset. The ``workload`` run
       stops after 400 errors, because its outputs differ from the case at
       A0's gains.
   * - A0's bench, A0's RTL
     - 12 of 12 runs pass
   * - A1's bench, A1's RTL (``--with-rtl-patch``)
     - 12 of 12 runs pass, so the check fails, as it must

In run 048 all 12 runs of A1's bench passed on A1's RTL (16 of 16 items of
sign-off's ``bench`` check), the ``workload`` run at 37.501 Msample/s.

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
- In test mode only the reset bypass is run. Scan shift and capture are
  outside this bench.
- A packet cut by a ring reset is not completed by the ring master.
- A ``CAR_GAIN`` write is timed to a ``clk`` edge only in the ``carrier``
  run. The bench relies on the fourth ``clk`` edge after the ring edge that
  takes byte 7, which holds in simulation because no synchronizer resolves
  late.
- The bench's own scripts run the RTL only. Gate-level runs of the bench, on
  the synthesized and the final netlists, are made by sign-off's gatesim
  check (24 of 24 passed in runs 026 and 027, and on both steppings in
  run 038).
- Sign-off never runs the divider check, the divider proof or the kernel at
  eight terms. CI runs the divider check inside the RLS unit test, on the RTL
  only. The runs on the changed copies (``make divider-mutant``,
  ``make kernel-mutant``, ``tests/mutants/run_caught.py quotient_counter`` for
  the whole bench, the divider proof and the side-by-side runs) run only by
  hand.
- The divider proof covers the RTL at ``NTERMS`` = 6, the value of ``tpcc``.
  The scan chains exist only in the netlists, which sign-off's equivalence
  check ties to the RTL.
