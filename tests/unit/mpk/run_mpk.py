#!/usr/bin/env python3
# Unit test of tpcc_mpk against its model

import argparse
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mpk  # noqa: E402

SOURCES = ["tpcc_mpk_mul.sv", "tpcc_mpk_kernel.sv", "tpcc_mpk.sv"]
HARNESS = "tests/unit/mpk/tb_mpk.sv"
X_RMS = 360


def pack_x(value_i, value_q):
    return (value_i & 0x3FFF) | ((value_q & 0x3FFF) << 14)


def pack_weights(weights):
    word = 0
    for j, (value_i, value_q) in enumerate(weights):
        word |= ((value_i & 0x3FFFF) | ((value_q & 0x3FFFF) << 18)) << (36 * j)
    return word


def clip14(value):
    return max(-8192, min(8191, value))


class Stimulus:
    """Cycle-by-cycle inputs of tpcc_mpk, built slot by slot."""

    def __init__(self, nterms, seed):
        self.nterms = nterms
        self.random = random.Random(seed)
        self.cycles = []
        self.cases = []
        self.weights = [(0, 0)] * nterms

    def reference(self, mode):
        pick = self.random
        if mode == "link":
            return pack_x(clip14(int(round(pick.gauss(0, X_RMS / 1.4142)))),
                          clip14(int(round(pick.gauss(0, X_RMS / 1.4142)))))
        if mode == "full":
            return pick.getrandbits(28)
        corners = [-8192, -8191, -4096, -1, 0, 1, 1023, 4095, 8191]
        return pack_x(pick.choice(corners), pick.choice(corners))

    def random_weights(self, mode):
        pick = self.random
        if mode == "small":
            return [(pick.randint(-16384, 16383), pick.randint(-16384, 16383)) for _ in range(self.nterms)]
        if mode == "corner":
            corners = [-131072, 131071, 0, 32768, -32768]
            return [(pick.choice(corners), pick.choice(corners)) for _ in range(self.nterms)]
        return [(pick.randint(-131072, 131071), pick.randint(-131072, 131071)) for _ in range(self.nterms)]

    def slot(self, valid, ok, x, load=None, reset=False):
        if load is not None:
            self.weights = load
        packed = pack_weights(self.weights)
        self.cycles.append((1 if reset else 0, 0, x, valid, ok, packed, 0))
        self.cycles.append((0, 1, x, valid, ok, packed, 1 if load is not None else 0))

    def case(self, name, slots, x_mode, valid_rate, ok_rate, load_every=0, weight_mode="full",
             first_load=None, reset_at=-1):
        start = len(self.cycles)
        pick = self.random
        for index in range(slots):
            load = None
            if index == 0 and first_load is not None:
                load = first_load
            elif load_every and pick.random() < 1.0 / load_every:
                load = self.random_weights(weight_mode)
            valid = 1 if pick.random() < valid_rate else 0
            ok = 1 if pick.random() < ok_rate else 0
            x = self.reference(x_mode) if valid else pick.getrandbits(28)
            self.slot(valid, ok, x, load, reset=(index == reset_at))
            if index == reset_at:
                self.weights = [(0, 0)] * self.nterms
        self.cases.append((name, start, len(self.cycles)))


def run_model(stimulus):
    model = mpk.TpccMpk(nterms=stimulus.nterms)
    expected = []
    for reset, phase, x, valid, ok, weights, load in stimulus.cycles:
        q = model.outputs()
        expected.append((q["mpk_y"], q["mpk_valid"], q["mpk_ok"], q["mpk_phi"], q["mpk_phi_valid"]))
        if reset:
            model.reset()
            continue
        model.tick({"slot_ph": phase, "shp_x": x, "shp_x_valid": valid, "shp_x_ok": ok,
                    "rls_w": weights, "rls_w_load": load})
    return expected


