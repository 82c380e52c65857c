# Tanganyika-PCC

Tanganyika-PCC (`tpcc`) is a paired-carrier interference canceller for a
satellite ground modem. It rebuilds the modem's own carrier, returned by the
satellite, from the delayed transmit symbols, passes it through an adaptive
memory-polynomial model of the transponder amplifier, turns it to the received
carrier phase and subtracts it from the composite, at 37.5 Msample/s for one
carrier of up to 18.75 Msym/s. It is one flat block in sky130hd at 75 MHz with
eight 512x32 SRAMs, built in two steppings: A0, and B0 on an outline narrowed
by 104.42 um at the east edge for a larger neighbour.

![Routed A0 layout](doc/images/tpcc_a0_routed.png)

The routed A0 layout (`make routed-picture`, run 046): the eight window SRAMs
in the north-west, the kernel, NCO and shaper in the south-east slot and east
strip, the RLS engine in the south band and the ring beside the south pins.

## Status

Release 1.1 is signed off on both steppings. It lays both steppings out
again with the RTL, outline and pins of release 1.0.1 and corrects what the
top level or a later change would meet. One `make signoff` from a clean
checkout (run 046: layouts of commit `665616d`, views committed in
`9dd792c`) ended `SIGNOFF PASS tpcc: 29 passed` and `SIGNOFF PASS tpcc_b0:
30 passed`, with every project check passing: the floorplan and scan check
of the placed and final layouts (port cells and spares included), the
four-state bench, the scan shift, the clock report, the view check (64 of 64
each, the `driven` comparison held to the bound), the parasitics correlation
(288 of 288 figures each) and the pin comparison of B0 with A0 (125 pins, 0
misses). On those layouts, at commit `b0a3711` (run 046's figures added),
`signoff run --release` passed for both configurations (`SIGNOFF PASS tpcc:
30 passed`, `SIGNOFF PASS tpcc_b0: 31 passed`, run 047), with `record` 18 of
18 and `rebuilt` 16 of 16 each, and only the project's own rows in
`signoff/pending`. Release 1.1 is commit `b0a3711`; release 1.0.1 (commit
`eade2db`) stays buildable from its commit.

The first such run (run 044) failed A0 on one recovery path, from the core
reset synchronizer to the slot phase register `unit_ph[2]`, by 0.284 ns in
mode `func` at ss_100C_1v60: the repairs after global routing had strung the
reset net's far end through 55 slew buffers, and no repair after routing
timed mode `func`. The ECO stage now has a second session in mode `func`
(`flow/eco_func.tcl`) that sizes the setup and recovery paths under 0.1 ns
on sign-off's extraction; on A0 it sized 11 cells, and sign-off gives the path
+0.165 ns. B0 failed run 044 on one ECO split buffer placed on a macro,
mended in run 045.

What release 1.1 changes:

- Port cells: every data and control port has one `sky130_fd_sc_hd__buf_4`
  of its own, fixed at most 18.2 um from its pin before global placement
  (`flow/port_cells.tcl`), so the timing models agree with sign-off with
  sign-off's own input drivers as well: the view check's `driven` comparison
  is now a check, which both steppings pass in both modes at three corners
  (run 046; before, up to 151 ps optimistic).
- Spare cells: 61 clusters of twelve spares (inverter, buffer, `nand2`,
  `nor2`, `and2`, `or2`, `a21oi`, `o21ai`, `mux2`, `xor2`, flops with reset
  and with set) and a tie cell, 732 spares, 1.01% of the final logic cells,
  every logic cell within 200 um of a cluster (at most 174.5 um in A0,
  181.0 um in B0); B0 keeps A0's clusters (integration notes, Spare cells).
- Clock slew at tt_025C_1v80: 112 ps (A0) and 104 ps (B0), against 147 and
  116 ps, because the tree's leaves now aim at 140 ps at the slow corner.
- Global route: detailed routing starts from 278 (A0) and 735 (B0) tracks of
  overflow, against 32,706 and 17,390. The layer adjustments that held back
  up to half of met1 and met2 are gone and placement leaves room for routes.
  Zero was not reached in four attempts on A0 (run 043).
- Flow parasitics: the ECO stage extracts with sign-off's extractor, so its
  parasitics equal sign-off's and its timing lies within 3.2 ps (runs 042,
  046); its repairs aim 5% under the limits, not 13%, and it routes the
  nets around any routing violation again until none is left. After its
  session in mode `shift` it sizes mode `func`'s late paths (above).
