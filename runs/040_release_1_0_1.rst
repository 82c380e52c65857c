040 Release 1.0.1
=================

After the ``make signoff`` of run 039, the same clean checkout was brought to
commit ``eade2db``, which adds to run 039's commit only tests (the RLS unit
test with the divider checker, ``make divider-mutant``), the project's rows
of ``signoff/pending``, run records and documents, none of the flow's inputs.
Both configurations were then run with the release bars, on run 039's
layouts and hand-off views, side by side::

    signoff run signoff/tpcc.toml --release
    signoff run signoff/tpcc_b0.toml --release

    SIGNOFF PASS tpcc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tpcc_b0: 31 passed; not applicable: lock, levels, faults

``record`` passed for both (18 of 18 items against run 035's figures),
``rebuilt`` found the committed LEF, timing models and exception table of
both steppings equal to the built ones (16 of 16 items in each
configuration), and ``mutants`` passed with the two survivors of run 038
(28 of 30 and 20 of 20). ``signoff/pending`` held only the project's own
rows (``divider-mutant``, ``kernel-mutant-nterms6``, ``model-depth``,
``model-driven-ports``), which the sign-off checks do not judge. ``lock``
had nothing to judge in the clone. The runs took 1,563 s and 1,524 s side by
side. The excerpts are ``runs/signoff/040_a0_release.txt`` and
``040_b0_release.txt``.

Release 1.0.1 is commit ``eade2db`` with the layouts that its ``make
signoff`` builds, equal to those of release 1.0. A ``.ci/run`` on a fresh
clone of commit ``45f6c04`` (``eade2db`` plus run 039's record and the
README) with an empty ``HOME`` passed in 463 s.