def build(nterms, workdir, rtl):
    folder = os.path.join(workdir, f"obj_n{nterms}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               f"-GNTERMS={nterms}", "--top-module", "tb_mpk", "-Mdir", folder, "-o", "tb_mpk"]
    command += [os.path.join(rtl, name) for name in SOURCES] + [os.path.join(ROOT, HARNESS)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError("verilator build failed")
    return os.path.join(folder, "tb_mpk")


def simulate(binary, stimulus, workdir, tag):
    stimulus_file = os.path.join(workdir, f"{tag}_stimulus.txt")
    response_file = os.path.join(workdir, f"{tag}_response.txt")
    with open(stimulus_file, "w") as handle:
        for reset, phase, x, valid, ok, weights, load in stimulus.cycles:
            handle.write(f"{reset:x} {phase:x} {x:x} {valid:x} {ok:x} {weights:x} {load:x}\n")
    result = subprocess.run([binary, f"+stimulus={stimulus_file}", f"+response={response_file}"],
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    seen = []
    with open(response_file) as handle:
        for line in handle:
            seen.append(tuple(int(field, 16) for field in line.split()))
    return seen, log, result.returncode


def compare(name, expected, seen, start, end):
    for cycle in range(start, end):
        if cycle >= len(seen) or expected[cycle] != seen[cycle]:
            got = seen[cycle] if cycle < len(seen) else None
            print(f"  {name}: first mismatch in cycle {cycle}")
            print(f"    model (y valid ok phi): {format_outputs(expected[cycle])}")
            print(f"    rtl   (y valid ok phi): {format_outputs(got)}")
            return False
    return True


def format_outputs(values):
    if values is None:
        return "missing"
    return f"{values[0]:08x} {values[1]} {values[2]} {values[3]:x}"


def linear_check(stimulus, expected, start, end):
    """With only the linear weight at 32768, y must be 4 x of the sample MPK_SLOTS slots earlier."""
    sent = [cycle[2] for cycle in stimulus.cycles[start:end:2] if cycle[3] and cycle[4]]
    got = [values[0] for cycle, values in enumerate(expected[start:end], start)
           if values[1] and values[2] and stimulus.cycles[cycle][1] == 0]
    for x, y in zip(sent, got):
        x_i = mpk.signed(x, 14)
        x_q = mpk.signed(x >> 14, 14)
        if mpk.signed(y, 16) != 4 * x_i or mpk.signed(y >> 16, 16) != 4 * x_q:
            return False
    return len(got) > 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "unit", "kernel", "mpk"))
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--nterms", default="8,6,10", help="values of NTERMS to run, in order")
    args = parser.parse_args(argv)
    sizes = [int(value) for value in args.nterms.split(",")]
    if os.path.abspath(args.rtl) != os.path.join(ROOT, "rtl"):
        print(f"RTL from {args.rtl}", flush=True)
    os.makedirs(args.workdir, exist_ok=True)
    passed = 0
    failed = 0

    for nterms in sizes:
        started = time.time()
        print(f"building tpcc_mpk with NTERMS={nterms}", flush=True)
        binary = build(nterms, args.workdir, os.path.abspath(args.rtl))

        stimulus = Stimulus(nterms, args.seed + nterms)
        unit = [(32768, 0)] + [(0, 0)] * (nterms - 1)
        if nterms == 8:
            stimulus.case("linear weight", 600, "link", 1.0, 1.0, first_load=unit)
            stimulus.case("random weights", 3000, "link", 0.8, 0.9, load_every=40)
            stimulus.case("full-scale references", 800, "full", 0.9, 0.9, load_every=60, weight_mode="small")
            stimulus.case("saturation corners", 800, "corner", 0.9, 0.9, load_every=30, weight_mode="corner")
            stimulus.case("gaps and muted samples", 1500, "link", 0.35, 0.6, load_every=25)
            stimulus.case("reset in traffic", 600, "link", 0.9, 0.9, load_every=20, reset_at=300)
        else:
            stimulus.case(f"random weights, NTERMS={nterms}", 1500, "link", 0.8, 0.9, load_every=40)
            stimulus.case(f"saturation corners, NTERMS={nterms}", 500, "corner", 0.9, 0.9, load_every=30,
                          weight_mode="corner")

        print(f"  running the model over {len(stimulus.cycles)} cycles", flush=True)
        expected = run_model(stimulus)
        print("  running the RTL", flush=True)
        seen, log, code = simulate(binary, stimulus, args.workdir, f"n{nterms}")
        if code != 0 or "Assertion failed" in log or "%Error" in log:
            print(log)
            print(f"  simulation of NTERMS={nterms} failed")
            failed += 1

        for name, start, end in stimulus.cases:
            ok = compare(name, expected, seen, start, end)
            print(f"  {'PASS' if ok else 'FAIL'} {name} ({(end - start) // 2} slots)", flush=True)
            passed += ok
            failed += not ok
            if name == "linear weight":
                ok = linear_check(stimulus, expected, start, end)
                print(f"  {'PASS' if ok else 'FAIL'} y = 4 x with the linear weight at 32768", flush=True)
                passed += ok
                failed += not ok
        print(f"  NTERMS={nterms} took {time.time() - started:.1f} s", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
