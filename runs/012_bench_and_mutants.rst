012 Testbench and mutants on the whole RTL
==========================================

The whole RTL at ``NTERMS`` = 6 was run through ``signoff run
signoff/tpcc.toml --only lock,design,bench,mutants``, which CI now runs.

First attempts
--------------

Three faults stopped the runs before they passed. None was in the function of
the design.

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - Mutants: with no mutant on, ``DLL_GAIN reads 00000005, expected
       00001205`` and every register kept only its low byte
     - Yosys read the variable part-select that fills the ring node's holding
       register (``hold_data[8*(byte_count[1:0]) +: 8]``) as a write of byte 0
       only
     - each data byte is selected by a case statement; the ring unit test
       still passes
   * - Bench: a case that follows one whose last beat was refused fails from
       its first RLS weight load (``cancelled sample 382 ... is 0760d8,
       expected e64f0e``)
     - the bench's symbol source held that beat across the core reset, and
       the block took it as beat 0 of the next case
     - the source drops a waiting beat while the core is in reset
   * - Bench and mutants: ``slow core: read right after a write answered
       READ_OK 0000fb26, expected 000004d9``
     - at a 400 ns core clock the holding register is still full when the
       next write arrives, so that write is answered ``BUSY`` as the interface
       allows, and the bench had not checked the status
     - the bench checks each write's status and waits for the holding
       register to empty

Results
-------

::

    PASS  bench        16 of 16 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 441 s
    figures: bench_throughput_msps=37.501 bench_cycles=63874

The twelve runs take 11.0 s of simulation together. Six mutants survive and
are listed in the verification document with the reason each one is not seen.
The cases also check the status registers that the block reads once idle
(``FILL``, ``SAMPLES``, ``CAR_INTEG``, ``DLL_POS``, ``RLS_COUNT`` and the
weights); a copy of ``qpsk`` with a wrong ``RLS_COUNT`` fails, and this check
removed the survivor in the register refresh of the weights.
