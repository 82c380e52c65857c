#!/usr/bin/env python3
# Symbol window unit test

import argparse
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import symwin  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "symwin")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODEL = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")

MASK_SYMBOLS = (1 << 31) - 1
BEAT_PERIOD = 32


class Source:
    """Offers beats on sym_* and holds each one until it is accepted."""

    def __init__(self, rng, pattern):
        self.rng = rng
        self.pattern = pattern
        self.valid = 0
        self.data = 0

    def inputs(self, cycle):
        if not self.valid and self.pattern(cycle, self.rng):
            self.valid = 1
            self.data = self.rng.getrandbits(32)
        return self.valid, self.data

    def accepted(self):
        self.valid = 0


class Reader:
    """Stands in for the shaper: samples per slot and symbol takes."""

    def __init__(self, rng, sample_pattern, jitter):
        self.rng = rng
        self.sample_pattern = sample_pattern
        self.jitter = jitter
        self.running = 0
        self.position = 0
        self.pending = 0
        self.smp_valid = 0
        self.take = 0

    def next_slot(self, slot, enable):
        # Follow the enable at the slot edge like the shaper does
        if enable and not self.running:
            self.position = 0
            self.pending = 0
        self.running = enable
        self.smp_valid = 1 if self.sample_pattern(slot, self.rng) else 0
        if self.running and self.smp_valid:
            step = 1
            if self.jitter and self.rng.random() < self.jitter:
                step = self.rng.choice((0, 2))
            before = self.position // 2
            self.position += step
            self.pending += self.position // 2 - before
        self.take = 0
        if self.running and self.pending:
            self.take = 1
            self.pending -= 1


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.notes = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            self.notes.append(message)


def quiet_sram_model():
    """Copy the kit's SRAM model with its access messages off.

    The synthesis tools refuse a VERBOSE override on the macro instance and
    Verilator takes no defparam below a generate loop, so the copy in the
    build folder carries the changed default instead.
    """
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    quiet = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    if quiet == text:
        print("the SRAM model has no VERBOSE default to change")
        sys.exit(1)
    path = os.path.join(BUILD, "sram_quiet.v")
    with open(path, "w") as handle:
        handle.write(quiet)
    return path


def build():
    """Build the harness once with the kit's SRAM and clock gate models."""
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "obj", "Vtb_symwin")
    sources = [
        os.path.join(HERE, "tb_symwin.sv"),
        os.path.join(ROOT, "rtl", "tpcc_symwin.sv"),
        os.path.join(ROOT, "rtl", "tpcc_sram.sv"),
        os.path.join(ROOT, "rtl", "tpcc_clkgate.sv"),
        quiet_sram_model(),
        os.path.join(CELL_MODELS, "primitives.v"),
        os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"),
    ]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "tb_symwin", "-j", "4",
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "Vtb_symwin"] + sources
    print("building the harness in", os.path.relpath(BUILD, ROOT), flush=True)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("harness build failed, see", os.path.join(BUILD, "build.log"))
        print("0 passed, 1 failed")
        sys.exit(1)
    return binary


