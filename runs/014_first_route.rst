014 First route
===============

The placement and tree of run 013 went on to detailed routing, with global
routing told to accept its overflow, to see how far the router gets and to
bring up the later stages. Detailed routing had a limit of 45 minutes a call.

Global routing ended with overflow on 51,329 tracks (met1 34,857, met3
9,439). The first detailed routing call stopped after 30 minutes, with 948
violations left after 8 rounds, because the count fell too slowly to reach
zero (1,844 to 1,937 in 16 passes; the router's lines stand among the log
excerpts in ``tools/logs``).

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
   * - start
     - 178,556
   * - 2
     - 128,024
   * - 3
     - 46,149
   * - 4
     - 22,438
   * - 5
     - 8,562
   * - 6
     - 4,427
   * - 7
     - 3,081
   * - 8
     - 2,165
   * - end of the call
     - 948

The antenna check after it found 1,225 nets over the ratio, which the repair
answered with 1,101 jumpers, 248 diodes and 29 repeaters. The second call
brought the count from 966 to 97 metal spacing violations (met1 22, met2 37,
met3 27, met4 11) in 17 minutes and then stalled there. It was stopped by
hand, because the floorplan of run 015 had by then cut global overflow by
31%, and the route was taken up again on that floorplan (run 016).

Nothing of this run was signed off or streamed.
