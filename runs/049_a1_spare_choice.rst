049 Stepping A1: spares chosen by load and slack (trials)
=========================================================

Trials of the ECO stage of commit ``a25ab65`` and its drafts, each built with
``make gds STEPPING=A1 TRIAL=_t1`` in the repository's checkout and judged by
``signoff run`` with a copy of ``signoff/tpcc_a1.toml`` pointed at the
trial's layout (``--only slack,electrical`` and later ``frozen``,
``structure`` and ``equiv``). Each ECO stage took 35 to 45 s.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Spare choice
     - Setup, func ss
     - Electrical
   * - Run 048's layout
     - nearest spare in reach
     - -1.353 ns
     - 82 pins over slew, 7 over load
   * - 1
     - output sides by the least slack first, each taking the spare with the
       least wire from the flop over the spare to its loads
     - +0.137 ns (A0's worst path)
     - 54 pins over slew, 4 over load: two ``o21ai_0`` data drivers, two
       heavy output nets on ``a21oi_2`` and ``nor2_2``
   * - 2
     - every side by a least-cost assignment on driver load and slack; data
       inputs of the two ``o21ai_0`` rebuilt on a spare OR and AND in
       clusters 50 and 48
     - -0.053 ns (``cfg_car_ki[0]`` on a NAND)
     - 1 pin over load: ``rebuffer7275`` (``inv_1``) 118.7 fF, limit 115.4,
       with a branch to each of two clusters
   * - 3 (committed)
     - as 2, with the slack weight squared and the rebuilds in one cluster
       (OR and AND, ``o21ai`` and inverter of cluster 50), the loads they add
       counted for the next
     - +0.086 ns
     - 19 of 19 items pass

Trial 3 also passed ``frozen`` (9 of 9, ``nets_rerouted=72``),
``structure`` (6 of 6, with the two open ``o21ai_0`` outputs) and ``equiv``
(6 of 6). Its DEF is byte for byte the one that ``make gds STEPPING=A1``
then built at ``a25ab65``. ``make a1-paths`` on trial 3 with its sign-off
parasitics gave the worst paths out of the changed bits as +0.085 ns (setup,
``cfg_car_ki[0]``, func ss) and +0.300 ns (hold, func ff).

Not checked in the trials: DRC, LVS and the other whole sign-off checks,
which run 050 made on the committed stage.
