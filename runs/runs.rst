Runs
====

Each run that decided something has its own record in this folder. Timing is
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with placement
parasitics and ideal clocks, in mode func unless a record says otherwise.
Runs 002 to 007 use a trial outline, because the netlist is larger than the
aspect window allows (run 001). From run 008 the outline is derived from the
cell area at an aspect of 1.5 and passes every floorplan rule. From run 013
the clock trees are built and timing after them uses propagated clocks. The
overflow column gives the placer's overflow up to run 011 and, from run 013,
the global router's overflow in tracks: up to run 042 its report at the end
of the first global route; from run 043 that of the route where detailed
routing starts (the saved route, read back by ``make congestion``), unless
the row says first global route. A run that laid nothing out gives the
figure of the layouts it read, or says that it read none. The DRC column
counts the detailed router's own violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 001 first synthesis
     - synthesis
     - -0.003 (estimate)
     -
     -
     - no layout
     -
     - 0.758, 0.849 with scan
   * - 002 trial placement
     - detailed placement
     - -8.292
     - -5,467.4
     - +0.088
     - 0.095
     -
     - 0.899
   * - 003 placement repair
     - placement repair
     - -0.817
     - -23.6
     - +0.088
     - 0.095
     -
     -
   * - 004 bank regions
     - placement repair
     - +0.072
     - 0.0
     - +0.090
     - 0.097
     -
     - 0.903
   * - 005 read registers
     - placement repair
     - +0.243
     - 0.0
     - +0.105
     - 0.097
     -
     - 0.883
   * - 006 read buffers
     - placement repair
     - -0.439
     - -8.9
     - +0.104
     - 0.097
     -
     - 0.890
   * - 007 first clock tree
     - clock tree
     - -7.609 (mode layout)
     -
     -
     - 0.097 (run 006's placement); no global route
     -
     -
   * - 008 outline rule
     - placement repair
     - -0.789
     - -10.3
     - +0.053
     - 0.098
     -
     - 0.798
   * - 009 reset bypass region
     - placement repair
     - +0.342
     - 0.0
     - +0.076
     - 0.098
     -
     - 0.786
   * - 010 CI timing
     - global placement, 494 s from an empty build
     -
     -
     -
     - not recorded; global placement only
     -
     -
   * - 011 window ready
     - placement repair
     - +0.434
     - 0.0
     - +0.064
     - 0.093
     -
     - 0.790
   * - 012 bench and mutants
     - RTL sign-off checks: bench 16 of 16, mutants 2 of 2
     -
     -
     -
     - no layout
     -
     -
   * - 013 clock tree without regions
     - global route (failed on overflow)
     - +0.318 (after the tree)
     - 0.0
     - +0.150 (repair margin)
     - 50,183 tracks
     -
     -
   * - 014 first route
     - detailed route, stopped
     - +0.101 (global route)
     - 0.0
     - +0.150 (repair margin)
     - 51,329 tracks
     - 97 (second call)
     -
   * - 015 floorplan against congestion
     - global route, five trials
     - +0.092 (chosen trial)
     - 0.0
     - +0.150 (repair margin)
     - 35,352 tracks (chosen)
     -
     -
   * - 016 route on the new floorplan
     - GDS
     - +0.092 (global route)
     - 0.0
     - +0.150 (repair margin)
     - 35,352 tracks
     - 17 shorts
     - 0.812 (sign-off)
   * - 017 stepping B0 to global route
     - global route
     - +0.399 (global route)
     - 0.0
     - +0.150 (repair margin)
     - 30,438 tracks
     -
     -
   * - 018 first whole sign-off (layout of run 016)
     - SIGNOFF FAIL, 24 checks passed
     - +0.525 func ss
     - 0.0
     - -1.226 shift ss (scan_en)
     - 35,352 tracks (run 016's layout)
     - 17 shorts, 0 DRC markers
     - 0.812
   * - 019 fix trials
     - global route, stopped
     - +0.267 (placement)
     -
     -
     - 71,328 tracks
     -
     -
   * - 020 whole sign-off of run 016's layout, report lost
     - sign-off, verdict not kept
     - +0.525 func ss
     - 0.0
     - -1.226 shift ss
     - 35,352 tracks (run 016's layout)
     -
     - 0.812
   * - 021 rebuild with the short rows taken out
     - GDS of a route that did not close
     - not read
     -
     - not read
     - 49,238 tracks
     - 880
     -
   * - 022 scan_en held against both clocks in mode layout
     - detailed routing, stopped
     - +0.301 (tree repair)
     - 0.0
     - +0.151 (repair margin)
     - not recorded
     - 8,350 (stopped)
     -
   * - 023 placer buffers out, regions dropped after global placement
     - GDS, clean route
     - +0.326 func ss (sign-off)
     - 0.0
     - +0.133 (sign-off)
     - 32,706 tracks
     - 0
     - 0.813 (sign-off)
   * - 024 ECO on the routed database
     - GDS, three versions
     - +0.326 func ss (sign-off)
     - 0.0
     - +0.136 (sign-off)
     - 32,706 tracks (run 023's route)
     - 0
     - 0.814
   * - 025 stepping B0 on the final flow
     - global route
     - +0.313 (tree repair)
     - 0.0
     - +0.150 (repair margin)
     - 33,198 tracks
     -
     -
   * - 026 whole sign-off of the clean route
     - SIGNOFF OPEN, 28 checks passed, electrical open
     - +0.326 func ss
     - 0.0
     - +0.136 func ff
     - 32,706 tracks (run 023's route)
     - 0 router, 0 DRC markers
     - 0.814
   * - 027 whole sign-off of the sized layout
     - SIGNOFF PASS, 30 checks passed
     - +0.327 func ss
     - 0.0
     - +0.137 func ff
     - 32,706 tracks (run 023's route)
     - 0 router, 0 DRC markers
     - 0.815
   * - 028 global-route overflow by zone (A0, read back)
     - global and detailed route read back
     -
     -
     -
     - 31,911 tracks saved, 32,706 first route
     - 0
     -
   * - 029 A0 rebuilt on a new machine, outline goals
     - SIGNOFF FAIL, 29 checks passed, record open (new figure)
     - +0.327 func ss
     - 0.0
     - +0.137 func ff
     - 32,706 tracks
     - 0 router, 0 DRC markers
     - 0.815
   * - 030 B0 late change on A0's database
     - GDS, frozen logic refused (3,725 changes)
     - +0.326 (tree repair)
     -
     -
     - 19,523 tracks
     - 0
     -
   * - 031 B0 with the logic kept
     - GDS, quick sign-off: slack and slew open
     - -0.059 func ss
     - -0.06
     - +0.110 func ff
     - 18,018 tracks
     - 0
     - 0.808
   * - 032 B0 with setup and slew margins
     - GDS, quick sign-off: slew and load open
     - +0.218 func ss
     - 0.0
     - +0.125 func ff
     - 21,888 tracks
     - 0
     - 0.807
   * - 033 ECO split round at 1.45 ns
     - GDS, quick sign-off: slew open (6 pins)
     - +0.268 func ss
     - 0.0
     - +0.119 func ff
     - not recorded
     - 0
     - 0.812
   * - 034 B0's whole sign-off, split aimed at 1.30 ns
     - SIGNOFF FAIL, 30 checks passed, record open (no rows yet)
     - +0.161 func ss
     - 0.0
     - +0.137 func ff
     - 17,390 tracks
     - 0 router, 0 DRC markers
     - 0.809
   * - 035 both steppings from a clean checkout (``make signoff``)
     - SIGNOFF PASS tpcc (29 checks) and tpcc_b0 (30 checks)
     - +0.327 A0, +0.161 B0, func ss
     - 0.0
     - +0.137 both, func ff
     - 32,706 A0, 17,390 B0 tracks
     - 0 router, 0 DRC markers
     - 0.815 A0, 0.809 B0
   * - 036 release 1.0 (``--release`` on both)
     - SIGNOFF PASS tpcc (30 checks) and tpcc_b0 (31 checks)
     - +0.327 A0, +0.161 B0, func ss
     - 0.0
     - +0.137 both, func ff
     - 32,706 A0, 17,390 B0 (run 035's layouts)
     - 0 router, 0 DRC markers
     - 0.815 A0, 0.809 B0
   * - 037 timing models against sign-off, on the layouts of 1.0
     - models of both modes on sign-off's parasitics: every figure within 2% or 20 ps, worst optimistic 3.6 ps (1.0 models: 120 of 165 group figures beyond)
     - unchanged
     -
     - unchanged
     - no layout (run 035's layouts read)
     -
     -
   * - 038 tests for the two surviving mutants (``--only design,bench,mutants``, ``gatesim`` on both steppings)
     - design FAIL with the divider checker listed (bind rejected), PASS without it; bench PASS; mutants 28 of 30 and 20 of 20, mutants 1 and 9 still survive; gatesim 24 of 24 on A0 and B0; divider mutant caught by the RLS unit test, kernel mutant at NTERMS 8
     -
     -
     -
     - no layout
     -
     -
   * - 039 both steppings from a clean checkout, release 1.0.1 (``make signoff``)
     - SIGNOFF PASS tpcc (30 checks) and tpcc_b0 (31 checks), record 18 of 18 against run 035, rebuilt 16 of 16; view check 58 of 58 each; layouts equal to run 035's
     - +0.327 A0, +0.161 B0, func ss
     - 0.0
     - +0.137 both, func ff
     - not recorded (layouts rebuilt from run 035's inputs)
     - 0 router, 0 DRC markers
     - 0.815 A0, 0.809 B0
   * - 040 release 1.0.1 (``--release`` on both)
     - SIGNOFF PASS tpcc (30 checks) and tpcc_b0 (31 checks), record 18 of 18, rebuilt 16 of 16
     - +0.327 A0, +0.161 B0, func ss
     - 0.0
     - +0.137 both, func ff
     - not recorded (run 039's layouts)
     - 0 router, 0 DRC markers
     - 0.815 A0, 0.809 B0
   * - 041 proof of the divider mutant (``tests/mutants/divider_proof.py``, ``tests/mutants/port_compare.py``)
     - mutant 9 proved to change no port of tpcc (14 s with resets at clock edges, 231 s with clock and resets free); 28 bench runs side by side, every port equal over 8,306 divisions, near mutant differs in 26; sign-off not run
     -
     -
     -
     - no layout
     -
     -
   * - 042 parasitics correlation with sign-off, on the layouts of 1.0.1
     - the router's extraction: 244 of 288 (A0) and 222 of 288 (B0) figures beyond their bounds; sign-off's extractor in the flow: all within, timers 1.6 ps and 4.8 ps apart
     - +0.123 A0, -0.112 B0, func ss, the router's extraction; +0.326 A0, +0.160 B0, sign-off's
     -
     -
     - no layout (run 039's layouts read)
     -
     -
   * - 043 port cells, spares, clock slew and global route (A0 trials r11 to r18)
     - four attempts at the global route's overflow, best 21 tracks where detailed routing starts (attempt 2); ECO routing left shorts at a channel crossing, now routed again with their neighbours
     -
     -
     -
     - 21 (attempt 2)
     -
     -
   * - 044 release 1.1, ``make signoff`` from a clean checkout (layouts of ``e7f19ef``)
     - SIGNOFF FAIL tpcc (28 passed, one recovery path) and tpcc_b0 (29 passed, electrical: a split buffer on a macro); every project check passed
     - -0.284 A0 (recovery), +0.335 B0, func ss
     - -0.28 A0
     - +0.132 A0, +0.129 B0, func ff
     - 278 A0, 5 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.822 B0
   * - 045 B0 with the ECO split buffer off the macros (``signoff run signoff/tpcc_b0.toml --record``)
     - SIGNOFF PASS tpcc_b0 (30 passed); every project check passed
     - +0.333 B0, func ss
     - 0.0
     - +0.129 B0, func ff
     - 5 B0
     - 0 router, 0 DRC markers
     - 0.822 B0
   * - 046 release 1.1 with the ECO stage's sizing in mode func, ``make signoff`` from a clean checkout (layouts of ``665616d``)
     - SIGNOFF PASS tpcc (29 passed) and tpcc_b0 (30 passed); every project check passed
     - +0.137 A0, +0.474 B0, func ss
     - 0.0
     - +0.132 A0, +0.113 B0, func ff
     - 278 A0, 735 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.820 B0
   * - 047 release 1.1 (``signoff run --release`` on both configurations, commit ``b0a3711``, run 046's layouts)
     - SIGNOFF PASS tpcc (30 passed) and tpcc_b0 (31 passed); record 18 of 18, rebuilt 16 of 16 each
     - +0.137 A0, +0.474 B0, func ss
     - 0.0
     - +0.132 A0, +0.113 B0, func ff
     - 278 A0, 735 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.820 B0
   * - 048 A1's first whole sign-off (layout of ``0ff03d4``, nearest spares)
     - SIGNOFF FAIL tpcc_a1 (28 passed): setup of the changed ``cfg_car_ki`` bits, slew and load on spare-driven nets, frozen layers named the wrong way
     - -1.353 A1, func ss
     - -5.83 A1
     - +0.132 A1, func ff
     - 278 (A0's route; A1 routes only its changed nets)
     - 0 router, 0 DRC markers
     - 0.818 A1
   * - 049 A1 spare choice by load and slack (trials 1 to 3, ``--only`` checks)
     - trial 3 passes slack, electrical, frozen, structure and equiv; committed as ``a25ab65``
     - +0.086 A1, func ss
     - 0.0
     - +0.132 A1, func ff
     - 278 (A0's route; A1 routes only its changed nets)
     - 0 router
     - 0.818 A1
   * - 050 release 1.2, ``make signoff`` from a clean checkout (``7e66e8f``)
     - SIGNOFF PASS tpcc (29 passed) and tpcc_a1 (30 passed), every project check passed; tpcc_b0 killed for memory with three sign-off runs at once
     - +0.137 A0, +0.086 A1, func ss
     - 0.0
     - +0.132 A0, +0.132 A1, func ff
     - 278 A0, 735 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.818 A1
   * - 051 release 1.2, ``make signoff`` at ``4bc3793`` in run 050's clone (A0 and B0 side by side, then A1)
     - SIGNOFF PASS tpcc (29 passed), tpcc_b0 (30 passed) and tpcc_a1 (30 passed); every project check passed
     - +0.137 A0, +0.474 B0, +0.086 A1, func ss
     - 0.0
     - +0.132 A0, +0.113 B0, +0.132 A1, func ff
     - 278 A0, 735 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.820 B0, 0.818 A1
   * - 052 release 1.2 (``signoff run --release`` on the three configurations, commit ``a57c1ff``, run 051's layouts)
     - SIGNOFF PASS tpcc (30 passed), tpcc_b0 (31 passed) and tpcc_a1 (31 passed); record 18 of 18 each
     - +0.137 A0, +0.474 B0, +0.086 A1, func ss
     - 0.0
     - +0.132 A0, +0.113 B0, +0.132 A1, func ff
     - 278 A0, 735 B0
     - 0 router, 0 DRC markers
     - 0.818 A0, 0.820 B0, 0.818 A1
   * - 053 mended ring node, ``make gds STEPPING=A0`` from a clean checkout (``b5d4342``)
     - ECO stage of A0; not signed off
     - +5.253 shift ss, after the ECO stage's sizing
     -
     - +0.134 shift, after the ECO stage's sizing
     - 1,352 at the first global route
     - 27 router (shorts in one area)
     -
   * - 054 soft blockages over the channel crossings (``d91900b``), A0 only
     - A0 routed clean; outline grown by the netlist, not kept
     - +0.113 func ss, ECO stage on extracted wires
     -
     - +0.103 shift, ECO stage on extracted wires
     - 18 at the first global route
     - 0 router
     -
   * - 055 outline fixed at the RTL freeze (``7be57af``), A0 and B0
     - A0 and B0 routed clean; A0's floorplan check failed (spare reach); A1's changed nets not routable
     - +0.362 A0, +0.481 B0, func ss, ECO stage on extracted wires
     -
     - +0.130 A0, +0.122 B0, shift, ECO stage on extracted wires
     - 2,450 A0, 1,952 B0 at the first global route
     - 0 router
     -
   * - 056 A0 and B0 of the present RTL (``c46c1de``), ``make signoff-stepping`` side by side
     - SIGNOFF PASS tpcc (29 passed), every project check of A0 passed; SIGNOFF FAIL tpcc_b0 (electrical, one net)
     - +0.172 A0, func ss
     - 0.0
     - +0.113 A0, func ff
     - 2,458 A0, 2,109 B0 (2,186 and 1,451 at the first global route)
     - 0 router, 0 DRC markers
     - 0.829 A0
   * - 057 B0's long nets split along their routes (``b709f0e``); A1 on run 056's A0, eight attempts
     - SIGNOFF PASS tpcc_b0 (30 passed), every project check of B0 passed; A0's final DEF byte-equal to run 056's; A1 routed clean, electrical failing on 2 to 4 nets
     - +0.243 B0, func ss
     - 0.0
     - +0.139 B0, func ff
     - 2,109 B0, run 056's route
     - 0 router, 0 DRC markers
     - 0.829 B0
   * - 058 spare clusters beside the loop-gain registers (two trials, not kept)
     - trial 1: A1 found no spare for 3 output sides; trial 2: A0's ECO stage left 25 router violations, stopped
     -
     -
     -
     - 2,244 at the first global route (trial 2); trial 1 not recorded
     - 25 router (trial 2)
     -
   * - 059 A1 by flop trades on run 056's A0 (``9666481``, ``ef3e31e``); ``make signoff --record`` at ``3a7cfca``
     - SIGNOFF PASS tpcc (29), tpcc_b0 (30) and tpcc_a1 (30), every project check of the three passed; A0's and B0's figures equal to runs 056 and 057
     - +0.172 A1, func ss
     - 0.0
     - +0.113 A1, func ff
     - 2,458 A0, 2,109 B0 (runs 056 and 057); A1 routes only its changed nets
     - 0 router, 0 DRC markers
     - 0.829 A1
   * - 060 release runs of the present RTL over run 059's layouts (``871cfc8``, ``1530be3``)
     - SIGNOFF PASS tpcc (30), tpcc_b0 (31) and tpcc_a1 (31) with ``--release``; record 18 of 18 each
     - +0.172 A0 and A1, +0.243 B0, func ss
     - 0.0
     - +0.113 A0 and A1, +0.139 B0, func ff
     - 2,458 A0, 2,109 B0 (run 059's layouts)
     - 0 router, 0 DRC markers
     - 0.829
   * - 061 global-route overflow of the present layouts, from an empty build at ``4fd962b``; north gap one GCell taller (trial, not kept)
     - A0 and B0 to GDS, byte-equal to runs 056 and 057, and ``make congestion``; trial: A0 to GDS, B0 to global route, A1's ECO stage stopped
     - unchanged; trial A0 +0.323 func ss, ECO stage on extracted wires
     -
     - unchanged; trial A0 +0.136 shift, ECO stage on extracted wires
     - 2,458 A0, 2,109 B0 (2,186 and 1,451 at the first global route); trial 307 A0, 471 B0
     - 0 router; trial A0 0 router
     -
