#!/usr/bin/env python3
# Cancellation depth on the simulated link

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import link
import tpcc


CTRL_BITS = {"dll_en": 1, "car_en": 2, "rls_en": 3}


def parse_pairs(pairs):
    values = {}
    for pair in pairs:
        key, _, text = pair.partition("=")
        for kind in (lambda value: int(value, 0), float, str):
            try:
                values[key] = kind(text)
                break
            except ValueError:
                continue
    return values


def full_rate(samples):
    return [(2 * n, word) for n, word in enumerate(samples)]


def steady_beats(beats, cycles_per_beat):
    return [(cycles_per_beat * b, word) for b, word in enumerate(beats)]


def simulate(config, settings, progress=50_000, nterms=6, basis=None, late=None):
    stream = link.Link(config)
    top = tpcc.Tpcc(nterms=nterms)
    late = late or {}
    start_settings = dict(settings)
    for key in late:
        start_settings[key] = 0
    writes = link.ring_writes(stream, start_settings, top.rls_min_interval)
    tpcc.start(top, [(address, data) for address, data, _ in writes])
    ctrl = writes[-1][1]
    switches = {}
    for key, sample in sorted(late.items(), key=lambda item: item[1]):
        ctrl |= settings[key] << CTRL_BITS[key]
        switches[2 * sample] = ctrl

    # Keep every basis vector when the least-squares floor is wanted, and
    # switch loops on late when asked
    def trace(cycle, unit, ports):
        kernel = unit.u_mpk.outputs()
        if basis is not None and unit.slot_ph == 1 and kernel["mpk_phi_valid"]:
            basis.append((kernel["mpk_ok"], kernel["mpk_phi"]))
        if cycle in switches:
            unit.write(tpcc.REG_CTRL, switches[cycle])

    symbols = stream.symbols(config.samples // 2 + 64)
    rx = full_rate(stream.rx_words())
    sym = steady_beats(link.pack_beats(symbols), 32)
    result = tpcc.run(top, rx, sym, 2 * config.samples + 200, progress=progress, trace=trace)

    cancelled = np.array([complex(*link.unpack_sample(word)) for word in result["can"]])
    return stream, top, cancelled, result


def basis_floor(stream, basis, nterms, first):
    # Fit the own carrier, turned back by the link's carrier phase, on the
    # basis vectors that the kernel saw, with one set of weights
    rows = []
    index = []
    for n, (ok, word) in enumerate(basis[first:], start=first):
        if ok:
            index.append(n)
            rows.append([complex(link.signed16(word >> (32 * j)), link.signed16(word >> (32 * j + 16)))
                         for j in range(nterms)])
    matrix = np.array(rows)
    wanted = stream.own[index] * np.exp(-1j * stream.carrier_phase[index])
    weights = np.linalg.lstsq(matrix, wanted, rcond=None)[0]
    error = wanted - matrix @ weights
    return 10 * np.log10(np.mean(np.abs(wanted) ** 2) / np.mean(np.abs(error) ** 2))


def report(stream, top, cancelled, tail):
    count = len(cancelled)
    print("depth by tenth of the run:")
    for part in range(10):
        first = count * part // 10
        last = count * (part + 1) // 10
        print(f"  samples {first:7d} to {last:7d}: {link.depth_db(stream, cancelled, first, last):6.2f} dB")
    status = top.status()
    print(f"RLS updates {status['sts_rls_count']}, DLL position {status['sts_dll_pos']:#010x}, "
          f"carrier integrator {status['sts_car_integ']:#010x}")
    first = int(count * (1 - tail))
    depth = link.depth_db(stream, cancelled, first, count)
    print(f"cancellation depth {depth:.2f} dB over samples {first} to {count}")
    return depth


def main():
    parser = argparse.ArgumentParser(description="Run the model on the simulated link.")
    parser.add_argument("--samples", type=int, default=200_000)
    parser.add_argument("--tail", type=float, default=0.25, help="fraction of the run measured")
    parser.add_argument("--set", nargs="*", default=[], help="block settings, KEY=VALUE")
    parser.add_argument("--link", nargs="*", default=[], help="link parameters, KEY=VALUE")
    parser.add_argument("--offset", type=float, default=0.3, help="link lag past the aligned lag, samples")
    parser.add_argument("--fit", action="store_true", help="also print the least-squares floor of the basis")
    parser.add_argument("--dll-from", type=int, default=0, help="set CTRL.DLL_EN only at this sample")
    parser.add_argument("--rls-from", type=int, default=0, help="set CTRL.RLS_EN only at this sample")
    parser.add_argument("--nterms", type=int, default=6, choices=(6, 8, 10),
                        help="basis terms, 6 as in tpcc")
    args = parser.parse_args()

    settings = dict(link.SETTINGS)
    settings.update(parse_pairs(args.set))
    options = parse_pairs(args.link)
    config = link.LinkConfig(samples=args.samples, **options)
    if "lag" not in options:
        config.lag = 2 * settings["delay"] + link.ALIGNMENT + args.offset

    print(f"link: {config.samples} samples of {config.modulation}, lag {config.lag:.2f} samples, "
          f"NTERMS {args.nterms}")
    print("settings: " + ", ".join(f"{key} {value}" for key, value in settings.items()))
    started = time.time()
    basis = [] if args.fit else None
    late = {}
    if args.dll_from:
        late["dll_en"] = args.dll_from
    if args.rls_from:
        late["rls_en"] = args.rls_from
    stream, top, cancelled, _ = simulate(config, settings, nterms=args.nterms, basis=basis, late=late)
    print(f"simulated in {time.time() - started:.0f} s, clipped samples {stream.clipped()}")
    report(stream, top, cancelled, args.tail)
    if args.fit:
        first = int(len(basis) * (1 - args.tail))
        floor = basis_floor(stream, basis, top.nterms, first)
        print(f"least-squares floor of the basis {floor:.2f} dB over the same samples")


if __name__ == "__main__":
    main()
