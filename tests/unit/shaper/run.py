#!/usr/bin/env python3
# Shaper unit test

import argparse
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import shaper  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "shaper")
SOURCES = [os.path.join(ROOT, "rtl", name) for name in (
    "tpcc_shaper.sv", "tpcc_shaper_fir.sv", "tpcc_shaper_farrow.sv",
    "tpcc_shaper_mul.sv", "tpcc_shaper_dll.sv")]
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "harness.cpp")

QPSK = [(1447, 1447), (-1447, 1447), (-1447, -1447), (1447, -1447)]


def psk8():
    return [(int(round(2047 * math.cos(math.pi / 4 * k))), int(round(2047 * math.sin(math.pi / 4 * k))))
            for k in range(8)]


def apsk16():
    inner = [(int(round(720 * math.cos(math.pi / 4 + math.pi / 2 * k))),
              int(round(720 * math.sin(math.pi / 4 + math.pi / 2 * k)))) for k in range(4)]
    outer = [(int(round(2047 * math.cos(math.pi / 12 + math.pi / 6 * k))),
              int(round(2047 * math.sin(math.pi / 12 + math.pi / 6 * k)))) for k in range(12)]
    return inner + outer


def pack_table(points):
    table = 0
    for index, (point_i, point_q) in enumerate(points + [(0, 0)] * (16 - len(points))):
        table |= ((point_i & 0xFFF) | ((point_q & 0xFFF) << 12)) << (24 * index)
    return table


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {name} {detail}".rstrip(), flush=True)
        else:
            self.failed += 1
            print(f"  FAIL  {name} {detail}".rstrip(), flush=True)


class Window:
    """Symbol FIFO head with the take and enable rules of the window."""

    def __init__(self, symbols, delay, dropouts):
        self.symbols = symbols
        self.delay = delay
        self.dropouts = dropouts
        self.samples = 0
        self.run = 0
        self.read = 0
        self.win_sym = 0
        self.win_sym_ok = 0

    def tick(self, slot_ph, enable, smp_valid, take):
        if slot_ph == 0:
            self.samples += smp_valid
            return
        if enable and not self.run:
            self.read = self.samples // 2 - self.delay
        elif self.run and take:
            self.read += 1
        self.run = enable
        self.win_sym = 0
        self.win_sym_ok = 0
        if self.run and 0 <= self.read < len(self.symbols):
            self.win_sym = self.symbols[self.read]
            self.win_sym_ok = 0 if self.read in self.dropouts else 1


class Link:
    """Residual of each reference against the shaped symbols at the true delay."""

    def __init__(self, points, symbols, delay, offset, back_slots, weight, noise, rng):
        self.points = points
        self.symbols = symbols
        self.delay = delay
        self.offset = offset
        self.back_slots = back_slots
        self.weight = weight
        self.noise = noise
        self.rng = rng
        self.gain = shaper.TAP_PEAK / (1 << shaper.TAP_SHIFT) / max(
            shaper.rrc(shaper.ROLLOFF, (j - 15.5) / 2) for j in range(32))
        self.count = 0
        self.pending = {}
        self.random_values = False

    def reference(self, position):
        centre = (position - 15.5) / 2 - self.delay
        first = max(int(math.floor(centre)) - 12, 0)
        last = min(int(math.floor(centre)) + 14, len(self.symbols))
        total_i = 0.0
        total_q = 0.0
        for index in range(first, last):
            weight = shaper.rrc(shaper.ROLLOFF, centre - index)
            point_i, point_q = self.points[self.symbols[index]]
            total_i += weight * point_i
            total_q += weight * point_q
        return total_i * self.gain, total_q * self.gain

    def observe(self, slot, outputs):
        if not outputs["shp_x_valid"]:
            return
        sample = self.count
        self.count += 1
        if self.random_values:
            value = self.rng.getrandbits(28)
        else:
            want_i, want_q = self.reference(sample - 2 + self.offset(sample))
            x = outputs["shp_x"]
            have_i = shaper.signed(x, 14)
            have_q = shaper.signed(x >> 14, 14)
            error = self.weight * complex(want_i - have_i, want_q - have_q)
            error += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            rails = [max(-8192, min(8191, int(round(part)))) for part in (error.real, error.imag)]
            value = (rails[0] & 0x3FFF) | ((rails[1] & 0x3FFF) << 14)
        self.pending[slot + self.back_slots] = (value, outputs["shp_x_ok"])

    def at(self, slot):
        if slot in self.pending:
            value, ok = self.pending[slot]
            return value, 1, ok
        return 0, 0, 0


