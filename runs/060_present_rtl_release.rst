060 Release runs of the present RTL: A0, B0 and A1
==================================================

In run 059's clone, over run 059's layouts and views, ``signoff run
--release`` ran on the three configurations, each with its own ``--out``:
``signoff/tpcc.toml`` and ``signoff/tpcc_b0.toml`` side by side with ``-j
7`` at commit ``871cfc8`` (which adds A1's row of ``runs/signoff.csv``),
04:39 to 05:18, then ``signoff/tpcc_a1.toml`` with ``-j 10`` at ``1530be3``
(run 059's records; no layout input changed), 05:19 to 05:55. The verdicts as
printed::

    SIGNOFF PASS tpcc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tpcc_b0: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tpcc_a1: 31 passed; not applicable: lock, levels, faults

``record`` passed 18 of 18 items in each, ``rebuilt`` 16 of 16 (A0, B0) and
8 of 8 (A1), A1's ``frozen`` 9 of 9 and ``goals`` 9 of 9 (no cell added,
removed, moved or resized, 52 nets rerouted). Only the project's own rows are in ``signoff/pending``. The
excerpts are ``runs/signoff/060_a0_release.txt``, ``060_b0_release.txt`` and
``060_a1_release.txt``. ``lock`` has nothing to compare in a clone;
in the repository's checkout at ``1530be3`` ``signoff run --only lock``
passed for the three configurations (3 of 3, 2 of 2 and 2 of 2 items).

The present RTL has no release number; release 1.2 (``a57c1ff``) is the last
numbered release.