- Records: the divider mutant is proved to change no port of `tpcc` (run
  041); the model's depth is given for each option set (model document,
  Cancellation depth).

The figures of both releases side by side are in `runs/046_release_a0.rst`
and `runs/046_release_b0.rst` (`make release-table`). Clock trees, from the
clock reports of runs 035 and 039 and of run 046:

| Clock, corner | A0 1.0.1 | A0 1.1 | B0 1.0.1 | B0 1.1 |
|---|---|---|---|---|
| `clk` at ss, insertion and skew | 3.485 to 4.045 ns, 0.560 | 3.760 to 4.198 ns, 0.437 | 3.515 to 4.005 ns, 0.489 | 3.701 to 4.186 ns, 0.485 |
| `clk` at tt, insertion and skew | 1.897 to 2.257 ns, 0.360 | 2.116 to 2.385 ns, 0.269 | 1.966 to 2.234 ns, 0.267 | 2.087 to 2.347 ns, 0.260 |
| `ring_clk` at ss, insertion and skew | 1.112 to 1.156 ns, 0.045 | 1.547 to 1.583 ns, 0.035 | 1.127 to 1.148 ns, 0.021 | 1.211 to 1.233 ns, 0.022 |
| `ring_clk` at tt, insertion and skew | 0.644 to 0.671 ns, 0.027 | 0.888 to 0.908 ns, 0.021 | 0.644 to 0.657 ns, 0.013 | 0.693 to 0.706 ns, 0.013 |
| Clock slew at tt (limit 150 ps) | 147 ps | 112 ps | 116 ps | 104 ps |

The tighter slew aim adds tree levels, so the insertion delays and the
clock power (+3.9 mW on A0, +3.5 mW on B0) rose; A0's skew fell by 0.08 to
0.12 ns and B0's stayed within 7 ps. A0's worst setup path lost 0.190 ns
against release 1.0.1 (+0.137 ns at ss); B0's gained 0.313 ns.

**Release 1.0.1** keeps the layouts of 1.0 and renews the timing models and
the tests. One `make signoff` from a clean checkout of commit `93e288a`
(run 039) rebuilt both layouts equal to run 035's and ended
`SIGNOFF PASS tpcc: 30 passed` and `SIGNOFF PASS tpcc_b0: 31 passed`, with
`record` 18 of 18 against run 035's figures and the committed views rebuilt
equal; `make layout-inputs-diff BASE=60e3763` passes. Release 1.0.1 is
commit `eade2db`: on run 039's layouts, `signoff run --release` passed for
both configurations (`SIGNOFF PASS tpcc: 30 passed`, `SIGNOFF PASS tpcc_b0:
31 passed`, run 040), with `record` 18 of 18 and `rebuilt` 16 of 16 each,
and only the project's own rows in `signoff/pending`. What changed:

- Views: six timing models (three corners, modes `func` and `shift`) per
  stepping, timed on parasitics equal to sign-off's, with the block's derates
  in every arc; the ports under a path delay exception (`rst_n`,
  `ring_rst_n`, and `scan_in` in `func`) have no arc and reach the top as
  bounds in the integration notes (`handoff/tpcc_<s>_exceptions.rst`).
  The cause of 1.0's difference was the router's extraction (run 037).
- Tests: the view check holds every model figure to 2% of its path or
  20 ps against sign-off's timer on sign-off's parasitics, per clock; the
  RLS unit test carries a checker of the divider's 23 quotient steps and
  held quotient; `make kernel-mutant` and `make divider-mutant` show the two
  surviving mutants caught (run 038).
- Documents: the hand-off guide, the integration notes (derates, exception
  bounds, clock report at tt), the RLS engine section of the specification,
  verification, and runs 037 to 040.

