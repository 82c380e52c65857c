036 Release 1.0
================

After the ``make signoff`` of run 035, the same clean checkout was brought to
commit ``60e3763``, which adds only the main figures of run 035 to
``runs/signoff.csv`` and documents, tests and report targets, none of the
flow's inputs. Both configurations were then run with the release bars, on
run 035's layouts and hand-off views, side by side::

    signoff run signoff/tpcc.toml --release
    signoff run signoff/tpcc_b0.toml --release

    SIGNOFF PASS tpcc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tpcc_b0: 31 passed; not applicable: lock, levels, faults

The pending list was empty. ``record`` passed for both (18 of 18 items), so
every main figure lies within 2% of run 035's, and ``rebuilt`` found the
committed abstracts equal to the built ones. As in run 035, ``lock`` had
nothing to judge in the clone; ``--only lock`` passed for both
configurations in the working checkout. The excerpts are
``runs/signoff/036_a0_release.txt`` and ``036_b0_release.txt``. The two runs
took about 31 minutes together on this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup, func ss (ns)
     - +0.327
     - +0.161
   * - Hold, func ff (ns)
     - +0.137
     - +0.137
   * - Power on the workload
     - 139.02 mW
     - 136.16 mW

Release 1.0 is commit ``60e3763`` with the layouts that its ``make
signoff`` builds. The read paths' slack at ss and ff, the hold slack at ss
and the SRAM power rest on the SRAM's typical-only view and are estimates.