class Scenario:
    def __init__(self, name, slots, seed, points, **options):
        self.name = name
        self.slots = slots
        self.seed = seed
        self.points = points
        self.options = options

    def option(self, key, default):
        return self.options.get(key, default)


def stimulus_line(reset, inputs):
    return "%x %x %x %x %x %x %x %x %x %x %x %x %x\n" % (
        reset, inputs["slot_ph"], inputs["cfg_enable"], inputs["cfg_dll_en"], inputs["cfg_dll_kp"],
        inputs["cfg_dll_ki"], inputs["smp_valid"], inputs["win_sym"], inputs["win_sym_ok"],
        inputs["nco_rd"], inputs["nco_rd_valid"], inputs["nco_rd_ok"], inputs["rls_w_lin"])


def pack_weight(weight):
    real = int(round(weight.real * 32768))
    imag = int(round(weight.imag * 32768))
    return (real & 0x3FFFF) | ((imag & 0x3FFFF) << 18)


def output_line(outputs):
    return "%x %07x %x %x %08x %x" % (
        outputs["shp_sym_take"], outputs["shp_x"], outputs["shp_x_valid"], outputs["shp_x_ok"],
        outputs["sts_dll_pos"], outputs["sts_dll_step"])


def run_model(scenario, back_slots):
    """Run the model in closed loop and record every cycle's inputs and outputs."""
    rng = random.Random(scenario.seed)
    points = scenario.points
    symbols = [rng.randrange(len(points)) for _ in range(scenario.slots + 64)]
    delay = scenario.option("delay", 0)
    dropouts = set(scenario.option("dropouts", []))
    for _ in range(scenario.option("random_dropouts", 0)):
        dropouts.add(rng.randrange(len(symbols)))
    window = Window(symbols, delay, dropouts)
    weight = 0.25 * complex(math.cos(scenario.option("phase", 0.0)), math.sin(scenario.option("phase", 0.0)))
    link = Link(points, symbols, delay, scenario.option("offset", lambda sample: 0.0), back_slots,
                weight, scenario.option("noise", 1.0), rng)
    link.random_values = scenario.option("random_residual", False)
    model = shaper.TpccShaper(back_slots=back_slots)

    stimulus = ["C " + "%096x\n" % pack_table(points)]
    expected = []
    trace = []
    for _ in range(3):
        stimulus.append(stimulus_line(0, {
            "slot_ph": 0, "cfg_enable": 0, "cfg_dll_en": 0, "cfg_dll_kp": 0, "cfg_dll_ki": 0,
            "smp_valid": 0, "win_sym": 0, "win_sym_ok": 0, "nco_rd": 0, "nco_rd_valid": 0,
            "nco_rd_ok": 0, "rls_w_lin": 0}))
        expected.append(output_line(model.outputs()))

    enable = 1 if scenario.option("enable_at", 0) == 0 else 0
    dll_en = 1
    kp = scenario.option("kp", 7)
    ki = scenario.option("ki", 13)
    rate = scenario.option("rate", 1.0)
    toggles = scenario.option("toggles", 0)
    for slot in range(scenario.slots):
        if slot == scenario.option("enable_at", 0):
            enable = 1
        if toggles and rng.random() < toggles:
            choice = rng.randrange(4)
            if choice == 0:
                enable ^= 1
            elif choice == 1:
                dll_en ^= 1
            elif choice == 2:
                kp = rng.randrange(32)
                ki = rng.randrange(32)
            else:
                points = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
                stimulus.append("C " + "%096x\n" % pack_table(points))
        smp_valid = 1 if rng.random() < rate else 0
        rd_value, rd_valid, rd_ok = link.at(slot)
        weight_word = pack_weight(weight)
        if scenario.option("random_residual", False):
            rd_ok = rng.randrange(2) if rd_valid else 0
            weight_word = rng.getrandbits(36)
        for slot_ph in (0, 1):
            outputs = model.outputs()
            inputs = {
                "slot_ph": slot_ph, "cfg_enable": enable, "cfg_dll_en": dll_en, "cfg_dll_kp": kp,
                "cfg_dll_ki": ki, "cfg_const": pack_table(points), "smp_valid": smp_valid,
                "win_sym": window.win_sym, "win_sym_ok": window.win_sym_ok, "nco_rd": rd_value,
                "nco_rd_valid": rd_valid, "nco_rd_ok": rd_ok, "rls_w_lin": weight_word,
            }
            stimulus.append(stimulus_line(1, inputs))
            expected.append(output_line(outputs))
            trace.append((slot, slot_ph, outputs))
            if slot_ph == 0:
                link.observe(slot, outputs)
            model.tick(inputs)
            window.tick(slot_ph, enable, smp_valid, outputs["shp_sym_take"])
    return stimulus, expected, trace


