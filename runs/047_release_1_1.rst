047 Release 1.1
===============

After the ``make signoff`` of run 046, the same clean checkout was brought to
commit ``b0a3711``, which adds to the views' commit ``9dd792c`` only run
046's figures in ``runs/signoff.csv``. Both configurations were then run with
the release bars, on run 046's layouts and hand-off views, side by side
(7 cores each)::

    signoff run signoff/tpcc.toml --release -j 7 --out build/signoff/release_tpcc
    signoff run signoff/tpcc_b0.toml --release -j 7 --out build/signoff/release_tpcc_b0

    SIGNOFF PASS tpcc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tpcc_b0: 31 passed; not applicable: lock, levels, faults

``record`` passed for both (18 of 18 items against run 046's figures),
``rebuilt`` found the committed LEF, timing models and exception table of
both steppings equal to the built ones (16 of 16 items in each
configuration), ``frozen`` passed for B0 (logic, ports and pin order, 0
changes), and ``mutants`` passed with the two known survivors (28 of 30 and
20 of 20). ``signoff/pending`` held only the project's own rows
(``divider-mutant``, ``kernel-mutant-nterms6``, ``model-depth``,
``grt-overflow``), which the sign-off checks do not judge. ``lock`` had no
lock to compare in the clone; run in the repository's own checkout,
``signoff run --only lock`` passed for both configurations. The runs took
about 26 minutes side by side. The excerpts, with the slack of every mode
and corner and the worst paths, are ``runs/signoff/047_a0_release.txt`` and
``047_b0_release.txt``: A0's worst setup path has +0.137 ns at ss and its
reset recovery path to ``unit_ph[2]`` +0.165 ns; B0's worst setup path
+0.474 ns.

Release 1.1 is commit ``b0a3711`` with the layouts that its ``make
signoff`` builds. The commits after it add run records, documents, and
``make sram-slacks`` with its script; ``make layout-inputs-diff
BASE=b0a3711`` finds the layout flow's 27 inputs unchanged.
