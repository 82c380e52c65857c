#!/usr/bin/env python3
# Reference model checks

import filecmp
import os
import random
import re
import sys
import tempfile
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors
import link
import tpcc

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    state = "pass" if condition else "FAIL"
    print(f"  {state}: {name}" + (f" ({detail})" if detail else ""), flush=True)


def rtl_localparams():
    path = os.path.join(ROOT, "rtl", "tpcc.sv")
    values = {}
    with open(path) as handle:
        for line in handle:
            default = re.match(r"\s*parameter\s+int\s+NTERMS\s*=\s*(\d+)", line)
            if default:
                values["NTERMS"] = int(default.group(1))
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                expression = match.group(2).replace("/", "//")
                values[match.group(1)] = eval(expression, {}, dict(values))
    return values


def configured(settings=None, link_config=None, settle=64):
    config = link_config or link.LinkConfig(samples=4000)
    stream = link.Link(config)
    values = dict(link.SETTINGS)
    values.update(settings or {})
    top = tpcc.Tpcc()
    writes = link.ring_writes(stream, values, top.rls_min_interval)
    tpcc.start(top, [(address, data) for address, data, _ in writes], settle=settle)
    return stream, top


def steady_sources(stream, samples):
    rx = [(2 * n, word) for n, word in enumerate(stream.rx_words()[:samples])]
    beats = link.pack_beats(stream.symbols(samples // 2 + 64))
    sym = [(32 * b, word) for b, word in enumerate(beats)]
    return rx, sym


def check_latencies():
    print("latencies against rtl/tpcc.sv")
    top = tpcc.Tpcc()
    rtl = rtl_localparams()
    for name, value in (("SHP_SLOTS", top.shp_slots), ("MPK_SLOTS", top.mpk_slots),
                        ("NCO_SLOTS", top.nco_slots), ("RD_SLOTS", top.rd_slots),
                        ("RX_SLOTS", top.rx_slots), ("BACK_SLOTS", top.back_slots),
                        ("RD_LAG", top.rd_lag), ("W2R_SLOTS", top.w2r_slots),
                        ("RLS_MIN_INTERVAL", top.rls_min_interval)):
        check(f"{name} = {value}", rtl.get(name) == value, f"RTL has {rtl.get(name)}")


def rtl_instances():
    with open(os.path.join(ROOT, "rtl", "tpcc.sv")) as handle:
        text = handle.read()
    pattern = re.compile(r"\b(tpcc_\w+)\s*(?:#\s*\((?:.*?)\)\s*)?(u_\w+)\s*\((.*?)\);", re.S)
    return {match.group(2): set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
            for match in pattern.finditer(text)}


def check_wiring():
    print("unit ports against the instances in rtl/tpcc.sv")
    top = tpcc.Tpcc()
    instances = rtl_instances()
    for name, ports in top.unit_inputs({}).items():
        unit = getattr(top, name)
        modelled = set(ports) | set(unit.outputs()) | {"clk", "rst_n"}
        connected = instances.get(name, set())
        missing = sorted(modelled - connected)
        extra = sorted(connected - modelled)
        detail = []
        if missing:
            detail.append("not connected in RTL: " + ", ".join(missing))
        if extra:
            detail.append("not in the model: " + ", ".join(extra))
        check(f"{name} ports", not missing and not extra, "; ".join(detail))


def check_registers():
    print("register file")
    top = tpcc.Tpcc()
    top.write(tpcc.REG_RLS_INTERVAL, 1)
    check("RLS_INTERVAL below the minimum reads the minimum",
          top.read_value(tpcc.REG_RLS_INTERVAL) == top.rls_min_interval)
    top.write(tpcc.REG_RLS_LAMBDA, 2)
    low = top.read_value(tpcc.REG_RLS_LAMBDA)
    top.write(tpcc.REG_RLS_LAMBDA, 15)
    check("RLS_LAMBDA clamps to 4 and 12", (low, top.read_value(tpcc.REG_RLS_LAMBDA)) == (4, 12))
    top.write(tpcc.REG_CONST + 5, 0x0ABC0123)
    point = (top.config()["cfg_const"] >> (24 * 5)) & 0xFFFFFF
    check("CONST5 lands in cfg_const point 5", point == 0xABC123, f"{point:06x}")
    top.write(tpcc.REG_CMD, 1)
    check("CMD P_RESET is a one-cycle pulse", top.config()["cfg_p_reset"] == 1)
    top.tick({})
    check("CMD reads as 0", top.config()["cfg_p_reset"] == 0 and top.read_value(tpcc.REG_CMD) == 0)


def check_sample_path():
    print("sample path with the canceller disabled")
    stream, top = configured({"enable": 0})
    rng = random.Random(5)
    rx = []
    cycle = 0
    for word in stream.rx_words()[:3000]:
        cycle += rng.choice((0, 1, 2, 2, 2, 5))
        rx.append((cycle, word))
    tready = []
    result = tpcc.run(top, rx, [], rx[-1][0] + 200,
                      trace=lambda cycle, unit, ports: tready.append(ports["rx_tready"]))
    check("rx_tready high in even cycles only",
          tready == [1 - cycle % 2 for cycle in range(len(tready))])
    check("every sample accepted", len(result["accepts"]) == len(rx))
    check("one cancelled sample per accepted sample", len(result["can"]) == len(rx))
    latencies = {raise_cycle - 1 - accept for accept, raise_cycle in zip(result["accepts"], result["raises"])}
    check("latency is one fixed number", len(latencies) == 1, f"{sorted(latencies)} cycles")
    check("cancelled equals received", result["can"] == [word for _, word in rx])
    gaps = [later - earlier for earlier, later in zip(result["raises"], result["raises"][1:])]
    check("can_tvalid never twice in one slot", min(gaps) >= 2)


def reference_error(fraction):
    # Hold the DLL at a fraction of a sample through the shaper model's own
    # position, since no register sets it, and compare shp_x with the link
    delay = 100
    config = link.LinkConfig(samples=3000, frequency=0.0, phase=0.0, distant_db=-80.0, snr_db=90.0)
    config.lag = 2 * delay + link.ALIGNMENT - fraction
    stream, top = configured({"dll_en": 0, "car_en": 0, "rls_en": 0, "delay": delay}, config)
    top.u_shp.mu = int(fraction * 2 ** 32)
    rx, sym = steady_sources(stream, 3000)
    samples = []

    def trace(cycle, unit, ports):
        shaper = unit.u_shp.outputs()
        if unit.slot_ph == 1 and shaper["shp_x_valid"]:
            word = shaper["shp_x"]
            value = complex(((word & 0x3FFF) ^ 0x2000) - 0x2000, (((word >> 14) & 0x3FFF) ^ 0x2000) - 0x2000)
            samples.append((shaper["shp_x_ok"], value))

    tpcc.run(top, rx, sym, 2 * 3000 + 100, trace=trace)
    index = np.array([n for n, (ok, _) in enumerate(samples) if ok])
    reference = np.array([samples[n][1] for n in index])
    waveform = link.Waveform(stream.points[stream.symbol_index], stream.first_symbol)
    ideal = waveform.at((index - config.lag) / 2)
    gain = np.vdot(ideal, reference) / np.vdot(ideal, ideal)
    error = 10 * np.log10(np.mean(np.abs(reference - gain * ideal) ** 2) / np.mean(np.abs(reference) ** 2))
    rms = np.sqrt(np.mean(np.abs(reference) ** 2))
    return error, rms


def check_alignment():
    print("reference alignment")
    error, rms = reference_error(0.0)
    check("shp_x follows the link at lag 2 DELAY + ALIGNMENT", error < -35, f"{error:.1f} dB")
    check("reference level near REFERENCE_RMS", abs(rms / link.REFERENCE_RMS - 1) < 0.1, f"{rms:.0f} LSB")
    for fraction in (0.1, 0.3, 0.5):
        error, _ = reference_error(fraction)
        check(f"shp_x with the DLL fraction at {fraction}", error < -25, f"{error:.1f} dB")


def check_idle_and_convergence():
    print("idle cycles before cycle 0, and convergence")
    config = link.LinkConfig(samples=12_000, phase=0.4)
    config.lag = 2 * link.SETTINGS["delay"] + link.ALIGNMENT + 0.3
    outputs = []
    for settle in (64, 250):
        stream, top = configured(link_config=config, settle=settle)
        rx, sym = steady_sources(stream, 12_000)
        outputs.append(tpcc.run(top, rx, sym, 2 * 12_000 + 100)["can"])
    check("outputs do not depend on the idle time", outputs[0] == outputs[1])
    cancelled = np.array([complex(*link.unpack_sample(word)) for word in outputs[0]])
    depth = link.depth_db(stream, cancelled, 9000, 12_000)
    check("depth after 9000 samples above 10 dB", depth > 10, f"{depth:.1f} dB")


def check_vectors():
    print("committed vectors against a regeneration")
    folder = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name in ("delay_max", "qpsk"):
            if not os.path.isdir(os.path.join(folder, name)):
                check(f"{name} is committed", False)
                continue
            gen_vectors.generate(name, os.path.join(scratch, name))
            files = sorted(os.listdir(os.path.join(folder, name)))
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name),
                                                       os.path.join(scratch, name), files, shallow=False)
            check(f"{name} regenerates identically", not mismatch and not errors,
                  ", ".join(mismatch + errors))


def main():
    started = time.time()
    check_latencies()
    check_wiring()
    check_registers()
    check_sample_path()
    check_alignment()
    check_idle_and_convergence()
    check_vectors()
    passed = sum(results)
    failed = len(results) - passed
    print(f"model checks took {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
