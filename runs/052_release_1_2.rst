052 Release 1.2: release runs of A0, B0 and A1
==============================================

In run 051's clone, pulled to commit ``a57c1ff`` (which adds run 051's
figures to ``runs/signoff.csv``), ``signoff run --release`` ran on the three
configurations over run 051's layouts: ``signoff/tpcc.toml`` and
``signoff/tpcc_b0.toml`` side by side with ``-j 7``, then
``signoff/tpcc_a1.toml`` with ``-j 12``, each with its own ``--out``
(06:53 to 07:34). The verdicts as printed::

    SIGNOFF PASS tpcc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tpcc_b0: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tpcc_a1: 31 passed; not applicable: lock, levels, faults

``record`` passed 18 of 18 items in each, ``rebuilt`` 16 of 16 (A0, B0) and
8 of 8 (A1), A1's ``frozen`` 9 of 9 and ``goals`` 9 of 9 (no cell added,
removed, moved or resized, 72 nets rerouted). Only the project's own rows
are in ``signoff/pending``. The excerpts are
``runs/signoff/052_a0_release.txt``, ``052_b0_release.txt`` and
``052_a1_release.txt``. ``lock`` has nothing to compare in a clone; in the
repository's checkout ``signoff run --only lock`` passed for the three
configurations (run 051). Release 1.2 is commit ``a57c1ff``.

A first start of these runs at 06:51 ran on the clone's older commit,
because its pull had stopped on files that run 051's extra targets had
written into the clone; it was stopped after a minute, the clone was reset to
its committed files and pulled again.
