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

The routed A0 layout of run 046 (`make routed-picture`), with the eight
window SRAMs in the north-west and the RLS engine in the south band.

## Targets and results

The A0 and B0 figures are those of release 1.1, commit `b0a3711`. They come
from run 046 where the row names it, and otherwise from run 035 at commit
`8406a49`, which run 039 reproduced for release 1.0.1. The A1 column will be
filled from the sign-off run of release 1.2, which has not been made yet. The
state is that of A0 and B0. Runs are recorded in `runs/`, with short excerpts
of the sign-off reports in `runs/signoff/`.

Figures marked (est.) rest on the SRAM's typical-only timing and power view,
which sign-off derates by 10% at ss and ff. The SRAM read paths' slack at ss
and ff, the hold slack at ss (whose worst path ends on an SRAM input) and the
SRAM power (53.28 mW of each stepping's total) are estimates, not signed-off
values.

| Target | Required | A0 | B0 | A1 | Run | State |
| --- | --- | --- | --- | --- | --- | --- |
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | the same RTL | pending | sign-off `bench`, run 035 | met |
| Testbench on the RTL | 12 runs at most, under 40 s, all pass | 12 runs, 16 items, all pass | the same | pending | run 035 | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.8% of branches | the same | pending | run 035 | met, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 20 of 20; the divider survivor proved to change no port (run 041), the kernel survivor caught at `NTERMS` 8 | the same | pending | runs 046, 041, 038 | met, kernel survivor open |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | pending | run 035 | met |
| Cells | sign-off's bound of 114,000 logic cells | 62,552 logic cells; 73,384 placed, 732 spares and 61 tie cells among them | 62,552 logic cells; 73,244 placed | pending | run 046 | met |
| Die area | A0 at most 4,076,000 um2, B0 at most its outline | 4,075,989 um2 | 3,903,304 um2 | pending | sign-off `goals`, run 046 | met |
| Die aspect | 1.4 to 1.6 | 1.490 | 1.427 | pending | sign-off `goals`, run 046 | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | pending | run 035 | met |
| Frozen logic, ports and pin order of B0 against A0 | no change |  | 0 changes | pending | sign-off `frozen`, run 046 | met |
| Pin locations of B0 against A0, and of both against release 1.0.1 | N, S, W exact; E moved by the strip in order; LEF pins equal |  | B0 against A0 125 pins, 0 misses; LEF pins 127 of 127 equal in both | pending | `make compare-pins`, `flow/compare_lef_pins.py` against `eade2db`, run 046 | met |
| Clock trees | built, SRAM pins at the flops' latency | `clk` 3.760 to 4.198 ns at ss, skew 0.437 ns | `clk` 3.701 to 4.186 ns at ss, skew 0.485 ns | pending | `make clocks`, run 046 | met |
| Clock slew at tt, port skew of `clk` at ss | at most 140 ps (this release's aim; sign-off's limit 150 ps), 0.5 ns | 112.1 ps, 0.263 ns | 103.7 ps, 0.295 ns | pending | sign-off `clocks`, run 046 | met |
| Setup and recovery, both modes | not negative at every corner | func +0.137 ns at ss, +4.378 at ff; shift +5.278 at ss | func +0.474 ns at ss, +4.308 at ff; shift +5.706 at ss | pending | run 046 | met |
| Hold, both modes | not negative at every corner | +0.132 ns at ff, +0.518 at ss (est., on an SRAM input) | +0.113 ns at ff, +0.450 at ss (est.) | pending | run 046 | met |
| SRAM read paths (`dout1` to the read registers), setup | not negative | +4.986 ns at ss, +5.601 at ff (est.) | +4.690 ns at ss, +5.396 at ff (est.) | pending | `make sram-slacks` on sign-off's parasitics, run 046 (`runs/sram/`) | met |
| Routing, antennas, DRC, LVS | no violation | none | none | pending | run 046 | met |
| Slew, load, port buffers | within limits, every port buffered | within limits | within limits | pending | run 046 | met |
| Taps | every cell within 15 um of a tap | worst 13.8 um | worst 13.8 um | pending | sign-off `placement`, run 046 | met |
| Port cells | every data and control port's one cell within 50 um of its pin | 123, at most 18.2 um | 123, at most 18.2 um | pending | floorplan check, run 046 | met |
| Spare cells | about 1% of the logic cells, every logic cell within 200 um of a cluster | 61 clusters, 732 spares (1.01%), at most 174.5 um | the same clusters, at most 181.0 um | pending | floorplan check, run 046 | met |
| Global route where detailed routing starts | 0 tracks of overflow | 278 tracks | 735 tracks | pending | congestion report, runs 043, 046 | not met |
| Flow parasitics against sign-off | C and R within 2% on the 100 longest nets; slacks and 20 worst slews within 20 ps or 5% | all within, timers 3.2 ps apart | all within | pending | `make parasitics-correlation`, runs 042, 046 | met |
| Static IR drop, fed at both ends of every met5 strap | at most 3% | 0.354% (6.37 mV) at 142.80 mW (SRAM power est.) | 0.319% (5.74 mV) at 140.16 mW (SRAM power est.) | pending | run 046 | met |
| Scan shift through every chain, routed netlist | every bit | 12,476 bits, no error | 12,476 bits, no error | pending | `make scan-shift`, run 046 | met |
| Four-state, control outputs after reset | never X | none in either reset order | the same RTL | pending | `make four-state`, run 046 | met |
| Hand-off views | built, consistent, committed views rebuilt | 64 of 64 checks; views rebuilt equal (16 of 16) | 64 of 64 checks; views rebuilt equal | pending | `make handoff`, `make check-views`, run 046 | met |
| Timing models against sign-off, ideal and sign-off's drivers | every figure within 2% of the path or 20 ps, never optimistic beyond | within the bound; with sign-off's drivers worst optimistic 4.8 ps, pessimistic 38.8 ps | within the bound; with sign-off's drivers worst optimistic 2.7 ps, pessimistic 39.1 ps | pending | view check `timing` and `driven`, run 046 | met |
| Clock report at tt_025C_1v80 | per register and SRAM pin | `clk` 2.116 to 2.385 ns, skew 0.269 | `clk` 2.087 to 2.347 ns, skew 0.260 | pending | `make clocks`, run 046 | met |
| Cancellation depth (model) | aim of 25 dB | 21.6 dB with the link 0.3 sample late (`--fit`), 25.5 dB on time, 26.2 dB 0.3 sample early | the same | pending | `model/run_link.py`, commit `4e15331` | below the aim |

## Status

Release 1.1 (commit `b0a3711`) is signed off on A0 and B0. One `make
signoff` from a clean checkout (run 046) ended `SIGNOFF PASS tpcc: 29 passed`
and `SIGNOFF PASS tpcc_b0: 30 passed` with every project check passing. At
`b0a3711`, `signoff run --release` passed for both configurations on those
layouts (`SIGNOFF PASS tpcc: 30 passed`, `SIGNOFF PASS tpcc_b0: 31 passed`,
run 047). Release 1.0.1 (commit `eade2db`) stays buildable from its commit.
What each release changed, with its runs, is in the
[release notes](doc/release_notes.rst).

Release 1.2 adds stepping A1 and leaves A0 and B0 as they are in release 1.1
(`make layout-inputs-diff BASE=b0a3711` passes).

The RTL of A0 and B0 is frozen as of commit `9c7aab6`, unchanged since
`fcfd7c6`. B0 keeps A0's logic exactly, which its sign-off's `frozen` check
confirms against A0's final layout. A1's RTL change is a patch in `eco/`,
applied to a copy of the sources, so the frozen RTL is never edited.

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

Also open: A1 of release 1.2 has not been signed off, and every figure of its
column is pending until that run.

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
synthesized, and A1's ECO stage makes the changed register bits on A0's spare
cells and routes the changed nets again (`flow/a1_rewire.tcl`, `flow/a1_route.tcl`, `flow/a1_splice.py`,
`flow/a1_finish.tcl`). Then for each stepping it checks the committed met5
feed points against the layout, runs the floorplan check of the final layout
(and of the placed layout for A0 and B0), the four-state bench and the scan
shift check on the routed netlist, the whole sign-off (`signoff/tpcc.toml`,
`signoff/tpcc_b0.toml`, `signoff/tpcc_a1.toml`), the clock report at all
three corners on sign-off's extracted parasitics, the view consistency check
and the parasitics correlation with sign-off. The three sign-off runs go side
by side, each with its log in `build/signoff-<stepping>.log`. Last it
compares B0's pins with A0's and the pins of A1's abstract with A0's. For A0
and B0 alone, with the layouts built, this took about 63 minutes on 8 cores,
and the layouts and views about 34 minutes more (run 046).
`SIGNOFF_ARGS=--record` writes each run's main figures to `runs/signoff.csv`,
against which a later run's `record` check compares.
`make signoff-stepping STEPPING=B0` runs one stepping.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make timing`, `make clocks`, `make picture`, `make routed-picture`,
`make early`, `make fpcheck`, `make handoff` (`make handoff-all` for all
steppings), `make check-views`, `make compare-pins`, `make congestion`,
`make pin-table`, `make sram-slacks`, `make steppings-table RUN=N` (with
`RUN_A1=N` for A1's column), `make model-tables RUN=N`,
`make layout-inputs-diff BASE=commit`, `make lef-pins BASE=commit`,
`make lef-pins-a1`, `make release-table`, `make parasitics-correlation`,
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
