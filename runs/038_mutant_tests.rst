038 Tests for the two surviving mutants
=======================================

Since run 027 two mutants of sign-off's draw have survived the bench: mutant 1,
bit 14 of ``power_delay`` inverted in the kernel's power multiplier, and
mutant 9, bit 4 of the RLS divider's quotient counter inverted where it holds
at zero. Both are argued to change no port of ``tpcc`` at ``NTERMS`` = 6,
and their equivalence runs ended without a verdict. This run adds a test that
catches each one on the RTL. The RTL and the draw are unchanged.

The specification now states that the divider takes exactly 23 quotient steps
after each start and then holds the quotient until the next start (RLS
engine, Structure). A checker bound to ``tpcc_rls_div`` holds it to that in
every cycle, with its own restoring division of :math:`2^{45}` by the divisor.
Bound into the bench, it caught mutant 9 in 10 of the 12 runs, but sign-off
cannot use it. Its design check failed the bind as reaching inside the
design, and its mutants check simulates a flat netlist with no
``tpcc_rls_div`` in it, so mutant 9 survived there all the same. The checker
was therefore taken out of ``design.json`` again (commit ``93e288a``).
``tests/mutants/run_caught.py`` adds it to the bench and runs the bench on a
changed copy of the RTL, which must fail, and on the RTL, which must pass.

The kernel's unit test already compares every output with the model. It now
takes the RTL folder and the sizes (``--rtl``, ``--nterms``), and
``make kernel-mutant`` runs it at ``NTERMS`` = 8 on a changed copy, where the
order-7 term exists, and on the RTL.

Mutant 9 in the bench with the checker, at commit ``93e288a``
(``python3 tests/mutants/run_caught.py quotient_counter``, 25 min, of which
the two builds took 677 s and 834 s)::

    mutant: test=workload: FAIL in 0.1 s: [38012000] %Error: tpcc_rls_div_check.sv:31: Assertion failed
      in tpcc_tb.dut.u_rls.u_div.u_div_check: 38012 ns: tpcc_rls_div: quotient 76d798 moved after
      the 23rd step of n = 89dd10, expected 3b6bcc held
    mutant: test=ring: pass in 0.2 s
    mutant: test=reset: pass in 0.9 s
    mutant: 10 of 12 runs failed, 1.8 s of runs
    clean: 0 of 12 runs failed, 8.5 s of runs
    caught: PASS: quotient_counter

In the runs on the RTL, 10 runs printed a first checked reciprocal (for
example ``37986 ns: tpcc_rls_div check: first reciprocal 3b6bcc of n =
89dd10 after 23 steps``, which is :math:`\lfloor 2^{45} / n \rfloor`). The
``ring`` and ``reset`` runs start no update. In a small harness beside the
divider alone, the checker also failed on the neighbouring mutant
``quotient_count`` after 8 steps and on a divisor without its top bit, and
passed on the RTL over 200 divisions.

Mutant 1 at commit ``bc977c3`` (``make kernel-mutant``, 11 s)::

    mutant:   linear weight: first mismatch in cycle 18
    mutant: 1 passed, 6 failed
    clean: 7 passed, 0 failed
    caught: PASS: power_delay

On the same copy ``--nterms 6,10`` gave 2 passed, 2 failed: both cases
pass at 6 terms and fail at 10. The default run of the unit test still gave
11 passed, 0 failed.

Sign-off with the checker in the bench files, at commit ``bc977c3``
(``--only design,bench,mutants --out build/signoff-mutants``, 7.6 min on
4 cores)::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/tpcc_rls_div_check.sv:55 bind tpcc_rls_div
    PASS  bench        16 of 16 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 456 s
            note: survivor 9 (all): rtl/tpcc_rls_div.sv:25: u_rls.u_div.left[4] inverted in
            'end else if (left != 5'd0) begin', in the logic of u_rls.u_div.left (Yosys's $mux,
            pin A, bit 4 of 5)

The line of ``mutants/mutants.csv`` for mutant 9 reads
``9,all,survived,,"rtl/tpcc_rls_div.sv:25: u_rls.u_div.left[4] inverted ..."``.
The draw is unchanged. Mutants 1 and 9 survive at the same places, and
mutants 26, 90, 97 and 99, which *Tanganyika-PCC verification* names, are
caught by the ``ring``, ``window``, ``window`` and ``carrier`` runs as before.
Against the ``mutants.csv`` of the previous sign-off run on this machine, all
50 numbers, places, changes and verdicts are equal. Only the name of the
first run that caught a mutant differs (``test=8psk`` where that run gave
``test=16apsk``). The mutant runs' logs hold no line of the checker, which
confirms that the bind found no target there.

The gate-level runs (``--only gatesim``, at commit ``bf3ea19`` with the
checker still listed) built and passed on both steppings with the checker
dropped, in 7.9 min each on 4 cores::

    PASS  gatesim      24 of 24 items passed, 474 s     (signoff/tpcc.toml)
    PASS  gatesim      24 of 24 items passed, 473 s     (signoff/tpcc_b0.toml)

After the checker was taken out, ``--only design,bench`` passed at commit
``93e288a`` (14 of 14 and 16 of 16 items, 1.4 min).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 038
   * - Mutants caught by sign-off's bench, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, same draw
   * - Mutant 9 (divider) caught
     - by no test
     - on the RTL by the bench with the divider checker, 10 of 12 runs
   * - Mutant 1 (kernel) caught
     - by no test
     - by the kernel unit test at ``NTERMS`` = 8 (6 of 7 checks) and 10
   * - Sign-off design check
     - 14 of 14
     - 13 of 14 with the checker listed, 14 of 14 without it
   * - Bench simulation time, 12 runs (sign-off's ``rtl_simulation_s``)
     - 4.96 s
     - 5.86 s with the checker, 5.15 s without it
   * - Gate-level runs, synthesized and final netlists
     - 24 of 24 on each stepping
     - 24 of 24 on each stepping (A0 474 s, B0 473 s)

Both mutants stay survivors of sign-off's mutants check, and the bench that
sign-off runs carries neither test. Whether a mutant reaches a port of
``tpcc`` at ``NTERMS`` = 6 is still argued, not shown. The equivalence runs
were not tried again. Coverage was not measured again, because the final
bench files equal run 035's.

Afterwards the divider checker was also built into the RLS engine's unit
test, whose build the project controls (commit ``e4fdc6b``). There it binds
to ``tb_rls.dut.u_div``, so the unit tests of ``make ci`` hold the divider to
its 23 steps and held quotient on every change: 20 passed, 0 failed on the
RTL in 24 s. ``make divider-mutant`` runs the same unit test on the changed
copy, which must fail, and on the RTL (50 s)::

    caught: quotient_counter_unit: mutant caught ([3325000] %Error: tpcc_rls_div_check.sv:31:
      Assertion failed in tb_rls.dut.u_div.u_div_check: 3325 ns: tpcc_rls_div: quotient 6373ce moved
      after the 23rd step of n = a4be00, expected 31b9e7 held, 6 passed, 17 failed)
    caught: quotient_counter_unit: clean RTL passes
    caught: PASS: quotient_counter_unit

The check still runs only on the RTL, so the gate-level runs say nothing
about it.
