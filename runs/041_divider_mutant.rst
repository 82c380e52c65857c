041 Proof of the divider mutant
===============================

Mutant 9 of sign-off's draw inverts bit 4 of the RLS divider's quotient
counter where the counter holds at zero. Once the 23 quotient bits are done,
the counter reloads 16 instead of holding 0, and the quotient shifts on from
the second cycle after its last bit. Sign-off's mutants check has counted it
as a survivor since run 027, and run 038 left it open with the argument that
no port of ``tpcc`` can see it. This run settles that. The RTL, the bench and
the draw are unchanged.

The engine starts the divider in the DIV micro-instruction and reads the
quotient once, as the operand of the G micro-instruction, 24 cycles later.
DIV is followed by CM (one cycle) and a wait of 22 cycles, so G falls in the
first cycle after the 23rd step, before the changed counter acts. The
sequencer cannot stall between DIV and G. A reset, a ``P_RESET`` or a guard event
sends it to the clear, and a start cannot come while an update is busy. The
read therefore always sees the quotient that the original divider holds too.

``tests/mutants/divider_proof.py`` proves this. It builds ``tpcc_rls`` at
``NTERMS`` = 6 with the changed divider beside the engine's own, on the same
start and divisor, cuts the datapath's guard and the divisor register to free
inputs, and has SymbiYosys run ABC's ``pdr`` on three assertions: both
dividers agree while a division is clean (from its start to the first edge
at which the divider holds at zero), every G cycle reads a clean division,
and both quotients are equal at every G cycle. It first checks in the text of
``tpcc_rls.sv`` that the G operand is the only read of the quotient. The
proof runs once with the resets taken at clock edges (``cycle``) and once
with the clock and resets free (``async``). The verification document
(Mutants, Divider proof) gives the argument from the read to the ports.

To see whether any port moves in practice, ``tests/mutants/port_compare.py``
ran the bench of ``design.json`` on the RTL and on changed copies, with a
log of every output port of ``tpcc`` bound in, and compared the logs line by
line.

Proof at commit ``b8fcefa`` (``python3 tests/mutants/divider_proof.py``)::

    divider-proof: quotient_counter: recip is read once, on line 483 of tpcc_rls.sv, as the K_G operand
    divider-proof: quotient_counter: cycle: PROVED in 14 s, 18 registers left after the cuts
    divider-proof: quotient_counter: async: PROVED in 231 s, 18 registers left after the cuts
    divider-proof: PASS: quotient_counter

The 18 registers are the sequencer (``upc``, ``step``, ``i_index``,
``j_index``), ``busy``, the capture state (``count``, ``waiting``,
``wait_slots``), the four registers of each divider, the monitor ``clean``
and the first-cycle flag.

Bad-input test on the same files (``python3 tests/checks/test_divider_proof.py``,
mode ``cycle``, 47 s)::

      divider-proof: quotient_counter: cycle: DIFFERS in 17 s, 18 registers left after the cuts, assertions failed: read_clean
    test-divider-proof: read one cycle after the last step: as expected
      divider-proof: quotient_counter: tpcc_rls.sv names recip on lines [200, 478, 483, 595]; expected the declaration, the divider's port and one read
    test-divider-proof: second read of recip: as expected
      divider-proof: quotient_counter: cycle: UNDECIDED in 1 s, 0 registers left after the cuts
    test-divider-proof: no verdict within the time: as expected
      divider-proof: quotient_count: cycle: DIFFERS in 11 s, 18 registers left after the cuts, assertions failed: pair_equal
    test-divider-proof: near mutant: as expected
      divider-proof: quotient_counter: cycle: PROVED in 17 s, 18 registers left after the cuts
    test-divider-proof: survivor on the RTL: as expected
    test-divider-proof: PASS: 5 of 5 cases as expected

Side-by-side runs, on the files of commit ``4ba9f8a``
(``python3 tests/mutants/port_compare.py``, three builds in parallel on four
threads, 729 s to 764 s, then 28 runs on each copy)::

    port-compare: quotient_counter: +test=workload: every port equal, divider starts 385, quotient reads 385
    port-compare: quotient_counter: +test=rls +seed=5: every port equal, divider starts 257, quotient reads 256
    port-compare: quotient_counter: +test=ring: every port equal, divider starts 0, quotient reads 0
    port-compare: quotient_counter: 0 of 28 runs differ, needs equal, PASS
    port-compare: quotient_count: +test=workload: differs at line 3786: rtl 'c 38759000 1 1 0330c1 1 00', mutant 'c 38759000 1 1 f660e3 1 00'
    port-compare: quotient_count: 26 of 28 runs differ, needs differs, PASS
    port-compare: PASS: quotient_counter quotient_count

Over the 28 runs the divider started 8,306 divisions and the engine read
8,301 quotients. Five divisions ended before their G cycle, one each in
``rls`` at seeds 5 and 6, where the ``P_RESET`` fell inside a division, and
three in ``carrier``. No port of the changed copy differed in any run. The
``ring`` and ``reset`` runs start no division. The near mutant
``quotient_count`` first changes ``can_tdata`` at 38,759 ns in most runs that
update the weights.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 041
   * - Mutant 9 at the ports of ``tpcc``
     - argued to change no port
     - proved to change no port (``cycle`` 14 s, ``async`` 231 s)
   * - Equivalence at the ports of ``tpcc``
     - no verdict after 814 s
     - not run again
   * - Bench runs compared port by port with the RTL
     - none
     - 28, every port equal (8,306 divisions); near mutant differs in 26
   * - Mutants caught by sign-off's bench, all and control
     - 28 of 30, 20 of 20
     - not run again (RTL, bench and draw unchanged)

Not checked: sign-off's mutants check was not run again, and it still counts
mutant 9 as a survivor, because that check does not prove it.
The proof covers ``NTERMS`` = 6 only, which is what ``tpcc`` builds. The
sequencer facts of the second paragraph are what the proof shows, not extra
assumptions. The equivalence checker was not tried on the smaller model.
