#!/usr/bin/env python3
"""History port schedule of the decimation FIR, checked for every D and T.

Exits non-zero when a port carries two accesses in one cycle, a read meets
the write of its word, or a MAC operand is not available when it is used.
"""

import argparse
import sys

REGISTER_LAGS = 4
WORDS = 256


def read_port(mac, taps):
    if mac == 1:
        return (0, 1)
    if mac == 2:
        return (1, 1)
    return (1, 1) if taps % 2 else (0, 0)


def check(decim, taps, macs, samples, register_lags):
    errors = []
    usage = {}
    written = {}
    loaded = {}
    reads = 0
    warm = macs * taps + decim - (macs * taps) % decim

    for t in range(samples):
        rem = decim - 1 - t % decim

        # writes: word t//2 after its odd sample
        if t % 2 == 1:
            for copy in (0, 1):
                usage.setdefault((t + 1, copy, 0), []).append("write")
            written[t // 2] = t + 2

        for mac in range(1, macs):
            lag = mac * taps
            s = t - lag
            if lag <= register_lags:
                continue
            if rem <= taps and s >= 0 and s % 2 == 0:
                cycle = t + 1
                copy, port = read_port(mac, taps)
                usage.setdefault((cycle, copy, port), []).append(mac)
                word = s // 2
                if word not in written or cycle + 1 <= written[word]:
                    errors.append(f"t={t} mac={mac} reads word {word} before its write")
                loaded[mac] = (word, t)
                if t >= warm:
                    reads += 1
            if rem < taps and s >= 0:
                word, when = loaded.get(mac, (None, None))
                if word != s // 2 or when not in (t, t - 1):
                    errors.append(f"t={t} mac={mac} sample {s} not in its word register")

    for key, users in usage.items():
        if len(users) > 1:
            errors.append(f"cycle {key[0]} copy {key[1]} port {key[2]} used by {users}")

    peak = {}
    for (cycle, copy, port), users in usage.items():
        if users != ["write"]:
            peak[(copy, port)] = max(peak.get((copy, port), 0), 1)
    per_cycle = {}
    for (cycle, copy, port), users in usage.items():
        if users != ["write"]:
            per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
    most = max(per_cycle.values(), default=0)
    window = samples - warm
    return errors, most, reads / window, peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macs", type=int, default=4, choices=(3, 4))
    parser.add_argument("--register-lags", type=int, default=REGISTER_LAGS)
    parser.add_argument("--table", action="store_true")
    args = parser.parse_args()

    failures = 0
    worst_average = (0.0, None)
    worst_cycle = (0, None)
    for decim in range(4, 65):
        for taps in range(1, decim + 1):
            samples = 2 * args.macs * taps + 8 * decim
            errors, most, average, _ = check(decim, taps, args.macs, samples,
                                             args.register_lags)
            if errors:
                failures += 1
                if failures <= 5:
                    print(f"D={decim} T={taps}: {errors[0]}")
            if average > worst_average[0]:
                worst_average = (average, (decim, taps))
            if most > worst_cycle[0]:
                worst_cycle = (most, (decim, taps))

    if args.table:
        print("| taps T | history reads in one cycle | ports used |")
        print("|---|---|---|")
        for taps in range(1, 9):
            decim = max(4, taps)
            _, most, _, peak = check(decim, taps, args.macs, 16 * decim + 64,
                                     args.register_lags)
            ports = ", ".join(f"copy {c} port {p}" for c, p in sorted(peak))
            print(f"| {taps} | {most} | {ports or 'none'} |")

    print(f"macs per rail {args.macs}: most reads in one cycle {worst_cycle[0]} "
          f"(D, T = {worst_cycle[1]}), highest average {worst_average[0]:.3f} "
          f"(D, T = {worst_average[1]})")
    if failures:
        print(f"FAIL: {failures} of the (D, T) pairs break the schedule")
        return 1
    print("PASS: every (D, T) pair with 4 <= D <= 64 and 1 <= T <= D")
    return 0


if __name__ == "__main__":
    sys.exit(main())
