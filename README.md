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

The routed A0 layout (`make routed-picture`, run 035): the eight window SRAMs
in the north-west, the kernel, NCO and shaper in the south-east slot and east
strip, the RLS engine in the south band and the ring beside the south pins.

## Status

Both steppings are routed, streamed to GDS and signed off. One `make signoff`
from a clean checkout at commit `8406a49` rebuilt A0 from the sources and B0
from A0's final database, and the whole sign-off run of each, in modes `func`
and `shift` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, ended
`SIGNOFF PASS tpcc: 29 passed` and `SIGNOFF PASS tpcc_b0: 30 passed` (run 035), with no sign-off
item pending. The project's own checks passed on both layouts: the floorplan
and scan check, the scan shift through every chain of the routed netlist,
the four-state bench, the clock report, the hand-off view check and the
pin-location comparison. Release 1.0 is commit `60e3763`: on run 035's layouts,
`signoff run --release` passed for both configurations (`SIGNOFF PASS tpcc:
30 passed`, `SIGNOFF PASS tpcc_b0: 31 passed`, run 036), with the record of
run 035 compared and nothing open.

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

- Views: twelve timing models (three corners, modes `func` and `shift`) per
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
tables are in `runs/039_model_agreement.rst` and `runs/039_model_groups.rst`.

The figures below come from run 035 at commit `8406a49`, which run 039
reproduced on the same layouts; the hand-off rows come from run 039. Later
commits change only documents, run records, tests and report targets, none
of the flow's inputs. Runs are recorded in `runs/`, with short excerpts of the
sign-off reports, the five worst paths among them, in `runs/signoff/`.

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
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 20 of 20; the two survivors caught outside sign-off (divider by the RLS unit test, kernel at `NTERMS` 8) | the same | runs 039, 038 | met, survivors open |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | 24 of 24 | run 035 | met |
| Cells | sign-off's bound of 114,000 logic cells | 62,552 logic cells; 73,635 placed | 62,552 logic cells; 73,339 placed | run 035 | met |
| Die area | A0 at most 4,076,000 um2, B0 at most its outline | 4,075,989 um2 | 3,903,304 um2 | sign-off `goals`, run 035 | met |
| Die aspect | 1.4 to 1.6 | 1.490 | 1.427 | sign-off `goals`, run 035 | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | run 035 | met |
| Frozen logic, ports and pin order of B0 against A0 | no change | | 0 changes; 6,764 cells added, 7,040 removed, 7,716 resized, 66,336 moved | sign-off `frozen`, run 035 | met |
| Pin locations of B0 against A0 | N, S, W exact; E moved by the strip in order | | 125 pins, 0 misses | `make compare-pins`, run 035 | met |
| Clock trees | built, SRAM pins at the flops' latency | `clk` 3.485 to 4.045 ns at ss, skew 0.560 ns | `clk` 3.515 to 4.005 ns at ss, skew 0.489 ns | `make clocks`, run 035 | met |
| Clock slew at tt, port skew of `clk` at ss | at most 150 ps, 0.5 ns | 147 ps, 0.173 ns | 116 ps, 0.307 ns | sign-off `clocks`, run 035 | met |
| Setup, both modes | not negative at every corner | func +0.327 ns at ss, +4.467 at ff; shift +5.927 at ss | func +0.161 ns at ss, +4.429 at ff; shift +5.960 at ss | run 035 | met |
| Hold, both modes | not negative at every corner | +0.137 ns at ff, +0.584 at ss (est., on an SRAM input) | +0.137 ns at ff, +0.367 at ss (est., on an SRAM input) | run 035 | met |
| SRAM read paths (`dout1` to the read registers), setup | not negative | +4.807 ns at ss, +5.404 at ff (est.) | +4.907 ns at ss, +5.537 at ff (est.) | sign-off `slack` reports, run 035 | met |
| Routing, antennas, DRC, LVS | no violation | none | none | run 035 | met |
| Slew, load, port buffers | within limits, every port buffered | within limits | within limits | run 035 | met |
| Taps | every cell within 15 um of a tap | worst 13.8 um | worst 13.8 um | run 035 | met |
| Static IR drop, fed at both ends of every met5 strap | at most 3% | 0.355% (6.39 mV) at 139.02 mW (SRAM power est.) | 0.312% (5.62 mV) at 136.16 mW (SRAM power est.) | run 035 | met |
| Scan shift through every chain, routed netlist | every bit | 12,476 bits, no error | 12,476 bits, no error | `make scan-shift`, run 035 | met |
| Four-state, control outputs after reset | never X | none in either reset order | the same RTL | `make four-state`, run 035 | met |
| Hand-off views | built, consistent, committed views rebuilt | 58 of 58 checks; views rebuilt equal | 58 of 58 checks; views rebuilt equal | `make handoff`, `make check-views`, run 039 | met |
| Timing models against sign-off | every figure within 2% of the path or 20 ps, never optimistic beyond | 896 figures a corner, worst optimistic 3.6 ps | worst optimistic 1.9 ps, worst pessimistic 34.3 ps | view check `timing`, run 039 | met |
| Clock report at tt_025C_1v80 | per register and SRAM pin | `clk` 1.897 to 2.257 ns, skew 0.360 | `clk` 1.966 to 2.234 ns, skew 0.267 | `make clocks`, run 039 | met |
| Cancellation depth (model) | aim of 25 dB | 21.6 dB | the same | `model/run_link.py --fit` | below the aim |