def run_model(name, cycles, source, reader, enable_at, delay_at, reset_at, checks, expect_valid_after=None):
    """Run the model with the reactive stimulus and check it against the stream."""
    model = symwin.TpccSymwin()
    lines = []
    symbols = bytearray()
    samples = 0
    running = 0
    read_index = 0
    took = 0
    takes = 0
    valid_takes = 0
    wrong = 0
    invalid_late = 0
    fill_peak = -(1 << 40)
    over_limit = 0
    accepted = 0
    first_accept = None
    ready_errors = 0
    late_after_reset = 0
    released = 0
    slot_ph = 0
    slot = 0

    for cycle in range(cycles):
        enable = enable_at(cycle)
        delay = delay_at(cycle)
        tvalid, tdata = source.inputs(cycle)

        # Hold the unit in reset: registers clear, the SRAM keeps its words
        if reset_at(cycle):
            model.reset()
            q = dict(model.outputs(), win_sym_tready=0)
            lines.append("1 0 %x %x 0 %x %x 0 %x %x %x %x %x %x %x" % (
                enable, delay, tdata, tvalid, q["win_sym_tready"], q["win_sym"], q["win_sym_ok"],
                q["sts_in_range"], q["sts_fill"], q["sts_muted"], q["sts_samples"]))
            symbols = bytearray()
            samples = 0
            running = 0
            reader.running = 0
            reader.pending = 0
            reader.smp_valid = 0
            reader.take = 0
            slot_ph = 0
            released = cycle + 1
            continue

        if slot_ph == 0:
            reader.next_slot(slot, running)
            slot += 1
        q = model.outputs()

        # Check each take against the accepted stream
        if slot_ph == 1 and running and reader.take:
            index = (read_index + took) & MASK_SYMBOLS
            takes += 1
            if q["win_sym_ok"]:
                valid_takes += 1
                if index >= len(symbols) or symbols[index] != q["win_sym"]:
                    wrong += 1
            elif expect_valid_after is not None and took >= expect_valid_after:
                invalid_late += 1
            took += 1

        # Ready must be high while the canceller is disabled, but for the
        # first cycle after a reset
        if not running and not q["win_sym_tready"] and cycle != released:
            ready_errors += 1

        inputs = {
            "scan_en": 0,
            "slot_ph": slot_ph,
            "cfg_enable": enable,
            "cfg_delay": delay,
            "smp_valid": reader.smp_valid,
            "sym_tdata": tdata,
            "sym_tvalid": tvalid,
            "shp_sym_take": reader.take,
        }
        lines.append("0 %x %x %x %x %x %x %x %x %x %x %x %x %x %x" % (
            slot_ph, enable, delay, reader.smp_valid, tdata, tvalid, reader.take,
            q["win_sym_tready"], q["win_sym"], q["win_sym_ok"], q["sts_in_range"],
            q["sts_fill"], q["sts_muted"], q["sts_samples"]))

        accepted = tvalid and q["win_sym_tready"]
        if accepted and first_accept is None:
            first_accept = cycle
        if released is not None and cycle > released and tvalid and len(symbols) == 0 and not accepted:
            late_after_reset += 1
        if accepted:
            for shift in range(0, 32, 4):
                symbols.append((tdata >> shift) & 15)
            source.accepted()

        # Follow the enable rule independently of the model
        if slot_ph == 1:
            if enable and not running:
                read_index = ((samples >> 1) - delay) & MASK_SYMBOLS
                took = 0
            running = enable
        if slot_ph == 0 and reader.smp_valid:
            samples += 1

        model.tick(inputs)
        slot_ph ^= 1

        if running:
            if model.read_index != (read_index + took) & MASK_SYMBOLS:
                checks.expect(False, "%s: model read index differs from the enable rule at cycle %d" % (name, cycle))
                running = 0
            fill = symwin.signed31(len(symbols) - (read_index + took))
            if not model.loaded:
                fill_peak = max(fill_peak, fill)
                if accepted and fill > symwin.FILL_MAX:
                    over_limit += 1

    checks.expect(wrong == 0, "%s: %d valid takes did not match the stream" % (name, wrong))
    checks.expect(over_limit == 0, "%s: fill passed %d by accepting in %d cycles" % (name, symwin.FILL_MAX, over_limit))
    checks.expect(ready_errors == 0, "%s: sym_tready low while idle in %d cycles" % (name, ready_errors))
    checks.expect(late_after_reset == 0, "%s: a beat waited %d cycles past the second cycle after the reset" % (name, late_after_reset))
    if expect_valid_after is not None:
        checks.expect(invalid_late == 0, "%s: %d takes not valid after warm-up" % (name, invalid_late))
    stats = {"first_accept": first_accept, "takes": takes, "valid": valid_takes,
             "fill_peak": fill_peak, "accepted": len(symbols) // 8}
    return lines, stats


def run_rtl(binary, name, lines, checks):
    path = os.path.join(BUILD, name + ".stim")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run([binary, "+stim=" + path], capture_output=True, text=True, cwd=BUILD)
    summary = [line for line in result.stdout.splitlines() if line.startswith("RESULT")]
    if not summary:
        checks.expect(False, "%s: harness ended without a result\n%s" % (name, result.stdout[-2000:]))
        return
    collisions = [line for line in result.stdout.splitlines() if "WARNING" in line]
    checks.expect(not collisions, "%s: a macro read and wrote one address in one cycle %d times" % (
        name, len(collisions)))
    fields = summary[-1].split()
    cycles = int(fields[2])
    errors = int(fields[4])
    checks.expect(cycles == len(lines), "%s: harness ran %d of %d cycles" % (name, cycles, len(lines)))
    checks.expect(errors == 0, "%s: RTL differs from the model in %d cycles\n%s" % (
        name, errors, "\n".join(result.stdout.splitlines()[:12])))


def every(period, offset=0):
    return lambda cycle, rng: cycle % period == offset


def scenarios():
    """Yield (name, cycles, stimulus maker, seed, expectations) for each scenario."""
    all_slots = lambda slot, rng: True  # noqa: E731

    def steady(delay):
        def make(rng):
            return (Source(rng, every(BEAT_PERIOD)), Reader(rng, all_slots, 0.0),
                    lambda c: 1 if c >= 1000 else 0, lambda c: delay)
        return make

    yield ("steady_delay200", 30000, steady(200), 1, {"valid_after": 24, "min_valid": 6000})
    yield ("steady_delay0", 20000, steady(0), 2, {"max_valid": 40})
    yield ("steady_delay24", 20000, steady(24), 3, {"valid_after": 24, "min_valid": 4000})

    # Beats at random times around the full rate, with the fill near the
    # lower limit, so that reads land on both sides of the write latency
    def low_edge(rng):
        return (Source(rng, lambda c, rng: rng.random() < 1.0 / BEAT_PERIOD), Reader(rng, all_slots, 0.02),
                lambda c: 1 if c >= 2000 else 0, lambda c: 14)
    yield ("low_edge", 40000, low_edge, 9, {"some_invalid": True, "min_valid": 3000})

    # Beats in bursts of 16 every 512 cycles, the full average rate
    def bursty(rng):
        return (Source(rng, lambda c, rng: c % 512 < 16), Reader(rng, all_slots, 0.0),
                lambda c: 1 if c >= 1200 else 0, lambda c: 300)
    yield ("bursty", 40000, bursty, 4, {"valid_after": 24, "min_valid": 9000})

    # Near the lower limit a pause lets the reader fetch words not yet written
    def pause_burst(rng):
        def pattern(cycle, rng):
            if 12000 <= cycle < 12600:
                return False
            if 12600 <= cycle < 12800:
                return True
            return cycle % BEAT_PERIOD == 0
        return (Source(rng, pattern), Reader(rng, all_slots, 0.0),
                lambda c: 1 if c >= 800 else 0, lambda c: 20)
    yield ("pause_burst", 24000, pause_burst, 5, {"some_invalid": True, "min_valid": 4000})

    # A source that holds sym_tvalid while the reader stalls
    def stalled(rng):
        def samples(slot, rng):
            return not (1500 <= slot < 9000)
        return (Source(rng, lambda c, rng: True), Reader(rng, samples, 0.0),
                lambda c: 1 if c >= 300 else 0, lambda c: 100)
    yield ("stalled_reader", 40000, stalled, 6, {"fill_at_limit": True, "first_cycle": True, "min_valid": 5000})

    # Delay at the top of the range, then past it so the source is held off
    def delay_top(rng):
        def enable(cycle):
            return 1 if (134000 <= cycle < 146000 or cycle >= 146100) else 0

        def delay(cycle):
            return 32700 if cycle < 146000 else 32767
        return (Source(rng, every(BEAT_PERIOD)), Reader(rng, all_slots, 0.0), enable, delay)
    yield ("delay_top", 160000, delay_top, 7, {"min_valid": 4000})

    # Enable rising in either phase, at odd and even sample counts, with DLL steps
    def enable_cycles(rng):
        windows = [(401, 2400), (2603, 5000), (5202, 7000), (7007, 9000), (9101, 9102), (9300, 14000)]

        def enable(cycle):
            return 1 if any(rise <= cycle < fall for rise, fall in windows) else 0

        def delay(cycle):
            return 50 + (cycle // 3000) * 7
        return (Source(rng, every(BEAT_PERIOD)), Reader(rng, lambda s, rng: rng.random() < 0.9, 0.05),
                enable, delay)
    yield ("enable_cycles", 14000, enable_cycles, 8, {"min_valid": 2000})

    # Core reset in mid-traffic while a beat is offered, then enable again
    def reset_mid(rng):
        return (Source(rng, every(BEAT_PERIOD)), Reader(rng, all_slots, 0.0),
                lambda c: 1 if (1000 <= c < 15008 or c >= 16001) else 0, lambda c: 200,
                lambda c: 15008 <= c < 15011)
    yield ("reset_mid", 30000, reset_mid, 10, {"min_valid": 6000})

    # Random beats, samples, steps, enables and delays
    def random_all(rng):
        toggles = sorted(rng.sample(range(500, 40000), 12))
        delays = [rng.choice((0, 5, 30, 100, 1000, 20000, 33000, 40000)) for _ in toggles]

        def enable(cycle):
            level = 0
            for edge in toggles:
                if cycle >= edge:
                    level ^= 1
            return level

        def delay(cycle):
            value = 0
            for edge, chosen in zip(toggles, delays):
                if cycle >= edge - 100:
                    value = chosen
            return value
        return (Source(rng, lambda c, rng: rng.random() < 0.04), Reader(rng, lambda s, rng: rng.random() < 0.8, 0.1),
                enable, delay)
    yield ("random_1", 40000, random_all, 11, {})
    yield ("random_2", 40000, random_all, 12, {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="run the scenarios whose names contain this text")
    parser.add_argument("--model-only", action="store_true", help="skip the RTL")
    args = parser.parse_args()

    started = time.time()
    binary = None if args.model_only else build()
    checks = Checks()
    for name, cycles, make, seed, expect in scenarios():
        if args.only and args.only not in name:
            continue
        rng = random.Random(seed)
        parts = make(rng)
        source, reader, enable_at, delay_at = parts[:4]
        reset_at = parts[4] if len(parts) > 4 else (lambda cycle: False)
        before = checks.failed
        lines, stats = run_model(name, cycles, source, reader, enable_at, delay_at, reset_at, checks,
                                 expect.get("valid_after"))
        if "min_valid" in expect:
            checks.expect(stats["valid"] >= expect["min_valid"], "%s: only %d valid takes" % (name, stats["valid"]))
        if "max_valid" in expect:
            checks.expect(stats["valid"] <= expect["max_valid"], "%s: %d valid takes" % (name, stats["valid"]))
        if expect.get("some_invalid"):
            checks.expect(stats["takes"] - stats["valid"] > 16, "%s: no words fetched before their write" % name)
        if expect.get("first_cycle"):
            checks.expect(stats["first_accept"] == 1,
                          "%s: first beat accepted in cycle %s, not in the second cycle after reset" % (name, stats["first_accept"]))
        if expect.get("fill_at_limit"):
            checks.expect(symwin.FILL_MAX - 8 < stats["fill_peak"] <= symwin.FILL_MAX,
                          "%s: fill peaked at %d" % (name, stats["fill_peak"]))
        if binary:
            run_rtl(binary, name, lines, checks)
        verdict = "ok" if checks.failed == before else "FAILED"
        print("%-16s %7d cycles, %5d beats, %6d takes, %6d valid, fill peak %6d: %s" % (
            name, cycles, stats["accepted"], stats["takes"], stats["valid"], stats["fill_peak"], verdict), flush=True)

    for note in checks.notes:
        print(note)
    print("took %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