def build(back_slots):
    folder = os.path.join(BUILD, f"obj_back{back_slots}")
    binary = os.path.join(folder, "harness")
    newest = max(os.path.getmtime(path) for path in SOURCES + [HARNESS])
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary
    print(f"building the harness with BACK_SLOTS={back_slots}", flush=True)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "--assert", "-O2", "-j", "4",
               "-Wno-fatal", "-Wno-UNUSEDSIGNAL", "--top-module", "tpcc_shaper",
               f"-GBACK_SLOTS={back_slots}", "-Mdir", folder, "-o", "harness"] + SOURCES + [HARNESS]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def compare(name, binary, stimulus, expected, results):
    folder = os.path.dirname(binary)
    stimulus_path = os.path.join(folder, f"{name}.stim")
    output_path = os.path.join(folder, f"{name}.out")
    with open(stimulus_path, "w") as handle:
        handle.writelines(stimulus)
    run = subprocess.run([binary, stimulus_path, output_path], capture_output=True, text=True)
    if run.returncode != 0:
        results.check(f"{name}: RTL run", False, run.stderr.strip()[-300:])
        return
    with open(output_path) as handle:
        actual = [line.strip() for line in handle]
    mismatches = [cycle for cycle, (want, have) in enumerate(zip(expected, actual)) if want != have]
    detail = f"({len(expected)} cycles)"
    if len(actual) != len(expected):
        detail = f"({len(actual)} of {len(expected)} cycles)"
    if mismatches:
        cycle = mismatches[0]
        detail += (f", {len(mismatches)} cycles differ, first at {cycle}:"
                   f" model '{expected[cycle]}' RTL '{actual[cycle]}'")
    results.check(f"{name}: RTL equals model on every output", not mismatches and len(actual) == len(expected),
                  detail)


def dll_position(outputs):
    position = outputs["sts_dll_pos"]
    return shaper.signed(position >> 16, 16) + (position & 0xFFFF) / 65536


