#!/usr/bin/env python3
# Unit test of tpcc_rls against its model

import argparse
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

SOURCES = ["rtl/tpcc_clkgate.sv", "rtl/tpcc_rls_mul.sv", "rtl/tpcc_rls_mac.sv", "rtl/tpcc_rls_div.sv",
           "rtl/tpcc_rls_row.sv", "rtl/tpcc_rls_word.sv", "rtl/tpcc_rls.sv"]
HARNESS = "tests/unit/rls/tb_rls.sv"

# The divider checker of the testbench, bound to tpcc_rls_div: 23 quotient
# steps after each start, then the quotient held
CHECKERS = ["tb/tpcc_rls_div_check.sv"]
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
RD_LAG = 4
W2R_SLOTS = 11

# Give the plant the longest weight-to-residual latency that W2R_SLOTS allows, so that
# the check on the newest weights runs at its limit.
KERNEL_LAG = W2R_SLOTS - RD_LAG - 1

rls = None


def load_models(model_dir):
    global rls
    sys.path.insert(0, model_dir)
    import rls as rls_module
    rls = rls_module


def clip14(value):
    return max(-8192, min(8191, int(round(value))))


class Plant:
    """Kernel, carrier path and link around the engine, reduced to what the engine sees."""

    def __init__(self, nterms, seed, rms, noise):
        import numpy as np
        self.nterms = nterms
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.rows = rls.link_basis(4000, nterms, seed, rms)
        self.index = 0
        self.true_w = np.zeros(nterms, dtype=complex)
        self.true_w[:3] = (0.9 + 0.1j, -0.2 + 0.05j, 0.05 - 0.02j)
        self.true_w[nterms // 2:nterms // 2 + 2] = (0.05 - 0.03j, -0.02 + 0.01j)
        self.reset()

    def reset(self):
        self.active = [(0, 0)] * self.nterms
        self.version = 0
        self.history = [(self.active, self.version)] * (KERNEL_LAG + 1)

    def next_row(self, tiny=False):
        row = self.rows[self.index % len(self.rows)]
        self.index += 1
        if tiny:
            return [(value_re % 3 - 1, value_im % 3 - 1) for value_re, value_im in row]
        return row

    def residual(self, row):
        weights, version = self.history[0]
        wanted = sum(complex(*term) * weight for term, weight in zip(row, self.true_w))
        wanted += self.noise * complex(self.random.standard_normal(), self.random.standard_normal())
        estimate = sum(complex(*term) * complex(*weight) for term, weight in zip(row, weights)) / 2.0 ** 15
        error = wanted - estimate
        return (clip14(error.real), clip14(error.imag)), version

    def slot_edge(self):
        self.history = self.history[1:] + [(self.active, self.version)]

    def load(self, word):
        self.active = [(rls.signed(word >> (36 * j), 18), rls.signed(word >> (36 * j + 18), 18))
                       for j in range(self.nterms)]
        self.version += 1

    def kernel_error_db(self):
        import numpy as np
        test = np.array([[complex(*term) for term in row] for row in self.rows[-1000:]])
        weights = np.array([complex(*weight) for weight in self.active]) / 2.0 ** 15
        reference = np.sqrt(np.mean(np.abs(test @ self.true_w) ** 2))
        return 20 * np.log10(np.sqrt(np.mean(np.abs(test @ (weights - self.true_w)) ** 2)) / reference + 1e-12)


class Bench:
    """Runs the model cycle by cycle with a plant in the loop and records stimulus and outputs."""

    def __init__(self, nterms, seed):
        self.nterms = nterms
        self.seed = seed
        self.pick = random.Random(seed)
        self.cycles = []
        self.expected = []
        self.cases = []
        self.model = rls.TpccRls(nterms=nterms, rd_lag=RD_LAG, w2r_slots=W2R_SLOTS)
        self.config = {"cfg_enable": 0, "cfg_rls_en": 0, "cfg_rls_interval": 0,
                       "cfg_rls_lambda": 8, "cfg_rls_pinit": 0}
        self.plant = None
        self.phase = 0
        self.queue = []
        self.phi_word = 0
        self.stale = []
        self.pokes = set()
        self.events = {"updates": 0, "guards": 0, "loads": 0}

    def reset_cycle(self):
        self.record(1, {})
        self.model = rls.TpccRls(nterms=self.nterms, rd_lag=RD_LAG, w2r_slots=W2R_SLOTS)
        self.phase = 0
        self.queue = []
        if self.plant is not None:
            self.plant.reset()

    def record(self, reset, inputs):
        q = self.model.outputs()
        self.expected.append((q["rls_w"], q["rls_w_load"], q["sts_weights"], q["sts_rls_count"], q["sts_pguard"]))
        full = dict(self.config)
        full.update({"slot_ph": self.phase, "cfg_p_reset": 0, "mpk_phi": self.phi_word, "mpk_phi_valid": 0,
                     "mpk_ok": 0, "nco_rd": 0, "nco_rd_valid": 0, "nco_rd_ok": 0, "scan_en": 0})
        full.update(inputs)
        self.cycles.append((reset, full))
        return q, full

    def poke(self):
        """Spoil diagonal entry 0 of P in the model and, through the harness, in the RTL."""
        self.model.core.diag[0] = -1
        self.pokes.add(len(self.cycles))

    def slot(self, valid, ok, rd_flip=False, p_reset_phase=None, tiny=False, poke=False):
        """One slot of two cycles: sample in, residual RD_LAG slots later."""
        row = None
        if valid:
            row = self.plant.next_row(tiny)
            self.phi_word = 0
            for j, (value_re, value_im) in enumerate(row):
                self.phi_word |= ((value_re & 0xFFFF) | ((value_im & 0xFFFF) << 16)) << (32 * j)
            residual, version = self.plant.residual(row)
            word = (residual[0] & 0x3FFF) | ((residual[1] & 0x3FFF) << 14)
            self.queue.append((RD_LAG, word, ok ^ rd_flip, version))
        due = [entry for entry in self.queue if entry[0] == 0]
        self.queue = [(lag - 1, word, rd_ok, version) for lag, word, rd_ok, version in self.queue if lag > 0]
        inputs = {"mpk_phi": self.phi_word, "mpk_phi_valid": int(valid), "mpk_ok": int(valid and ok)}
        if due:
            _, word, rd_ok, version = due[0]
            inputs.update({"nco_rd": word, "nco_rd_valid": 1, "nco_rd_ok": int(rd_ok)})
        for phase in (0, 1):
            self.phase = phase
            cycle_inputs = dict(inputs)
            if p_reset_phase == phase:
                cycle_inputs["cfg_p_reset"] = 1
            was_busy = self.model.busy
            if poke and phase == 0:
                self.poke()
            q, full = self.record(0, cycle_inputs)
            self.model.tick(full)
            if not was_busy and self.model.busy and due:
                # the engine has just taken this residual: its weights must be the newest
                self.events["updates"] += 1
                if due[0][3] != self.plant.version:
                    self.stale.append(len(self.cycles))
            if q["rls_w_load"]:
                self.plant.load(q["rls_w"])
                self.events["loads"] += 1
            if q["sts_pguard"]:
                self.events["guards"] += 1
        self.plant.slot_edge()

    def case(self, name, slots, rms=360.0, noise=0.5, valid_rate=1.0, ok_rate=1.0, flip_rate=0.0,
             reset_every=0, config_every=0, tiny_until=0, lam=8, pinit=0, interval=0, reset_first=False,
             p_reset_first=False, poke_every=0):
        start = len(self.cycles)
        self.plant = Plant(self.nterms, self.seed + len(self.cases), rms, noise)
        if reset_first:
            for _ in range(3):
                self.reset_cycle()
        self.config.update({"cfg_enable": 1, "cfg_rls_en": 1, "cfg_rls_interval": interval,
                            "cfg_rls_lambda": lam, "cfg_rls_pinit": pinit})
        pick = self.pick
        for index in range(slots):
            p_reset_phase = None
            if reset_every and pick.random() < 1.0 / reset_every:
                p_reset_phase = pick.randint(0, 1)
            if p_reset_first and index == 0:
                p_reset_phase = 1
            poke = bool(poke_every) and not self.model.busy and pick.random() < 1.0 / poke_every
            if config_every and pick.random() < 1.0 / config_every:
                self.config.update({"cfg_enable": int(pick.random() < 0.8), "cfg_rls_en": int(pick.random() < 0.8),
                                    "cfg_rls_interval": pick.choice([0, 5, 150, 400, pick.getrandbits(9)]),
                                    "cfg_rls_lambda": pick.randint(0, 15), "cfg_rls_pinit": pick.randint(0, 15)})
            if reset_every and pick.random() < 0.2 / reset_every:
                for _ in range(pick.randint(1, 3)):
                    self.reset_cycle()
            valid = pick.random() < valid_rate
            ok = pick.random() < ok_rate
            flip = pick.random() < flip_rate
            self.slot(valid, ok, flip, p_reset_phase, tiny=index < tiny_until, poke=poke)
        self.cases.append((name, start, len(self.cycles), self.plant.kernel_error_db(), dict(self.events)))
        self.events = {"updates": 0, "guards": 0, "loads": 0}


def build(nterms, workdir, rtl):
    folder = os.path.join(workdir, f"obj_n{nterms}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-GNTERMS={nterms}", f"-GRD_LAG={RD_LAG}",
               f"-GW2R_SLOTS={W2R_SLOTS}", "--top-module", "tb_rls", "-Mdir", folder, "-o", "tb_rls"]
    command += [os.path.join(rtl, os.path.basename(path)) for path in SOURCES]
    command += [os.path.join(ROOT, path) for path in CHECKERS + [HARNESS]]
    command += ["-v", os.path.join(CELLS, "primitives.v"), "-v", os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise RuntimeError("verilator build failed")
    return os.path.join(folder, "tb_rls")


def simulate(binary, bench, workdir, tag):
    stimulus_file = os.path.join(workdir, f"{tag}_stimulus.txt")
    response_file = os.path.join(workdir, f"{tag}_response.txt")
    keys = ["slot_ph", "cfg_enable", "cfg_rls_en", "cfg_p_reset", "cfg_rls_interval", "cfg_rls_lambda",
            "cfg_rls_pinit", "mpk_phi", "mpk_phi_valid", "mpk_ok", "nco_rd", "nco_rd_valid", "nco_rd_ok"]
    with open(stimulus_file, "w") as handle:
        for cycle, (reset, inputs) in enumerate(bench.cycles):
            poke = int(cycle in bench.pokes)
            handle.write(" ".join([f"{reset:x}", f"{poke:x}"] + [f"{inputs[key]:x}" for key in keys]) + "\n")
    result = subprocess.run([binary, f"+stimulus={stimulus_file}", f"+response={response_file}",
                             "+verilator+rand+reset+2", f"+verilator+seed+{bench.seed}"],
                            capture_output=True, text=True)
    seen = []
    with open(response_file) as handle:
        for line in handle:
            seen.append(tuple(int(field, 16) for field in line.split()))
    return seen, result.stdout + result.stderr, result.returncode


def compare(name, expected, seen, start, end):
    for cycle in range(start, end):
        if cycle >= len(seen) or expected[cycle] != seen[cycle]:
            got = seen[cycle] if cycle < len(seen) else None
            print(f"    first mismatch in cycle {cycle} of {name}")
            print(f"    model: load {expected[cycle][1]} count {expected[cycle][3]} guard {expected[cycle][4]} "
                  f"weights {expected[cycle][0]:x}")
            if got is not None:
                print(f"    rtl:   load {got[1]} count {got[3]} guard {got[4]} weights {got[0]:x}")
            return False
    return True


def plan(bench, nterms, quick):
    scale = 1 if not quick else 0.3
    bench.case("reset, full rate at the minimum interval", 7000 if not quick else 4500, reset_first=True)
    bench.case("gaps, muted samples and abandoned captures", int(6000 * scale), valid_rate=0.7, ok_rate=0.9,
               flip_rate=0.1, interval=120, lam=5, pinit=2)
    bench.case("P reset and core reset in traffic", int(6000 * scale), reset_every=400, lam=10)
    if nterms == 8:
        bench.case("register changes and disable", 8000, config_every=300, noise=3.0)
        bench.case("guard on an out-of-range exponent", 2500, tiny_until=1200, pinit=12, lam=6, p_reset_first=True)
        bench.case("guard on a spoiled diagonal of P", 3000, poke_every=60, lam=7)
        bench.case("loud basis at the longest memory", 4000, rms=1400.0, lam=12, noise=250.0, p_reset_first=True)
        bench.case("quiet basis at the shortest memory", 3000, rms=90.0, lam=4, noise=0.5, p_reset_first=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "unit", "rls"))
    parser.add_argument("--model-dir", default=os.path.join(ROOT, "model"))
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--nterms", type=int, nargs="*", default=[8, 6, 10])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files to test")
    args = parser.parse_args(argv)
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    load_models(args.model_dir)
    os.makedirs(args.workdir, exist_ok=True)
    passed = 0
    failed = 0

    for nterms in args.nterms:
        started = time.time()
        print(f"building tpcc_rls with NTERMS={nterms}", flush=True)
        binary = build(nterms, args.workdir, args.rtl)
        bench = Bench(nterms, args.seed + nterms)
        print(f"  running the model, minimum interval {bench.model.min_interval} samples", flush=True)
        plan(bench, nterms, quick=nterms != 8)
        print(f"  running the RTL over {len(bench.cycles)} cycles", flush=True)
        seen, log, code = simulate(binary, bench, args.workdir, f"n{nterms}")
        if code != 0 or "%Error" in log:
            print(log[-2000:])
            print(f"  FAIL simulation of NTERMS={nterms}")
            failed += 1

        for name, start, end, error_db, events in bench.cases:
            ok = compare(name, bench.expected, seen, start, end)
            detail = (f"{events['updates']} updates, {events['loads']} loads, {events['guards']} guards, "
                      f"kernel error {error_db:.1f} dB")
            print(f"  {'PASS' if ok else 'FAIL'} {name} ({(end - start) // 2} slots: {detail})", flush=True)
            passed += ok
            failed += not ok

        # Every residual taken at the minimum interval must come from the newest weights
        ok = not bench.stale
        print(f"  {'PASS' if ok else 'FAIL'} residuals made with the newest weights"
              f"{'' if ok else f' (stale at cycles {bench.stale[:5]})'}", flush=True)
        passed += ok
        failed += not ok

        # Closed-loop convergence in the first case
        error_db = bench.cases[0][3]
        ok = error_db < -30.0
        print(f"  {'PASS' if ok else 'FAIL'} closed-loop kernel error {error_db:.1f} dB after the first case",
              flush=True)
        passed += ok
        failed += not ok
        print(f"  NTERMS={nterms} took {time.time() - started:.1f} s", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
