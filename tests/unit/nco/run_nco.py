#!/usr/bin/env python3
# Unit test of tpcc_nco against its model

import argparse
import cmath
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nco  # noqa: E402

SOURCES = ["rtl/tpcc_mpk_mul.sv", "rtl/tpcc_nco_sine.sv", "rtl/tpcc_nco_pdet.sv", "rtl/tpcc_nco.sv"]
HARNESS = "tests/unit/nco/tb_nco.sv"
OWN_RMS = 360
TURN = 1 << 32


def clip(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack(value_i, value_q, bits):
    mask = (1 << bits) - 1
    return (value_i & mask) | ((value_q & mask) << bits)


class Stimulus:
    """Cycle-by-cycle inputs of tpcc_nco, built slot by slot with the estimate behind its sample."""

    def __init__(self, rx_slots, seed):
        self.rx_slots = rx_slots
        self.lag = rx_slots - nco.NCO_SLOTS
        self.random = random.Random(seed)
        self.cycles = []
        self.cases = []
        self.config = {"enable": 1, "car_en": 0, "freq": 0, "kp": 6, "ki": 12}
        self.queue = [(0, 0, 0)] * self.lag
        self.sample = 0

    def slot(self, valid, rx, y, ok, reset=False):
        if reset:
            self.queue = [(0, 0, 0)] * self.lag
        self.queue.append((valid, y, ok))
        est_valid, est_y, est_ok = self.queue.pop(0)
        c = self.config
        for phase in (0, 1):
            self.cycles.append((1 if reset and phase == 0 else 0, phase, c["enable"], c["car_en"], c["freq"],
                                c["kp"], c["ki"], valid, rx, est_y, est_valid, est_ok))

    def link_sample(self, carrier, noise):
        own = complex(self.random.gauss(0, OWN_RMS / 1.4142), self.random.gauss(0, OWN_RMS / 1.4142))
        y = pack(clip(int(round(4 * own.real)), 16), clip(int(round(4 * own.imag)), 16), 16)
        seen = own * cmath.exp(1j * carrier) + complex(self.random.gauss(0, noise), self.random.gauss(0, noise))
        rx = pack(clip(int(round(seen.real)), 12), clip(int(round(seen.imag)), 12), 12)
        return rx, y

    def random_sample(self, extreme):
        pick = self.random
        if extreme:
            corners_y = [-32768, 32767, 0, -1, 16384]
            corners_rx = [-2048, 2047, 0, -1]
            return (pack(pick.choice(corners_rx), pick.choice(corners_rx), 12),
                    pack(pick.choice(corners_y), pick.choice(corners_y), 16))
        return pick.getrandbits(24), pack(pick.randint(-6000, 6000), pick.randint(-6000, 6000), 16)

    def case(self, name, slots, mode, valid_rate=1.0, ok_rate=1.0, shuffle_config=0, reset_at=-1,
             offset=0.0, noise=20.0):
        start = len(self.cycles)
        pick = self.random
        carrier = pick.uniform(0, 2 * math.pi)
        for index in range(slots):
            if shuffle_config and pick.random() < 1.0 / shuffle_config:
                self.config = {"enable": pick.choice([0, 1, 1]), "car_en": pick.choice([0, 1, 1]),
                               "freq": pick.getrandbits(32), "kp": pick.randint(0, 31),
                               "ki": pick.randint(0, 31)}
            valid = 1 if pick.random() < valid_rate else 0
            ok = valid if pick.random() < ok_rate else 0
            if mode == "link":
                rx, y = self.link_sample(carrier, noise)
            else:
                rx, y = self.random_sample(mode == "extreme")
            if valid:
                carrier += offset
                self.sample += 1
            self.slot(valid, rx, y, ok, reset=(index == reset_at))
        self.cases.append((name, start, len(self.cycles)))


def run_model(stimulus):
    model = nco.TpccNco(rx_slots=stimulus.rx_slots)
    expected = []
    for cycle in stimulus.cycles:
        reset, phase, enable, car_en, freq, kp, ki, valid, rx, y, est_valid, est_ok = cycle
        q = model.outputs()
        expected.append((q["nco_can_tdata"], q["nco_can_tvalid"], q["nco_rd"], q["nco_rd_valid"],
                         q["nco_rd_ok"], q["sts_car_integ"]))
        if reset:
            model.reset()
            continue
        model.tick({"slot_ph": phase, "cfg_enable": enable, "cfg_car_en": car_en, "cfg_car_freq": freq,
                    "cfg_car_kp": kp, "cfg_car_ki": ki, "smp_valid": valid, "smp_data": rx,
                    "mpk_y": y, "mpk_valid": est_valid, "mpk_ok": est_ok})
    return expected


def build(rx_slots, workdir, sources, tag):
    folder = os.path.join(workdir, f"obj_{tag}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               f"-GRX_SLOTS={rx_slots}", "--top-module", "tb_nco", "-Mdir", folder, "-o", "tb_nco"]
    command += sources + [os.path.join(ROOT, HARNESS)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError("verilator build failed")
    return os.path.join(folder, "tb_nco")


def simulate(binary, stimulus, workdir, tag):
    stimulus_file = os.path.join(workdir, f"{tag}_stimulus.txt")
    response_file = os.path.join(workdir, f"{tag}_response.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in stimulus.cycles:
            handle.write(" ".join(f"{field:x}" for field in cycle) + "\n")
    result = subprocess.run([binary, f"+stimulus={stimulus_file}", f"+response={response_file}"],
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
            print(f"  {name}: first mismatch in cycle {cycle}")
            print(f"    model (can valid rd valid ok integ): {format_outputs(expected[cycle])}")
            print(f"    rtl   (can valid rd valid ok integ): {format_outputs(got)}")
            return False
    return True


def format_outputs(values):
    if values is None:
        return "missing"
    return " ".join(f"{value:x}" for value in values)


def lock_check(stimulus, expected, start, end, offset):
    """The loop must pull in: residual near the noise floor, integrator near the offset."""
    residual = []
    for cycle in range(start + (end - start) // 2, end):
        can, can_valid = expected[cycle][0], expected[cycle][1]
        if can_valid:
            residual.append(abs(complex(nco.signed(can, 12), nco.signed(can >> 12, 12))) ** 2)
    depth = 10 * math.log10(OWN_RMS ** 2 / (sum(residual) / len(residual)))
    integ = nco.signed(expected[end - 1][5], 32)
    wanted = offset / (2 * math.pi) * TURN
    error = abs(integ - wanted) / abs(wanted)
    print(f"    locked: own carrier {depth:.1f} dB above the residual, integrator {integ} "
          f"for an offset of {wanted:.0f} ({100 * error:.1f} % off)")
    return depth > 20 and error < 0.05


def longer_loop_sources(workdir):
    """Copy the RTL with two extra slots between the phase detector and the loop filter."""
    with open(os.path.join(ROOT, "rtl/tpcc_nco.sv")) as handle:
        text = handle.read()
    text, count = re.subn(r"pd_fire <= res_fire;",
                          "pd_late <= {pd_late[0], res_fire};\n      pd_fire <= pd_late[1];", text)
    text = text.replace("  logic                pd_fire;\n", "  logic                pd_fire;\n  logic [1:0]          pd_late;\n")
    if count != 1:
        raise RuntimeError("cannot find the loop filter enable to lengthen")
    path = os.path.join(workdir, "tpcc_nco_longer.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return [os.path.join(ROOT, source) for source in SOURCES[:-1]] + [path]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "unit", "kernel", "nco"))
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args(argv)
    os.makedirs(args.workdir, exist_ok=True)
    passed = 0
    failed = 0
    offset = 2 * math.pi * 10e3 / 37.5e6

    for rx_slots in (6, 20):
        started = time.time()
        print(f"building tpcc_nco with RX_SLOTS={rx_slots}", flush=True)
        binary = build(rx_slots, args.workdir, [os.path.join(ROOT, source) for source in SOURCES], f"rx{rx_slots}")

        stimulus = Stimulus(rx_slots, args.seed + rx_slots)
        locks = []
        if rx_slots == 6:
            stimulus.config.update({"car_en": 0, "freq": 0x01234567})
            stimulus.case("open-loop rotation", 1500, "random")
            stimulus.config.update({"car_en": 1, "freq": 0, "kp": 6, "ki": 12})
            stimulus.case("carrier lock at 10 kHz", 8000, "link", offset=offset)
            locks.append(stimulus.cases[-1])
            stimulus.case("gains and enables", 4000, "random", valid_rate=0.9, ok_rate=0.9, shuffle_config=50)
            stimulus.case("saturation corners", 1500, "extreme", valid_rate=0.9, ok_rate=0.9, shuffle_config=100)
            stimulus.config.update({"enable": 1, "car_en": 1, "kp": 5, "ki": 11})
            stimulus.case("gaps and muted samples", 3000, "link", valid_rate=0.4, ok_rate=0.7, offset=offset)
            stimulus.case("reset in traffic", 1000, "link", valid_rate=0.9, reset_at=500, offset=offset)
        else:
            stimulus.config.update({"enable": 1, "car_en": 1, "freq": 0, "kp": 6, "ki": 12})
            stimulus.case("carrier lock, RX_SLOTS=20", 8000, "link", offset=offset)
            locks.append(stimulus.cases[-1])

        print(f"  running the model over {len(stimulus.cycles)} cycles", flush=True)
        expected = run_model(stimulus)
        print("  running the RTL", flush=True)
        seen, log, code = simulate(binary, stimulus, args.workdir, f"rx{rx_slots}")
        clean = code == 0 and "Assertion failed" not in log and "%Error" not in log
        print(f"  {'PASS' if clean else 'FAIL'} simulation free of assertion errors", flush=True)
        if not clean:
            print(log)
        passed += clean
        failed += not clean

        for name, start, end in stimulus.cases:
            ok = compare(name, expected, seen, start, end)
            print(f"  {'PASS' if ok else 'FAIL'} {name} ({(end - start) // 2} slots)", flush=True)
            passed += ok
            failed += not ok
            if (name, start, end) in locks:
                ok = lock_check(stimulus, expected, start, end, offset)
                print(f"  {'PASS' if ok else 'FAIL'} carrier loop pull-in", flush=True)
                passed += ok
                failed += not ok
        print(f"  RX_SLOTS={rx_slots} took {time.time() - started:.1f} s", flush=True)

    # The budget assertion must catch a loop made four cycles longer
    print("building tpcc_nco with a carrier loop four cycles longer", flush=True)
    binary = build(6, args.workdir, longer_loop_sources(args.workdir), "longer")
    stimulus = Stimulus(6, args.seed)
    stimulus.config.update({"car_en": 1, "kp": 6, "ki": 12})
    stimulus.case("longer loop", 300, "link", offset=offset)
    seen, log, code = simulate(binary, stimulus, args.workdir, "longer")
    ok = "carrier loop longer than 8 cycles" in log
    print(f"  {'PASS' if ok else 'FAIL'} budget assertion fires on the longer loop", flush=True)
    passed += ok
    failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