Worst difference of the models from sign-off (view check, run 039, at the
check's ideal drive; every figure of both modes within the bound):

| Corner | A0 worst optimistic | A0 worst pessimistic | B0 worst optimistic | B0 worst pessimistic |
|---|---|---|---|---|
| ss_100C_1v60 | 3.6 ps (`scan_out[1]` early, shift) | 8.2 ps (`ring_in_data[4]` hold) | 1.8 ps (`ring_out_data[3]` early) | 34.3 ps (`rx_tvalid` hold, 0.71%) |
| tt_025C_1v80 | 1.6 ps (`can_tdata[13]` early) | 6.1 ps (`ring_in_data[4]` hold) | 1.9 ps (`can_tdata[5]` late) | 19.0 ps (`rx_tvalid` hold) |
| ff_n40C_1v95 | 1.0 ps (`scan_out[1]` early, shift) | 4.4 ps (`ring_in_data[4]` hold) | 1.9 ps (`scan_out[7]` late, shift) | 10.6 ps (`rx_tvalid` hold) |

The release 1.0 models lay up to 0.35 ns from sign-off (run 037). The full
tables are in `runs/039_model_agreement.rst` and `runs/039_model_groups.rst`;
those of release 1.1, at the check's ideal drive and with sign-off's
`sky130_fd_sc_hd__buf_4` drivers, in `runs/046_model_agreement.rst` and
`runs/046_model_groups.rst` (run 046: 464 worst figures, none beyond the
bound; at most 4.8 ps optimistic and 39.1 ps pessimistic).

The figures below come from run 046 (release 1.1's layouts) where the row
names it, and otherwise from run 035 at commit `8406a49`, which run 039
reproduced for release 1.0.1. Runs are recorded in `runs/`, with short
excerpts of the sign-off reports in `runs/signoff/`.

**RTL freeze.** The RTL is frozen as of commit `9c7aab6`, unchanged since
`fcfd7c6`. B0 keeps A0's logic exactly, which its sign-off's `frozen` check
confirms against A0's final layout. The outline, fixed with the freeze:

| Figure | A0 | B0 |
|---|---|---|
| Die | 2,464.68 x 1,653.76 um (4.076 mm2), aspect 1.490 | 2,360.26 x 1,653.76 um (3.903 mm2), aspect 1.427 |
| Core | 2,444.44 x 1,632.00 um (3.989 mm2) | 2,340.02 x 1,632.00 um (3.819 mm2) |
| Starting utilization (cells with scan over the free area) | 42.9% | 47.6% |
| Channels | 50.14 and 49.68 um between columns, 52.66 um between rows | the same |
| Strip taken from the east edge | | 104.42 um |

Figures marked (est.) rest on the SRAM's typical-only timing and power view,
which sign-off derates by 10% at ss and ff: the SRAM read paths' slack at ss
and ff, the hold slack at ss (whose worst path ends on an SRAM input) and
the SRAM power (53.28 mW of each stepping's total) are estimates, not
signed-off values.

The plan's outline rule took the A0 width from the macro array, which holds
only up to about 0.53 mm2 of cells. At the measured 0.734 mm2 the outline is
instead derived at aspect 1.5, with the array as the least B0 width (run 008).

| Target | Required | A0 | B0 | Run | State |
|---|---|---|---|---|---|
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | the same RTL | sign-off `bench`, run 035 | met |
| Testbench on the RTL | 12 runs at most, under 40 s, all pass | 12 runs, 16 items, all pass | the same | run 035 | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.8% of branches | the same | run 035 | met, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 20 of 20; the divider survivor proved to change no port (run 041), the kernel survivor caught at `NTERMS` 8 | the same | runs 046, 041, 038 | met, kernel survivor open |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | run 035 | met |
| Cells | sign-off's bound of 114,000 logic cells | 62,552 logic cells; 73,384 placed, 732 spares and 61 tie cells among them | 62,552 logic cells; 73,244 placed | run 046 | met |
| Die area | A0 at most 4,076,000 um2, B0 at most its outline | 4,075,989 um2 | 3,903,304 um2 | sign-off `goals`, run 046 | met |
| Die aspect | 1.4 to 1.6 | 1.490 | 1.427 | sign-off `goals`, run 046 | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | run 035 | met |
| Frozen logic, ports and pin order of B0 against A0 | no change | | 0 changes | sign-off `frozen`, run 046 | met |
| Pin locations of B0 against A0, and of both against release 1.0.1 | N, S, W exact; E moved by the strip in order; LEF pins equal | | B0 against A0 125 pins, 0 misses; LEF pins 127 of 127 equal in both | `make compare-pins`, `flow/compare_lef_pins.py` against `eade2db`, run 046 | met |
| Clock trees | built, SRAM pins at the flops' latency | `clk` 3.760 to 4.198 ns at ss, skew 0.437 ns | `clk` 3.701 to 4.186 ns at ss, skew 0.485 ns | `make clocks`, run 046 | met |
| Clock slew at tt, port skew of `clk` at ss | at most 140 ps (this release's aim; sign-off's limit 150 ps), 0.5 ns | 112.1 ps, 0.263 ns | 103.7 ps, 0.295 ns | sign-off `clocks`, run 046 | met |
| Setup and recovery, both modes | not negative at every corner | func +0.137 ns at ss, +4.378 at ff; shift +5.278 at ss | func +0.474 ns at ss, +4.308 at ff; shift +5.706 at ss | run 046 | met |
| Hold, both modes | not negative at every corner | +0.132 ns at ff, +0.518 at ss (est., on an SRAM input) | +0.113 ns at ff, +0.450 at ss (est.) | run 046 | met |
| SRAM read paths (`dout1` to the read registers), setup | not negative | +4.986 ns at ss, +5.601 at ff (est.) | +4.690 ns at ss, +5.396 at ff (est.) | `make sram-slacks` on sign-off's parasitics, run 046 (`runs/sram/`) | met |
| Routing, antennas, DRC, LVS | no violation | none | none | run 046 | met |
| Slew, load, port buffers | within limits, every port buffered | within limits | within limits | run 046 | met |
| Taps | every cell within 15 um of a tap | worst 13.8 um | worst 13.8 um | sign-off `placement`, run 046 | met |
| Port cells | every data and control port's one cell within 50 um of its pin | 123, at most 18.2 um | 123, at most 18.2 um | floorplan check, run 046 | met |
| Spare cells | about 1% of the logic cells, every logic cell within 200 um of a cluster | 61 clusters, 732 spares (1.01%), at most 174.5 um | the same clusters, at most 181.0 um | floorplan check, run 046 | met |
| Global route where detailed routing starts | 0 tracks of overflow | 278 tracks | 735 tracks | congestion report, runs 043, 046 | not met |
| Flow parasitics against sign-off | C and R within 2% on the 100 longest nets; slacks and 20 worst slews within 20 ps or 5% | all within, timers 3.2 ps apart | all within | `make parasitics-correlation`, runs 042, 046 | met |
| Static IR drop, fed at both ends of every met5 strap | at most 3% | 0.354% (6.37 mV) at 142.80 mW (SRAM power est.) | 0.319% (5.74 mV) at 140.16 mW (SRAM power est.) | run 046 | met |
| Scan shift through every chain, routed netlist | every bit | 12,476 bits, no error | 12,476 bits, no error | `make scan-shift`, run 046 | met |
| Four-state, control outputs after reset | never X | none in either reset order | the same RTL | `make four-state`, run 046 | met |
| Hand-off views | built, consistent, committed views rebuilt | 64 of 64 checks; views rebuilt equal (16 of 16) | 64 of 64 checks; views rebuilt equal | `make handoff`, `make check-views`, run 046 | met |
| Timing models against sign-off, ideal and sign-off's drivers | every figure within 2% of the path or 20 ps, never optimistic beyond | within the bound; with sign-off's drivers worst optimistic 4.8 ps, pessimistic 38.8 ps | within the bound; with sign-off's drivers worst optimistic 2.7 ps, pessimistic 39.1 ps | view check `timing` and `driven`, run 046 | met |
| Clock report at tt_025C_1v80 | per register and SRAM pin | `clk` 2.116 to 2.385 ns, skew 0.269 | `clk` 2.087 to 2.347 ns, skew 0.260 | `make clocks`, run 046 | met |
| Cancellation depth (model) | aim of 25 dB | 21.6 dB with the link 0.3 sample late (`--fit`), 25.5 dB on time, 26.2 dB 0.3 sample early | the same | `model/run_link.py`, commit `4e15331` | below the aim |

Closed: the specification, interface document and review table; the bit-true
model; the RTL at full size with `NTERMS` = 6, frozen; the testbench with
coverage and mutants; the constraints for both modes; synthesis; the
floorplan with port cells and spare clusters; placement, scan stitching,
clock trees, routing, the ECO stage and the GDS of both steppings; B0 as a
late change on A0's database with its logic kept; the hand-off views and
their consistency check; the integration notes and the note on what moved
between the steppings. Releases 1.0.1 and 1.1 are signed off.

Open, as `signoff/pending` lists:

- The global route where detailed routing starts still overflows, by 278
  (A0) and 735 (B0) tracks, beside the macro corners where the channels meet
  and at the north row's write pins (`grt-overflow`, runs 043 and 046).
  Detailed routing clears it. B0's figure was 5 in run 045: it moves with
  small changes of A0's final database, here 11 sized cells.
- The model's cancellation depth is 21.6 dB with the link 0.3 sample late,
  below the 25 dB aim (`model-depth`).
- Two mutants survive sign-off's bench, 28 of 30 caught. The RLS divider's
  (`divider-mutant`) is proved to change no port of `tpcc` (run 041). The
  kernel's `power_delay` mutant (`kernel-mutant-nterms6`) feeds only the
  order-7 term, so the kernel unit test catches it at `NTERMS` 8 but not at
  the `NTERMS` 6 that the bench runs.

Margins: A0's worst setup path has +0.137 ns at ss_100C_1v60 in run 046, the
ECO stage's aim being 0.1 ns; the worst tap distance of both is 13.8 um
against 15 um. Both layouts close only through the ECO stage after routing,
which reads sign-off's extraction; its session in mode `func` is not followed
by a timing of mode `shift` in the flow, which only sign-off then times
(hold +0.132 ns A0, +0.113 ns B0 at ff, run 046). Every figure marked (est.)
rests on the SRAM's typical-only view.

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

## Test command

    make ci

This runs, in order: the unit tests of every block and the model checks, the
bad-input tests of the project's own checks, `signoff run signoff/tpcc.toml
--only lock,design,bench,coverage,mutants`, synthesis, floorplan and global
placement with the flow checks in both modes, the floorplan and scan check,
the scan shift check of the globally placed netlist with its fault self-test,
the four-state bench with its self-test, the equivalence check of the globally
placed netlist against the RTL, and `signoff run --early` on the globally
placed DEF. `.ci/run` calls it.

`make signoff` runs outside CI. It builds both steppings to the GDS and
their hand-off views first, because each configuration compares the views
of both. Then for A0 and for B0 it checks the committed met5 feed points
against the layout, runs the floorplan check of the placed and the final
layout, the four-state bench and the scan shift check on the routed netlist,
the whole sign-off (`signoff/tpcc.toml`, `signoff/tpcc_b0.toml`), the clock
report at all three corners on sign-off's extracted parasitics, the view
consistency check and the parasitics correlation with sign-off. Last it
compares B0's pins with A0's. A0 is built from the sources
(synthesis, floorplan, placement, clock trees, routing, the ECO stage, final
database); B0 starts from A0's final database. About 63 minutes on 8 cores
with the layouts built (run 046), the sign-off runs and view checks most of
it; the layouts and views of both steppings take about 34 minutes more
(run 046). `SIGNOFF_ARGS=--record` writes each run's main figures to `runs/signoff.csv`, against which a later run's `record` check
compares. `make signoff-stepping STEPPING=B0` runs one stepping.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make timing`, `make clocks`, `make picture`, `make routed-picture`,
`make early`, `make fpcheck`, `make handoff` (`make handoff-all` for both
steppings), `make check-views`, `make compare-pins`, `make congestion`,
`make pin-table`, `make sram-slacks`, `make steppings-table RUN=N`, `make model-tables RUN=N`,
`make layout-inputs-diff BASE=commit`, `make lef-pins BASE=commit`,
`make release-table`, `make parasitics-correlation`, `make fpcheck-final`,
`make divider-proof`, `make divider-ports`, `make kernel-mutant`,
`make divider-mutant`, and `make mutant-proofs` with
`make mutant-proofs-selftest`; add `STEPPING=B0` for the
other stepping, or `TRIAL=name` to build a trial in a folder of its own. Each
stage runs again only when the content of its inputs changes.

## Model and vectors

`python3 model/run_link.py` runs the bit-true model on the simulated link and
prints the cancellation depth. `python3 model/gen_vectors.py` writes the
testbench cases into `tests/cases/` from fixed seeds.

## Documents

- [Specification](doc/spec.rst), with the unit sections in `doc/units/`
- [Interface](doc/interface.rst): ports, registers, ring packets, resets
- [Integration notes](doc/integration.rst): pins of both steppings, supply
  hookup, clocks, resets, scan and the hand-off views
- [Steppings](doc/steppings.rst): what moved between A0 and B0
- [Hand-off views](handoff/README.rst)
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst)
- [Verification](doc/verification.rst) and the testbench plan in
  [tb/README.rst](tb/README.rst)
- [Scan shift check](tests/scan/README.rst) and
  [four-state check](tests/fourstate/README.rst)
- [Runs](runs/runs.rst), with excerpts of the sign-off reports in
  `runs/signoff/`
