.. generated with flow/model_table.py --top-derates from the models of release 1.0 and the view checks of run 037

.. list-table:: Worst difference of the release 1.0 models from sign-off (run 037)
   :header-rows: 1

   * - Stepping
     - Mode
     - Corner
     - Port drive
     - Worst optimistic
     - Worst pessimistic
   * - A0
     - func
     - ss_100C_1v60
     - ideal
     - 236.2 ps, ``sym_tdata[9]`` hold, 5.32% of 4.436 ns (266% of the bound)
     - 222.0 ps, ``sym_tdata[9]`` setup, 5.31% of 4.178 ns (266% of the bound)
   * - A0
     - func
     - tt_025C_1v80
     - ideal
     - 150.0 ps, ``sym_tdata[9]`` hold, 6.20% of 2.419 ns (310% of the bound)
     - 139.1 ps, ``sym_tdata[9]`` setup, 6.13% of 2.271 ns (306% of the bound)
   * - A0
     - func
     - ff_n40C_1v95
     - ideal
     - 97.9 ps, ``sym_tdata[9]`` hold, 6.21% of 1.575 ns (311% of the bound)
     - 138.3 ps, ``rx_tready`` output early, 6.26% of 2.211 ns (313% of the bound)
   * - B0
     - func
     - ss_100C_1v60
     - ideal
     - 347.9 ps, ``can_tdata[14]`` output late, 5.35% of 6.504 ns (267% of the bound)
     - 318.7 ps, ``can_tdata[14]`` output early, 5.42% of 5.885 ns (271% of the bound)
   * - B0
     - func
     - tt_025C_1v80
     - ideal
     - 229.7 ps, ``can_tdata[14]`` output late, 6.49% of 3.541 ns (324% of the bound)
     - 210.3 ps, ``can_tdata[14]`` output early, 6.56% of 3.203 ns (328% of the bound)
   * - B0
     - func
     - ff_n40C_1v95
     - ideal
     - 155.5 ps, ``can_tdata[14]`` output late, 6.65% of 2.337 ns (333% of the bound)
     - 141.4 ps, ``can_tdata[14]`` output early, 6.69% of 2.114 ns (334% of the bound)
