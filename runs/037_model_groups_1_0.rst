.. generated with flow/model_table.py --top-derates from the models of release 1.0 and the view checks of run 037

.. list-table:: Worst difference of the release 1.0 models from sign-off by port group (run 037)
   :header-rows: 1

   * - Mode
     - Ports
     - Figure
     - A0 ss
     - A0 tt
     - A0 ff
     - B0 ss
     - B0 tt
     - B0 ff
   * - func
     - ``can_tdata``
     - output early
     - -256 ps pes. (4.4%) **beyond**
     - -174 ps pes. (5.6%) **beyond**
     - -116 ps pes. (5.7%) **beyond**
     - -319 ps pes. (5.4%) **beyond**
     - -210 ps pes. (6.6%) **beyond**
     - -141 ps pes. (6.7%) **beyond**
   * - func
     - ``can_tdata``
     - output late
     - -277 ps opt. (4.3%) **beyond**
     - -191 ps opt. (5.5%) **beyond**
     - -127 ps opt. (5.7%) **beyond**
     - -348 ps opt. (5.3%) **beyond**
     - -230 ps opt. (6.5%) **beyond**
     - -155 ps opt. (6.7%) **beyond**
   * - func
     - ``can_tvalid``
     - output early
     - -181 ps pes. (3.1%) **beyond**
     - -117 ps pes. (3.8%) **beyond**
     - -77 ps pes. (3.8%) **beyond**
     - -241 ps pes. (3.9%) **beyond**
     - -170 ps pes. (5.1%) **beyond**
     - -117 ps pes. (5.3%) **beyond**
   * - func
     - ``can_tvalid``
     - output late
     - -190 ps opt. (3.0%) **beyond**
     - -125 ps opt. (3.7%) **beyond**
     - -84 ps opt. (3.8%) **beyond**
     - -262 ps opt. (3.8%) **beyond**
     - -185 ps opt. (5.0%) **beyond**
     - -128 ps opt. (5.3%) **beyond**
   * - func
     - ``ring_in_data``
     - hold
     - -47 ps opt. (2.6%) **beyond**
     - -20 ps opt. (2.0%) **beyond**
     - -14 ps opt. (1.8%)
     - -51 ps opt. (3.0%) **beyond**
     - +74 ps pes. (2.7%) **beyond**
     - +47 ps pes. (2.7%) **beyond**
   * - func
     - ``ring_in_data``
     - setup
     - +72 ps pes. (2.3%) **beyond**
     - -43 ps opt. (1.8%)
     - -25 ps opt. (1.6%)
     - +66 ps pes. (2.1%) **beyond**
     - -84 ps opt. (2.6%) **beyond**
     - -52 ps opt. (2.6%) **beyond**
   * - func
     - ``ring_in_valid``
     - hold
     - -20 ps opt. (1.3%)
     - -14 ps opt. (1.6%)
     - -9 ps opt. (1.6%)
     - -25 ps opt. (1.6%)
     - -12 ps opt. (1.3%)
     - -6 ps opt. (1.0%)
   * - func
     - ``ring_in_valid``
     - setup
     - +150 ps pes. (2.5%) **beyond**
     - +57 ps pes. (1.9%)
     - +29 ps pes. (1.6%)
     - +117 ps pes. (2.5%) **beyond**
     - +38 ps pes. (1.6%)
     - +13 ps pes. (0.9%)
   * - func
     - ``ring_out_data``
     - output early
     - -95 ps pes. (2.2%) **beyond**
     - -58 ps pes. (2.6%) **beyond**
     - -34 ps pes. (2.5%) **beyond**
     - -103 ps pes. (2.6%) **beyond**
     - -96 ps pes. (3.0%) **beyond**
     - -57 ps pes. (2.8%) **beyond**
   * - func
     - ``ring_out_data``
     - output late
     - -101 ps opt. (2.1%) **beyond**
     - -61 ps opt. (2.5%) **beyond**
     - -35 ps opt. (2.3%) **beyond**
     - -114 ps opt. (2.6%) **beyond**
     - -106 ps opt. (3.0%) **beyond**
     - -62 ps opt. (2.8%) **beyond**
   * - func
     - ``ring_out_valid``
     - output early
     - -29 ps pes. (0.6%)
     - -35 ps pes. (1.3%)
     - -21 ps pes. (1.3%)
     - -83 ps pes. (2.1%) **beyond**
     - -58 ps pes. (2.9%) **beyond**
     - -36 ps pes. (2.9%) **beyond**
   * - func
     - ``ring_out_valid``
     - output late
     - -26 ps opt. (0.5%)
     - -35 ps opt. (1.2%)
     - -20 ps opt. (1.1%)
     - -92 ps opt. (2.1%) **beyond**
     - -64 ps opt. (2.9%) **beyond**
     - -39 ps opt. (2.8%) **beyond**
   * - func
     - ``rx_tdata``
     - hold
     - -188 ps opt. (3.6%) **beyond**
     - -118 ps opt. (4.2%) **beyond**
     - -78 ps opt. (4.3%) **beyond**
     - -233 ps opt. (4.9%) **beyond**
     - -159 ps opt. (5.9%) **beyond**
     - -107 ps opt. (6.0%) **beyond**
   * - func
     - ``rx_tdata``
     - setup
     - +163 ps pes. (3.3%) **beyond**
     - +103 ps pes. (3.8%) **beyond**
     - +68 ps pes. (3.9%) **beyond**
     - +214 ps pes. (4.7%) **beyond**
     - +145 ps pes. (5.6%) **beyond**
     - +89 ps pes. (5.7%) **beyond**
   * - func
     - ``rx_tready``
     - output early
     - -263 ps pes. (4.2%) **beyond**
     - -206 ps pes. (6.0%) **beyond**
     - -138 ps pes. (6.3%) **beyond**
     - -220 ps pes. (4.2%) **beyond**
     - -155 ps pes. (5.7%) **beyond**
     - -105 ps pes. (5.9%) **beyond**
   * - func
     - ``rx_tready``
     - output late
     - -280 ps opt. (4.0%) **beyond**
     - -225 ps opt. (5.9%) **beyond**
     - -151 ps opt. (6.2%) **beyond**
     - -236 ps opt. (4.1%) **beyond**
     - -167 ps opt. (5.5%) **beyond**
     - -114 ps opt. (5.7%) **beyond**
   * - func
     - ``rx_tvalid``
     - hold
     - -97 ps opt. (2.0%)
     - -63 ps opt. (2.3%) **beyond**
     - -39 ps opt. (2.2%) **beyond**
     - -188 ps opt. (4.0%) **beyond**
     - -132 ps opt. (5.0%) **beyond**
     - -92 ps opt. (5.4%) **beyond**
   * - func
     - ``rx_tvalid``
     - setup
     - +51 ps pes. (0.7%)
     - +30 ps pes. (0.8%)
     - +23 ps pes. (0.9%)
     - +80 ps pes. (1.1%)
     - +61 ps pes. (1.6%)
     - +51 ps pes. (2.1%) **beyond**
   * - func
     - ``sym_tdata``
     - hold
     - -236 ps opt. (5.3%) **beyond**
     - -150 ps opt. (6.2%) **beyond**
     - -98 ps opt. (6.2%) **beyond**
     - -252 ps opt. (4.9%) **beyond**
     - -133 ps opt. (5.1%) **beyond**
     - -89 ps opt. (5.3%) **beyond**
   * - func
     - ``sym_tdata``
     - setup
     - +222 ps pes. (5.3%) **beyond**
     - +139 ps pes. (6.1%) **beyond**
     - +90 ps pes. (6.1%) **beyond**
     - +231 ps pes. (4.6%) **beyond**
     - +119 ps pes. (4.8%) **beyond**
     - +80 ps pes. (5.0%) **beyond**
   * - func
     - ``sym_tready``
     - output early
     - -220 ps pes. (3.8%) **beyond**
     - -155 ps pes. (5.0%) **beyond**
     - -99 ps pes. (4.9%) **beyond**
     - -163 ps pes. (2.8%) **beyond**
     - -114 ps pes. (3.7%) **beyond**
     - -72 ps pes. (3.6%) **beyond**
   * - func
     - ``sym_tready``
     - output late
     - -236 ps opt. (3.7%) **beyond**
     - -171 ps opt. (4.9%) **beyond**
     - -109 ps opt. (4.9%) **beyond**
     - -174 ps opt. (2.7%) **beyond**
     - -123 ps opt. (3.6%) **beyond**
     - -78 ps opt. (3.5%) **beyond**
   * - func
     - ``sym_tvalid``
     - hold
     - -207 ps opt. (4.7%) **beyond**
     - -134 ps opt. (5.4%) **beyond**
     - -88 ps opt. (5.4%) **beyond**
     - -197 ps opt. (3.9%) **beyond**
     - -128 ps opt. (4.5%) **beyond**
     - -84 ps opt. (4.6%) **beyond**
   * - func
     - ``sym_tvalid``
     - setup
     - +247 ps pes. (3.1%) **beyond**
     - +144 ps pes. (3.5%) **beyond**
     - +91 ps pes. (3.5%) **beyond**
     - +167 ps pes. (2.1%) **beyond**
     - +94 ps pes. (2.3%) **beyond**
     - +58 ps pes. (2.1%) **beyond**
