# Tanganyika-PCC

Tanganyika-PCC (`tpcc`) is a paired-carrier interference canceller for a
satellite ground modem. It rebuilds the modem's own carrier, returned by the
satellite, from the delayed transmit symbols, passes it through an adaptive
memory-polynomial model of the transponder amplifier, turns it to the received
carrier phase and subtracts it from the composite, at 37.5 Msample/s for one
carrier of up to 18.75 Msym/s. It is one flat block in sky130hd at 75 MHz with
eight 512x32 SRAMs, built in three steppings: A0, B0 on A0's outline narrowed
by 104.42 um at the east edge, and A1, a metal-only revision of A0 whose loop
gains reset to the tuned values.

<img src="doc/images/tpcc_a0_routed.png" width="360" alt="Routed A0 layout">

The routed A0 layout of run 056 (`make routed-picture`), with the eight
window SRAMs in the north-west and the RLS engine in the south band.

## Targets and results

The present RTL, with the ring node's mended read answer, is signed off in
all three steppings. One `make signoff SIGNOFF_ARGS="--record -j 7"` at
commit `3a7cfca` (run 059) ended `SIGNOFF PASS tpcc: 29 passed`,
`SIGNOFF PASS tpcc_b0: 30 passed` and `SIGNOFF PASS tpcc_a1: 30 passed`,
with every project check passing on the three layouts, in a clone whose
synthesis, A0 and B0 were built from an empty folder at `97a7731` (run 057)
and whose layout inputs have not changed since. A0's and B0's layouts are
those of runs 056 and 057 and their sign-off figures equal those runs' rows;
A1 is new. `signoff run --release` then passed for all three on those
layouts (`SIGNOFF PASS tpcc: 30 passed`, `SIGNOFF PASS tpcc_b0: 31 passed`,
`SIGNOFF PASS tpcc_a1: 31 passed`, run 060, at `871cfc8` and `1530be3`).
The global-route figures come from run 061, a build from an empty folder at
`4fd962b` whose A0 and B0 layouts are byte-equal to those of runs 056 and
057. Excerpts of the sign-off reports are in `runs/signoff/`, the runs in
`runs/`.

