# Tanganyika-PCC

Tanganyika-PCC (`tpcc`) is a paired-carrier interference canceller for a
satellite ground modem. It rebuilds the modem's own carrier, returned by the
satellite, from the delayed transmit symbols, passes it through an adaptive
memory-polynomial model of the transponder amplifier, turns it to the received
carrier phase and subtracts it from the composite, at 37.5 Msample/s for one
carrier of up to 18.75 Msym/s. It is one flat block in sky130hd at 75 MHz with
eight 512x32 SRAMs, built in two steppings (A0, and B0 on an outline narrowed
at the east edge).

![Routed A0 layout](doc/images/tpcc_a0_routed.png)

The routed A0 layout (`make routed-picture`, run 027): the eight window SRAMs
in the north-west, the kernel, NCO and shaper in the south-east slot and east
strip, the RLS engine in the south band and the ring beside the south pins.

## Status

A0 is routed, streamed to GDS and signed off: the whole sign-off run in
modes `func` and `shift` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
ended `SIGNOFF PASS tpcc: 30 passed; not applicable: frozen, rebuilt,
levels, faults` (run 027), with an empty pending list. B0 is placed through
global routing only.

The figures below come from the whole sign-off run 027 (`make signoff`) at
commit `9c7aab6`, on the layout that the flow of that commit builds from a
clean checkout; later commits change only documents, pictures and run
records, none of the flow's inputs. Runs are
recorded in `runs/`, with short excerpts of the sign-off reports in
`runs/signoff/`.

**RTL freeze.** The RTL is frozen as of commit `9c7aab6`. It has not changed
since commit `fcfd7c6`: the first full pass, its sign-off runs and the review
table called for no RTL change. From here an RTL change needs a reason from a
report, a review finding or a failing test. The outline, fixed with it:

| Figure | A0 | B0 |
|---|---|---|
| Die | 2,464.68 x 1,653.76 um (4.076 mm2) | 2,360.26 x 1,653.76 um (3.903 mm2) |
| Core | 2,444.44 x 1,632.00 um (3.989 mm2) | 2,340.02 x 1,632.00 um (3.819 mm2) |
| Starting utilization (cells with scan over the free area) | 42.9% | 47.6% |
| Channels | 50.14 and 49.68 um between columns, 52.66 um between rows | the same |
| Strip taken from the east edge | | 104.42 um |

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | sign-off `bench`, run 027 | met |
| Testbench on the RTL | 12 runs at most, under 40 s, all pass | 12 runs, 16 items, all pass | sign-off `bench`, run 027 | met |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.8% of branches | sign-off `coverage`, run 027 | met, in CI |
| Mutants | 26 of 30 and 14 of 20 caught (85% and 70%) | 28 of 30, 20 of 20 | sign-off `mutants`, run 027 | met |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | sign-off `gatesim`, run 027 | met |
| Cells | sign-off's bound of 114,000 logic cells, buffers and ties aside (76,000 planned) | 62,552 logic cells of 63,027 synthesized; 73,629 placed | run 027 | met; 1.6 times the 38,000 of the plan's estimate |
| Equivalence, RTL match, structure, crossings | pass | pass | run 027 | met |
| Clock trees | built, SRAM pins at the flops' latency | `clk` 3.48 to 4.04 ns over 11,454 sinks at ss, SRAM clock pins 3.55 to 3.82 ns; `ring_clk` skew 0.045 ns | `make clocks`, run 027 | met |
| Setup, both modes | not negative at every corner | func +0.327 ns at ss (+3.362 tt, +4.467 ff); shift +5.931 ns at ss | run 027 | met |
| Hold, both modes | not negative at every corner | func +0.137 ns at ff (+0.584 ss, +0.265 tt); shift +0.137 ns at ff | run 027 | met |
| Routing, antennas, DRC, LVS | no violation | none | run 027 | met |
| Slew, load, port buffers | within limits, every port buffered | within limits | run 027 | met |
| Taps | every cell within 15 um of a tap | worst 13.8 um | run 027 | met |
| Static IR drop, fed at both ends of every met5 strap | at most 3% | 0.355% (6.39 mV) at 139.02 mW on the workload | run 027 | met |
| Scan shift through every chain, routed netlist | every bit | 12,476 bits, no error | `make scan-shift`, run 027 | met |
| Four-state, control outputs after reset | never X | none in either reset order | `make four-state`, run 027 | met |
| Stepping B0 | placed to global route | fits, floorplan check clean, overflow 33,198 tracks | run 025 | placed only |
| Cancellation depth (model) | aim of 25 dB | 21.6 dB | `model/run_link.py --fit` | below the aim |

Closed: the specification, interface document and review table; the bit-true
model; the RTL at full size with `NTERMS` = 6, now frozen; the testbench with
coverage and mutants; the constraints for both modes; synthesis; the floorplan
derived from the measured area; placement, scan stitching, clock trees,
routing, the ECO stage and the GDS of A0; the whole sign-off run of A0; the
scan shift and four-state checks; B0 placement through global routing.

Open: B0 is placed only, not routed or signed off. The model's cancellation
depth is below its 25 dB aim. Two mutants survive (listed in
`doc/verification.rst`). The layout closes only with the ECO stage after
routing (`flow/eco.tcl`, runs 024 and 027), whose repairs judge new wires by
an estimate and then size drivers on extracted wires.

The plan's outline rule took the A0 width from the macro array, which holds
only up to about 0.53 mm2 of cells. At the measured 0.734 mm2 the outline is
instead derived at aspect 1.5, with the array as the least B0 width (run 008).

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

`make signoff` runs outside CI. It builds every stage from the sources to the
GDS (`make gds`: synthesis, floorplan, placement, clock trees, routing, the
ECO stage, final database and GDS), checks the committed met5 feed points
against the layout, runs the floorplan check, the four-state bench and the
scan shift check on the routed netlist, then the whole sign-off run, and last
the clock report on sign-off's extracted parasitics. About 45 minutes on 8
cores, the sign-off run most of it. `SIGNOFF_ARGS=--record` writes the run's
main figures to `runs/signoff.csv`, against which a later run's `record` check
compares.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make timing`, `make clocks`, `make picture`, `make routed-picture`,
`make early` and `make fpcheck`; add `STEPPING=B0` for the other stepping, or
`TRIAL=name` to build a trial in a folder of its own. Each stage runs again
only when the content of its inputs changes.

## Model and vectors

`python3 model/run_link.py` runs the bit-true model on the simulated link and
prints the cancellation depth. `python3 model/gen_vectors.py` writes the
testbench cases into `tests/cases/` from fixed seeds.

## Documents

- [Specification](doc/spec.rst), with the unit sections in `doc/units/`
- [Interface](doc/interface.rst): ports, registers, ring packets, resets
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst)
- [Verification](doc/verification.rst) and the testbench plan in
  [tb/README.rst](tb/README.rst)
- [Scan shift check](tests/scan/README.rst) and
  [four-state check](tests/fourstate/README.rst)
- [Runs](runs/runs.rst), with excerpts of the sign-off reports in
  `runs/signoff/`