def check_taps(results):
    print("coefficients", flush=True)
    with open(os.path.join(ROOT, "rtl", "tpcc_shaper_fir.sv")) as handle:
        text = handle.read()
    masks = {}
    for name in ("PLUS", "MINUS"):
        body = re.search(name + r" \[32\] = '\{(.*?)\};", text, re.S).group(1)
        masks[name] = [int(value, 2) for value in re.findall(r"11'b([01]+)", body)]
    want = [shaper.csd_masks(tap) for tap in shaper.TAPS]
    results.check("RTL tap masks equal the model's CSD taps",
                  masks["PLUS"] == [plus for plus, _ in want] and masks["MINUS"] == [minus for _, minus in want],
                  f"({len(shaper.TAPS)} taps)")
    canonical = all((plus | minus) & ((plus | minus) >> 1) == 0 and plus & minus == 0
                    and plus - minus == tap for tap, (plus, minus) in zip(shaper.TAPS, want))
    digits = sum(len(shaper.csd(tap)) for tap in shaper.TAPS)
    results.check("taps are canonical and exact", canonical, f"({digits} nonzero digits)")
    bound = max(sum(abs(tap) for tap in taps) for taps in shaper.PHASE_TAPS) * 2048 >> shaper.TAP_SHIFT
    results.check("shaper peak fits 14 bits for any 12-bit point", bound < 8192, f"(bound {bound})")

    farrow = open(os.path.join(ROOT, "rtl", "tpcc_shaper_farrow.sv")).read()
    dll = open(os.path.join(ROOT, "rtl", "tpcc_shaper_dll.sv")).read()
    top = open(os.path.join(ROOT, "rtl", "tpcc_shaper.sv")).read()
    sixth = int(re.search(r"SIXTH = 19'sd(\d+)", farrow).group(1))
    scale = int(re.search(r"TED_SCALE = (\d+)", dll).group(1))
    latency = int(re.search(r"LATENCY = (\d+)", top).group(1))
    results.check("RTL constants equal the model's",
                  (sixth, scale, latency) == (shaper.SIXTH, shaper.TED_SCALE, shaper.SHP_SLOTS),
                  f"(mu/6 {sixth}, detector scale {scale}, latency {latency})")
    exact = all(shaper.mu_sixth(mu) == (16 * mu + 3) // 6 for mu in range(1 << shaper.MU_BITS))
    results.check("mu/6 is rounded exactly for every mu", exact)

    # Weigh each symbol through the shaper and the Lagrange weights at mu
    worst = 0.0
    for odd in (0, 1):
        for mu in range(0, 1 << shaper.MU_BITS, 8):
            u = mu / (1 << shaper.MU_BITS)
            lagrange = [-u * (u - 1) * (u - 2) / 6, (u + 1) * (u - 1) * (u - 2) / 2,
                        -(u + 1) * u * (u - 2) / 2, (u + 1) * u * (u - 1) / 6]
            weights = {}
            for offset, factor in enumerate(lagrange):
                position = 40 + odd - 3 + offset
                for k in range(shaper.SPAN):
                    symbol = position // 2 - k
                    tap = shaper.TAPS[2 * k + position % 2]
                    weights[symbol] = weights.get(symbol, 0.0) + factor * tap / (1 << shaper.TAP_SHIFT)
            worst = max(worst, 2048 * sum(abs(value) for value in weights.values()))
    results.check("interpolated reference fits 14 bits for any symbols", worst + 1 < 8192,
                  f"(bound {worst:.0f})")


def scenarios():
    drift_turn = 3000

    def drift(sample):
        if sample < drift_turn:
            return 0.3 + sample / 400
        return 0.3 + drift_turn / 400 - (sample - drift_turn) / 400

    return [
        Scenario("lock", 3000, 11, QPSK, offset=lambda sample: 0.4),
        Scenario("pull", 5000, 12, QPSK, offset=lambda sample: 1.6, kp=6, ki=12, phase=2.6),
        Scenario("drift", 7000, 13, apsk16(), offset=drift, kp=6, ki=11, noise=2.0, phase=-1.3),
        Scenario("dropout", 900, 14, QPSK, offset=lambda sample: 0.2, dropouts=[200]),
        Scenario("late", 4000, 17, apsk16(), offset=lambda sample: 0.3, rate=0.7, delay=5, enable_at=41,
                 phase=1.9),
        Scenario("gaps", 6000, 15, psk8(), offset=lambda sample: 0.6, rate=0.65, delay=3,
                 random_dropouts=20, toggles=0.002, enable_at=37),
        Scenario("random", 4000, 16, apsk16(), rate=0.8, toggles=0.01, random_residual=True,
                 random_dropouts=200),
    ]


def main():
    parser = argparse.ArgumentParser(description="Compare the shaper RTL with its model")
    parser.add_argument("--override", action="append", default=[],
                        help="set a model constant, NAME=VALUE, to see the comparison fail")
    parser.add_argument("--back-slots", type=int, default=shaper.BACK_SLOTS)
    arguments = parser.parse_args()
    for item in arguments.override:
        name, value = item.split("=")
        setattr(shaper, name, int(value))
        print(f"model constant {name} set to {value}")

    started = time.time()
    results = Results()
    check_taps(results)
    binary = build(arguments.back_slots)

    for scenario in scenarios():
        print(f"scenario {scenario.name}: {scenario.slots} slots", flush=True)
        stimulus, expected, trace = run_model(scenario, arguments.back_slots)
        compare(scenario.name, binary, stimulus, expected, results)
        outputs = [entry[2] for entry in trace if entry[1] == 0]
        final = dll_position(outputs[-1])
        offset = scenario.option("offset", None)
        if scenario.name in ("lock", "pull", "late"):
            target = offset(0)
            results.check(f"{scenario.name}: DLL settles on the link delay", abs(final - target) < 0.02,
                          f"(position {final:.4f}, delay {target:.4f})")
        if scenario.name == "drift":
            samples = sum(entry["shp_x_valid"] for entry in outputs)
            target = offset(samples - 1)
            ups = sum(1 for before, after in zip(outputs, outputs[1:])
                      if after["sts_dll_pos"] >> 16 == ((before["sts_dll_pos"] >> 16) + 1) & 0xFFFF)
            downs = sum(1 for before, after in zip(outputs, outputs[1:])
                        if after["sts_dll_pos"] >> 16 == ((before["sts_dll_pos"] >> 16) - 1) & 0xFFFF)
            pulses = sum(entry[2]["sts_dll_step"] for entry in trace)
            results.check("drift: DLL steps both ways and tracks", ups > 2 and downs > 2 and pulses == ups + downs
                          and abs(final - target) < 0.05,
                          f"({ups} advances, {downs} retards, position {final:.3f}, delay {target:.3f})")
        if scenario.name == "dropout":
            flags = [entry["shp_x_ok"] for entry in outputs if entry["shp_x_valid"]]
            first = flags.index(1)
            gap = flags[first:].index(0) + first
            length = flags[gap:].index(1)
            results.check("dropout: one missing symbol mutes 35 samples", length == 35,
                          f"(muted run {length} samples)")

    print(f"elapsed {time.time() - started:.1f} s")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
