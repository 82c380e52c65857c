# Tanganyika-PCC

Tanganyika-PCC (`tpcc`) is a paired-carrier interference canceller for a
satellite ground modem. It rebuilds the modem's own carrier, returned by the
satellite, from the delayed transmit symbols, passes it through an adaptive
memory-polynomial model of the transponder amplifier, turns it to the received
carrier phase and subtracts it from the composite, at 37.5 Msample/s for one
carrier of up to 18.75 Msym/s. It is one flat block in sky130hd at 75 MHz with
eight 512x32 SRAMs, built in two steppings (A0, and B0 on an outline narrowed
at the east edge).

![Placed A0 layout](doc/images/tpcc_a0_placed.png)

The placed A0 layout: the eight window SRAMs in the north-west, the datapath
in the south-east slot and east strip, the RLS engine in the south band.

## Status

Figures come from commit `89fba22` and the run named in each row: the RTL,
flow and bench of that commit are the ones the runs used (the RTL and flow are
unchanged since run 011, and the bench and mutants were run on that commit). Runs are recorded in `runs/`. Nothing is signed off
yet: the design is placed but not routed, so the whole sign-off run has not
been made.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | at least 37.5 Msample/s | 37.501 Msample/s | bench `test=workload` | met |
| Testbench on the RTL | 12 runs at most, under 40 s, all pass | 12 runs, 8.3 s, all pass | sign-off `bench` | met |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 4 survivors listed in the verification document | sign-off `mutants` | met, survivors open |
| Standard cells | about 38,000, at most 76,000 | 71,993 at `NTERMS` = 8, 63,035 at 6 | runs 001, 011 | 1.7 times the estimate |
| Starting utilization | 43% (B0 about 48%) | 42.9% (B0 47.6%) | run 008 | met |
| Outline aspect | 1.45 to 1.6 | 1.498 | run 008 | met |
| B0 east gap | at least 15 um | 175.7 um | run 008 | met |
| Placed func WNS at ss_100C_1v60 | at least -0.67 ns | +0.434 ns, TNS 0 | run 011 | met |
| Placed shift WNS at ss_100C_1v60 | at least -0.67 ns | +6.120 ns, TNS 0 | run 011 | met |
| Placed hold at ff_n40C_1v95, ideal clocks | not negative | +0.064 ns func, +0.109 ns shift | run 011 | met |
| Carrier loop | at most 8 cycles | 5 cycles, RTL assertion | unit test of the NCO | met |
| Cancellation depth (model) | aim of 25 dB | 21.6 dB | `model/run_link.py --fit` | below the aim |
| Clock tree, routing, GDS | built | not built | | open |
| Whole sign-off in both modes | SIGNOFF PASS | not run | | open |
| Static IR drop | 3% per rail | not measured | | open |
| Stepping B0 | placed and signed off | outline only | run 008 | open |
| RTL freeze | declared | not declared | | open |

Closed: the specification, the interface document and the review table; the
bit-true model; the whole RTL at full size with `NTERMS` = 6; the testbench
with mutants; the constraints for both modes; synthesis; the floorplan
derived from the measured area; placement with timing met in both modes; and
CI through global placement with equivalence and the early sign-off run.

Open: the clock trees (a trial tree had 5.4 ns of skew on `clk`, run 007),
routing, antenna repair, the GDS and the whole sign-off run; coverage, gate
simulation, the scan shift and four-state simulations; stepping B0; and RTL
freeze. Each open item stands in `signoff/pending`.

The plan's outline rule took the A0 width from the macro array, which holds
only up to about 0.53 mm2 of cells. At the measured 0.734 mm2 the outline is
instead derived at aspect 1.5, with the array as the least B0 width (run 008).

## What you need

- The `signoff` command, which is the project's sign-off. Only its
  `SIGNOFF PASS` verdict counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step. Nothing outside `tools/` names them.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, the sky130A PDK in
  `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, Verilator 5,
  Yosys, and Python 3 with NumPy.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you build, because the layout databases are large.

## Test command

    make ci

This runs, in order: the unit tests of every block and the model checks, the
bad-input tests of the project's own checks, `signoff run signoff/tpcc.toml
--only lock,design,bench,mutants`, synthesis, floorplan and global placement
with the flow checks in both modes, the floorplan and scan check, the
equivalence check of the globally placed netlist against the RTL, and
`signoff run --early` on the globally placed DEF. `.ci/run` calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`,
`make picture`, `make early` and `make fpcheck` on the detailed placement.
Each stage runs again only when the content of its inputs changes.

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
- [Runs](runs/runs.rst)