Figures marked (est.) rest on the SRAM's typical-only timing and power view,
which sign-off derates by 10% at ss and ff. The SRAM read paths' slack at ss
and ff, the hold slack at ss (whose worst path ends on an SRAM input) and the
SRAM power (53.28 mW of each stepping's total) are estimates, not signed-off
values.

| Target | Required | A0 | B0 | A1 | State |
| --- | --- | --- | --- | --- | --- |
| Sign-off | `SIGNOFF PASS` | 29 passed | 30 passed | 30 passed | met |
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | the same RTL | 37.501 Msample/s, patched RTL | met |
| Setup and recovery, both modes | not negative at every corner | func +0.172 ns at ss, +4.337 at ff; shift +4.521 at ss | func +0.243 ns at ss, +4.325 at ff; shift +6.392 at ss | func +0.172 ns at ss, +4.337 at ff; shift +4.521 at ss | met |
| Hold, both modes | not negative at every corner | +0.113 ns at ff, +0.353 at ss (est., on an SRAM input) | +0.139 ns at ff, +0.482 at ss (est.) | +0.113 ns at ff, +0.353 at ss (est.) | met |
| Cells | sign-off's bound of 114,000 logic cells | 63,526 logic cells, 77,166 placed | 63,526, 75,998 placed | 64,017 logic cells (its own synthesis), A0's 77,166 placed cells | met |
| A1 against A0's layout | no cell added, removed, moved or resized; met5 and via4 held; at most 52 nets rerouted | | | 0, 0, 0, 0; held; 52 | met |
| Die area and aspect | A0 and A1 at most 4,076,000 um2, B0 at most its outline; 1.4 to 1.6 | 4,075,989 um2, 1.490 | 3,903,304 um2, 1.427 | A0's | met |
| Clock slew at tt, port skew of `clk` at ss | at most 140 ps (the aim; sign-off's limit 150 ps), 0.5 ns | 103.1 ps, 0.306 ns | 102.6 ps, 0.212 ns | 103.0 ps, 0.306 ns | met |
| Slew, load, port buffers | within limits, every port buffered | within | within | within | met |
| Equivalence, RTL match, structure, crossings, frozen | pass | pass | pass, `frozen` against A0 | pass; the 12 register bits that trade flops are matched by logic (`[[retimed]]`) | met |
| Power, static IR drop fed at both ends of every met5 strap | IR drop at most 3% | 142.32 mW, 0.354% (SRAM power est.) | 141.34 mW, 0.328% | 142.00 mW, 0.353% | met |
| Taps, port cells, spare cells | 15 um; 50 um; about 1% of the logic cells within 200 um | 13.8 um; 18.2 um; 62 clusters, 744 spares, at most 178.4 um | 13.8 um; 18.2 um; 744 spares, at most 176.8 um | A0's; 2 spares used, 742 left | met |
| Bench, coverage, mutants, gate simulation | 12 runs pass; 90%; 26 of 30 and 14 of 20; every run | 16 of 16 items; 98.5% of lines, 97.8% of branches; 28 of 30, 20 of 20; 24 of 24 | the same | the same, patched RTL | met, kernel mutant open |
| Scan shift, four-state, floorplan check | every bit; never X; pass | pass | pass | pass | met |
| Hand-off views and flow parasitics | consistent, rebuilt equal; within bounds | 64 of 64, 16 of 16; 288 of 288 | the same | 64 of 64, 8 of 8; 288 of 288 | met |
| Global route where detailed routing starts | 0 tracks of overflow | 2,458 tracks (run 061, the router's report of the saved route) | 2,109 tracks (run 061) | A0's route, the changed nets routed on their own | not met |
| Cancellation depth (model) | aim of 25 dB | 18.0 dB at the reset gains, 21.6 dB once the tuned gains are written | the same | 21.6 dB from reset | below the aim |

A1 against A0 (`runs/059_a1_against_a0.rst`), A1's bits, the flops they
take, its spares and the worst paths through its changed flops
(`runs/059_a1_eco.rst`), and the picture of the change in
[doc/images/tpcc_a1_eco.png](doc/images/tpcc_a1_eco.png).

### Release 1.2

The table below gives release 1.2 (commit `a57c1ff`), whose layouts carry the
ring node from before the mend of its read answer (commit `8aeb24e`). All
three steppings come from run 051, one `make signoff` at commit `4bc3793` in
a clone built from empty at `7e66e8f` (run 050, whose B0 sign-off ran out of
memory). A0's and B0's layouts and sign-off figures are those of release 1.1
(run 046) exactly. Rows that name another run come from that run. Figures
marked (est.) are estimates, as above.

| Target | Required | A0 | B0 | A1 | Run | State |
| --- | --- | --- | --- | --- | --- | --- |
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | the same RTL | 37.501 Msample/s, patched RTL | sign-off `bench` | met |
| Testbench on the RTL | 12 runs at most, under 40 s, all pass | 12 runs, 16 items, all pass | the same | 12 runs, 16 items, all pass; the workload case on the reset gains | sign-off `bench` | met |
| Reset values of `CAR_GAIN`, `DLL_GAIN` | A0 and B0 0x0C06, 0x0E08; A1 0x130A, 0x1205 | read after every reset | the same RTL | read after every reset; A1's bench fails on A0's RTL (`make a1-bench-on-a0`) | sign-off `bench` | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.8% of branches | the same | 98.5%, 97.8% | sign-off `coverage` | met, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 20 of 20; the divider survivor proved to change no port (run 041), the kernel survivor caught at `NTERMS` 8 | the same | 28 of 30, 20 of 20 | sign-off `mutants`, runs 041, 038 | met, kernel survivor open |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `gatesim` | met |
| Cells | sign-off's bound of 114,000 logic cells | 62,552 logic cells; 73,384 placed, 732 spares and 61 tie cells among them | 62,552; 73,244 placed | 63,186 logic cells; 73,384 placed, the same cells as A0 | sign-off `size` | met |
| A1 against A0's layout | no cell added, removed, moved or resized; met5 and via4 held; at most 72 nets rerouted |  |  | 0, 0, 0, 0; held; 72 | sign-off `frozen`, `goals` | met |
| Die area | A0 and A1 at most 4,076,000 um2, B0 at most its outline | 4,075,989 um2 | 3,903,304 um2 | 4,075,989 um2 | sign-off `goals` | met |
| Die aspect | 1.4 to 1.6 | 1.490 | 1.427 | 1.490 | sign-off `goals` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | pass, against the resynthesized patched RTL | sign-off | met |
| Frozen logic, ports and pin order of B0 against A0 | no change |  | 0 changes |  | sign-off `frozen` | met |
| Pins | B0: N, S, W exact, E moved by the strip in order; A1: A0's | | B0 against A0 125 pins, 0 misses | LEF pins 127 of 127 equal to A0's | `make compare-pins`, `make lef-pins-a1` | met |
| Clock trees | built, SRAM pins at the flops' latency | `clk` 3.760 to 4.198 ns at ss, skew 0.437 ns | `clk` 3.701 to 4.186 ns at ss, skew 0.485 ns | A0's tree: 3.760 to 4.198 ns, skew 0.437 ns | `make clocks` | met |
| Clock slew at tt, port skew of `clk` at ss | at most 140 ps (this release's aim; sign-off's limit 150 ps), 0.5 ns | 112.1 ps, 0.263 ns | 103.7 ps, 0.295 ns | 112.1 ps, 0.263 ns | sign-off `clocks` | met |
| Setup and recovery, both modes | not negative at every corner | func +0.137 ns at ss, +4.378 at ff; shift +5.278 at ss | func +0.474 ns at ss, +4.308 at ff; shift +5.706 at ss | func +0.086 ns at ss (out of `cfg_car_ki[0]`), +4.378 at ff; shift +3.627 at ss | sign-off `slack` | met |
| Hold, both modes | not negative at every corner | +0.132 ns at ff, +0.518 at ss (est., on an SRAM input) | +0.113 ns at ff, +0.450 at ss (est.) | +0.132 ns at ff, +0.518 at ss (est.) | sign-off `slack` | met |
| SRAM read paths (`dout1` to the read registers), setup | not negative | +4.986 ns at ss, +5.601 at ff (est.) | +4.690 ns at ss, +5.396 at ff (est.) | +4.986 ns at ss, +5.601 at ff (est.) | `make sram-slacks` on sign-off's parasitics | met |
| Routing, antennas, DRC, LVS | no violation | none | none | none | sign-off | met |
| Slew, load, port buffers | within limits, every port buffered | within limits | within limits | within limits | sign-off `electrical` | met |
| Taps | every cell within 15 um of a tap | worst 13.8 um | worst 13.8 um | A0's cells | sign-off `placement` | met |
| Port cells | every data and control port's one cell within 50 um of its pin | 123, at most 18.2 um | 123, at most 18.2 um | 123, at most 18.2 um | floorplan check | met |
| Spare cells | about 1% of the logic cells, every logic cell within 200 um of a cluster | 61 clusters, 732 spares (1.01%), at most 174.5 um | the same clusters, at most 181.0 um | 28 spares used, 704 left (0.97%), at most 174.5 um | floorplan check | met |
| Global route where detailed routing starts | 0 tracks of overflow | 278 tracks | 735 tracks | A0's route, the changed nets routed on their own | congestion report, runs 043, 046 | not met |
| Flow parasitics against sign-off | C and R within 2% on the 100 longest nets; slacks and 20 worst slews within 20 ps or 5% | all within | all within | all within | `make parasitics-correlation`, 288 of 288 each | met |
| Static IR drop, fed at both ends of every met5 strap | at most 3% | 0.354% (6.37 mV) at 142.80 mW (SRAM power est.) | 0.319% (5.74 mV) at 140.16 mW (SRAM power est.) | 0.353% (6.35 mV) at 142.49 mW (SRAM power est.) | sign-off `ir`, `power` | met |
| Scan shift through every chain, routed netlist | every bit | 12,476 bits, no error | 12,476 bits, no error | 12,476 bits, no error | `make scan-shift` | met |
| Four-state, control outputs after reset | never X | none in either reset order | the same RTL | none in either order, patched RTL | `make four-state` | met |
| Hand-off views | built, consistent, committed views rebuilt | 64 of 64 checks; views rebuilt equal (16 of 16) | 64 of 64; rebuilt equal (16 of 16) | 64 of 64; rebuilt equal (8 of 8) | `make check-views`, sign-off `rebuilt` | met |
| Timing models against sign-off, ideal and sign-off's drivers | every figure within 2% of the path or 20 ps, never optimistic beyond | within the bound; with sign-off's drivers worst optimistic 4.8 ps, pessimistic 38.8 ps | within; 1.5 ps, 39.1 ps | within; 4.8 ps, 38.8 ps | view check, `runs/051_model_agreement.rst` | met |
| Clock report at tt_025C_1v80 | per register and SRAM pin | `clk` 2.116 to 2.385 ns, skew 0.269 | `clk` 2.087 to 2.347 ns, skew 0.260 | as A0 | `make clocks` | met |
| Cancellation depth (model) | aim of 25 dB | 18.0 dB at the reset gains, 21.6 dB once the tuned gains are written (link 0.3 sample late) | the same | 21.6 dB from reset | `model/run_link.py`, commit `47a7eec` | below the aim |

Release 1.2's A1 against its A0, with the change's register bits, spares
and worst paths, is in `runs/051_a1_against_a0.rst` and `runs/051_a1_eco.rst`.

## Status

Since release 1.2, the ring node's read answer is mended in the RTL that
every stepping is built from (commit `8aeb24e`, `rtl/tpcc_ring_node.sv`): a
read answered `READ_OK` carries the whole word taken with its status byte to
the packet's last byte, also when the node sees a core reset during the data
bytes. The reset run of the testbench sweeps a core reset over reads and
fails on the node before the mend (24 of 81 reads answered `READ_OK` with a
mixed word) and passes on the mended one. The ECO stage times the built
clock trees from its first timing line on, so its hold repair sees what
sign-off times. The floorplan keeps release 1.2's outline, now fixed rather
than derived from the netlist, blocks the three channel crossings between
four SRAM corners for placement, and the spare clusters cover the soft
blockages too (runs 053 to 055). A0 was laid out again (run 056), B0 on it
with the ECO stage's round along routed wires (run 057), and A1 on that A0
by trading flops (run 059).

A1's ECO stage now lets a bit whose reset value rises and one whose value
falls trade flops, so that each flop's own reset gives the new value: 12 of
the 13 changed bits pair up, 12 to 99 um apart, and use no spare; the bit
left over, `cfg_dll_kp[2]`, keeps the spare inverters on its data input and
output. On run 056's A0 the former stage, with spare gates for every bit,
left inputs driven by `inv_1` and `nand2_1` cells over their load and slew
limits, 120 to 200 um from the nearest spares (runs 057 and 058). The traded
bits are held by flops that bear their partners' names, so A1's sign-off
configuration lists them under `[[retimed]]`, and the RTL comparison matches
them by logic; `flow/a1_retimed.py` fails the stage if that list and the
stage's table differ (steppings document, section How A1 is built).

`make signoff` at `3a7cfca` passed all three steppings with every project
check (run 059, table above), and `signoff run --release` passed all three
on those layouts (run 060). Release 1.2 (commit
`a57c1ff`) is the last numbered release; the present RTL has no release
number.

Release 1.2 adds stepping A1 and is signed off on A0, B0 and A1. One `make
signoff` (run 051, commit `4bc3793`) ended `SIGNOFF PASS tpcc: 29 passed`,
`SIGNOFF PASS tpcc_b0: 30 passed` and `SIGNOFF PASS tpcc_a1: 30 passed`,
with every project check passing on all three layouts. At `a57c1ff`,
`signoff run --release` passed for all three on those layouts (`SIGNOFF
PASS tpcc: 30 passed`, `SIGNOFF PASS tpcc_b0: 31 passed`, `SIGNOFF PASS
tpcc_a1: 31 passed`, run 052). Release 1.2's layouts, with its A1 stage that
put spare gates on every changed bit, build from commit `a57c1ff`, and
release 1.1 (commit `b0a3711`) stays buildable from its commit. What each release changed, with its runs, is in
the [release notes](doc/release_notes.rst).

A0's and B0's RTL changed last in `8aeb24e` (the ring node's read answer).
B0 keeps A0's logic exactly, which its sign-off's `frozen` check confirms
against A0's final layout. A1's RTL change is a patch in `eco/`, applied to
a copy of the sources, so A0's RTL is never edited for it.

Closed: the specification, interface document and review table; the bit-true
model; the RTL at full size with `NTERMS` = 6; the testbench with
coverage and mutants; the constraints for both modes; synthesis; the
floorplan with port cells and spare clusters; placement, scan stitching,
clock trees, routing, the ECO stage and the GDS of all steppings of the
present RTL; B0 as a late change on A0's database with its logic kept; A1 as
a metal-only ECO on A0's layout; the hand-off views and their consistency
check; the integration notes and the note on what moved between the
steppings.

Open, as `signoff/pending` lists:

- The global route where detailed routing starts overflows, by the figures
  of the targets table (`grt-overflow`). About a third lies over the SRAMs,
  where the global router takes a wire across a bank rather than round it.
  Most of the rest lies in A0 in the north and west channels, along the
  SRAMs' pin edges and in the north gap above banks 0 and 1, whose
  horizontal tracks carry both banks' write nets and part of the symbol
  port's nets, and in B0 in the north channel between banks 1 and 4. The
  figure follows the placement: a trial with the SRAM rows one GCell lower
  cut it by seven eighths in A0 and three quarters in B0 but was not kept,
  since A1's ECO stage stops on that layout (run 061). The maps of the two
  saved routes are
  [doc/images/tpcc_a0_congestion.png](doc/images/tpcc_a0_congestion.png) and
  [doc/images/tpcc_b0_congestion.png](doc/images/tpcc_b0_congestion.png).
  Detailed routing clears it. The project's congestion report splits the
  router's markers by zone; on A0 its split by layer fails its own
  cross-check by 4 tracks on met2 (GCells at bank 2's south-west corner hold
  more wires than tracks and the router counts no overflow there), so A0's
  layer columns are not quoted.
- The model's cancellation depth is 21.6 dB with the link 0.3 sample late,
  below the 25 dB aim (`model-depth`). With the carrier's start phase turned
  by quarter turns the same run gives 20.1 to 25.2 dB (*Tanganyika-PCC
  reference model*, section Cancellation depth).
- Two mutants survive sign-off's bench, 28 of 30 caught. The RLS divider's
  (`divider-mutant`) is proved to change no port of `tpcc` (run 041). The
  kernel's `power_delay` mutant (`kernel-mutant-nterms6`) feeds only the
  order-7 term, so the kernel unit test catches it at `NTERMS` 8 but not at
  the `NTERMS` 6 that the bench runs.

Also open for A1: its changed nets' old wires on met4 and via3 are removed
with the rest of each net (72 and 36 shapes, run 059), so met4 and via3
change by removal. Met5 and via4 are held. The RTL comparison matches the
12 traded bits by logic, not by name; `equiv` against A1's resynthesized
netlist proves them.

Margins: A0's and A1's worst setup path has +0.172 ns at ss_100C_1v60 and
B0's +0.243 ns; through A1's changed flops the worst is +0.895 ns (out of
the flop of `cfg_dll_kp[3]`, which holds `cfg_car_ki[1]`'s bit; A0 +4.366 ns
on that flop, `runs/059_a1_eco.rst`). The worst changed net of A1 loads its
driver to 0.88 of its limit in the flow's extraction. The worst tap distance
is 13.8 um against 15 um. The layouts close only through the ECO stages
after routing; A0's session in mode `func` is not followed by a timing of
mode `shift` in the flow, which only sign-off then times. Every figure
marked (est.) rests on the SRAM's typical-only view.

## What you need

- The `signoff` command, which is the project's sign-off. Only its
  `SIGNOFF PASS` verdict counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step. Nothing outside `tools/` names them.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its Python
  module, the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and
  `sky130_sram_macros`, Verilator 5, Yosys, and Python 3 with NumPy.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you build, because the layout databases are large.

## Build and test

    make ci

This runs, in order: the unit tests of every block and the model checks, the
bad-input tests of the project's own checks, `signoff run signoff/tpcc.toml
--only lock,design,bench,coverage,mutants`, `make a1-sources` with
`signoff run signoff/tpcc_a1.toml --only lock,design,bench` on the patched
copy, synthesis, floorplan and global placement with the flow checks in both
modes, the floorplan and scan check, the scan shift check of the globally
placed netlist with its fault self-test, the four-state bench with its
self-test, the equivalence check of the globally placed netlist against the
RTL, and `signoff run --early` on the globally placed DEF. `.ci/run` calls it.

`make a1-sources` applies the patches of `eco/` (`a1_rtl.patch`,
`a1_bench.patch`) to a copy of the RTL and testbench under `build/a1/src`
and writes A1's design file, `build/a1/design.json`. A0's own sources are
never touched.

`make signoff` runs outside CI and covers A0, B0 and A1. It builds the three
steppings to the GDS and their hand-off views first, because the
configurations compare the views with the committed ones. A0 is built from
the sources (synthesis, floorplan, placement, clock trees, routing, the ECO
stage, final database). B0 starts from A0's final database. A1 starts from
A0's final database too. After `make a1-sources` the patched RTL is
synthesized, and A1's ECO stage makes the changed register bits by trading
flops between bits whose reset values rise and fall, and on A0's spare cells
for a bit left over, checks its table of traded bits against A1's sign-off
configuration and routes the changed nets again (`flow/a1_rewire.tcl`,
`flow/a1_retimed.py`, `flow/a1_route.tcl`, `flow/a1_splice.py`,
`flow/a1_finish.tcl`). Then for each stepping it checks the committed met5
feed points against the layout, runs the floorplan check of the final layout
(and of the placed layout for A0 and B0), the four-state bench and the scan
shift check on the routed netlist, the whole sign-off (`signoff/tpcc.toml`,
`signoff/tpcc_b0.toml`, `signoff/tpcc_a1.toml`), the clock report at all
three corners on sign-off's extracted parasitics, the view consistency check
and the parasitics correlation with sign-off. A0's and B0's sign-off runs go side
by side and A1's after them, each with its log in `build/signoff-<stepping>.log`. Last it
compares B0's pins with A0's and the pins of A1's abstract with A0's. For A0
and B0 alone, with the layouts built, this took about 63 minutes on 8 cores,
and the layouts and views about 34 minutes more (run 046). With A1, the
three sign-off runs and their checks took 57 minutes with the layouts built
(run 051), and the layouts and views of all three about 30 minutes (run 050);
in run 059 the whole target, with the views rebuilt, took 104 minutes.
`SIGNOFF_ARGS=--record` writes each run's main figures to `runs/signoff.csv`,
against which a later run's `record` check compares.
`make signoff-stepping STEPPING=B0` runs one stepping.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make timing`, `make clocks`, `make picture`, `make routed-picture`,
`make early`, `make fpcheck`, `make handoff` (`make handoff-all` for all
steppings), `make check-views`, `make compare-pins`, `make congestion`,
`make pin-table`, `make sram-slacks`, `make steppings-table RUN=N` (with
`RUN_A1=N` for A1's column, after `make congestion` for A0 and B0),
`make model-tables RUN=N`,
`make layout-inputs-diff BASE=commit`, `make lef-pins BASE=commit`,
`make lef-pins-a1`, `make a1-paths`, `make a1-picture STEPPING=A1`,
`make integration-figures RUN=N`, `make release-table`, `make parasitics-correlation`,
`make fpcheck-final`, `make divider-proof`, `make divider-ports`,
`make kernel-mutant`, `make divider-mutant`, and `make mutant-proofs` with
`make mutant-proofs-selftest`. For A1 there are `make a1-sources`,
`make a1-synth`, `make a1-bench-on-a0` (A1's bench on A0's RTL, which must
fail, and A0's own bench, which must pass) and `make ci-signoff-a1`. Add
`STEPPING=B0` for the other stepping, `STEPPING=A1` for A1 from `make eco`
on, or `TRIAL=name` to build a trial in a folder of its own. Each stage runs again only when the content
of its inputs changes.

## Model and vectors

`python3 model/run_link.py` runs the bit-true model on the simulated link and
prints the cancellation depth. `python3 model/gen_vectors.py` writes the
testbench cases into `tests/cases/` from fixed seeds.

## Documents

- [Release notes](doc/release_notes.rst)
- [Specification](doc/spec.rst), with the unit sections in `doc/units/`
- [Interface](doc/interface.rst): ports, registers, ring packets, resets
- [Integration notes](doc/integration.rst): pins of both steppings, supply
  hookup, clocks, resets, scan and the hand-off views
- [Steppings](doc/steppings.rst): what moved between A0 and B0, and how A1
  is built
- [Hand-off views](handoff/README.rst)
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst)
- [Verification](doc/verification.rst) and the testbench plan in
  [tb/README.rst](tb/README.rst)
- [Scan shift check](tests/scan/README.rst) and
  [four-state check](tests/fourstate/README.rst)
- [Runs](runs/runs.rst), with excerpts of the sign-off reports in
  `runs/signoff/`