Closed: the specification, interface document and review table; the bit-true
model; the RTL at full size with `NTERMS` = 6, frozen; the testbench with
coverage and mutants; the constraints for both modes; synthesis; the
floorplan; placement, scan stitching, clock trees, routing, the ECO stage and
the GDS of both steppings; B0 as a late change on A0's database with its
logic kept; the whole sign-off of both steppings; the pin-location
comparison; the hand-off views with timing models of both modes that agree
with sign-off, and their consistency check; the integration notes and the
note on what moved between the steppings.

Open, as `signoff/pending` lists: the model's cancellation depth is below
its 25 dB aim (`model-depth`). Two mutants still survive sign-off's bench.
The RLS divider's quotient counter mutant (`divider-mutant`) is caught by a
checker of the divider's 23 steps, which the RLS unit test in CI carries;
sign-off's bench cannot carry it, because its design check rejects a bind
into the design and its mutant netlists are flat, so that row is a `tool:`
row (run 038). The kernel's `power_delay` mutant (`kernel-mutant-nterms6`)
feeds only the order-7 term, so it is caught by the kernel unit test at
`NTERMS` 8 but not at the `NTERMS` 6 that the bench runs; its equivalence
runs there end without a verdict. The timing models agree with sign-off
within the bound at the check's drive, but with sign-off's own input drivers
a few inputs with long wires inside the block differ by more, up to 151 ps
optimistic on hold (B0 `scan_in[2]`, mode `shift`, run 037), which no
lumped-pin model avoids (`model-driven-ports`); buffering those inputs at
their pins would be a layout change. Both layouts close only through the ECO
stage after routing (`flow/eco.tcl`, runs 024, 027 and 033): its repairs
judge new wires by an estimate, then size drivers and split long nets on its
own extraction, which reads slews up to 13% under sign-off's, so it aims well
under the limits. The global route reports 32,706 (A0) and 17,390 (B0)
tracks of overflow, which detailed routing clears; most of it is the share of
met1 and met2 that the global router's layer adjustments hold back (run
028). Thin margins: the clock slew of A0 (147 ps against 150 ps at tt) and
the worst tap distance of both (13.8 um against 15 um). Every figure marked
(est.) rests on the SRAM's typical-only view.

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
against the layout, runs the floorplan check, the four-state bench and the
scan shift check on the routed netlist, the whole sign-off
(`signoff/tpcc.toml`, `signoff/tpcc_b0.toml`), the clock report at all three
corners on sign-off's extracted parasitics and the view consistency check.
Last it compares B0's pins with A0's. A0 is built from the sources
(synthesis, floorplan, placement, clock trees, routing, the ECO stage, final
database); B0 starts from A0's final database. About 80 minutes on 8 cores
(run 039), the sign-off runs and view checks most of it. `SIGNOFF_ARGS=--record` writes each run's main
figures to `runs/signoff.csv`, against which a later run's `record` check
compares. `make signoff-stepping STEPPING=B0` runs one stepping.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make timing`, `make clocks`, `make picture`, `make routed-picture`,
`make early`, `make fpcheck`, `make handoff` (`make handoff-all` for both
steppings), `make check-views`, `make compare-pins`, `make congestion`,
`make pin-table`, `make steppings-table RUN=N`, `make model-tables RUN=N`,
`make layout-inputs-diff BASE=commit`, `make kernel-mutant`,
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
