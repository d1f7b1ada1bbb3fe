#!/usr/bin/env python3
"""Stimulus and expected words for the signal path unit testbench."""

import argparse
import os
import random

CIC_TAPS = [1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def cic(words, rail):
    samples = []
    for word in words:
        for j in range(4):
            samples.append(signed(word >> (16 * rail + 4 * j), 4))
    out = []
    for n in range(len(words)):
        total = 0
        for k, h in enumerate(CIC_TAPS):
            index = 4 * n + 3 - k
            if index >= 0:
                total += h * samples[index]
        out.append(total)
    return out


def irc(y_i, y_q, gamma, phi):
    x_i = [16 * v for v in y_i]
    x_q = [sat16((q * (32768 + gamma) + i * phi + 1024) >> 11) for i, q in zip(y_i, y_q)]
    return x_i, x_q


def fir(x, taps_h, decim, shift):
    out = []
    rounding = 1 << (shift - 1) if shift else 0
    for k in range(len(x) // decim):
        acc = 0
        for j, h in enumerate(taps_h):
            index = k * decim + decim - 1 - j
            if index >= 0:
                acc += h * x[index]
        out.append(sat16((acc + rounding) >> shift))
    return out


def profile_taps(coef0, coef1, profile, taps, macs):
    h = [0] * (macs * taps)
    for i in range(taps):
        row0 = coef0[profile * 64 + i]
        row1 = coef1[profile * 64 + i]
        h[i] = signed(row0, 16)
        h[taps + i] = signed(row0 >> 16, 16)
        h[2 * taps + i] = signed(row1, 16)
        if macs == 4:
            h[3 * taps + i] = signed(row1 >> 16, 16)
    return h


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macs", type=int, default=4, choices=(3, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--random-chirps", type=int, default=0)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    macs = args.macs
    os.makedirs(args.out, exist_ok=True)

    coef0 = [rng.getrandbits(32) for _ in range(256)]
    coef1 = [rng.getrandbits(32) for _ in range(256)]

    # chirps: (D, T, blocks, extra samples, gap before, slot before)
    plan = [
        (4, 1, 6, 0, 3, 0),
        (4, 4, 8, 2, 1, 0),
        (16, 1, 4, 5, 1, 0),
        (16, 4, 5, 15, 2, 6),
        (16, 16, 6, 0, 1, 0),
        (64, 1, 2, 3, 4, 0),
        (64, 4, 3, 63, 1, 9),
        (64, 64, 5, 10, 1, 0),
        (4, 4, 3, 1, 0, 5),
        (16, 16, 4, 7, 1, 0),
        (64, 64, 2, 0, 2, 0),
        (5, 4, 9, 3, 1, 0),
        (7, 6, 9, 0, 1, 0),
        (9, 3, 7, 2, 3, 0),
        (33, 32, 3, 0, 1, 0),
        (4, 2, 10, 0, 1, 0),
        (64, 64, 5, 0, 1, 0),
        (16, 4, 6, 0, 1, 0),
    ]

    for _ in range(args.random_chirps):
        decim = rng.randint(4, 64)
        taps = rng.randint(1, decim)
        blocks = rng.randint(1, 4)
        # the configuration changes with every chirp, so a chirp must outlast its latch points
        extra = max(rng.randrange(decim), 10 - blocks * decim)
        plan.append((decim, taps, blocks, extra, rng.randint(1, 3), rng.choice([0, 0, 3])))

    # a reset of three cycles in mid-chirp ends that chirp's words
    resets = {16: 158}

    stim = []
    configs = []
    summary = []
    words = []

    def push(chirp, cal, ovld, data, index, reset=0):
        stim.append((reset << 44) | (index << 36) | (ovld << 34) | (chirp << 33) | (cal << 32) | data)

    for _ in range(12):
        push(0, 0, 0, 0, 0)

    for number, (decim, taps, blocks, extra, gap, slot) in enumerate(plan):
        shift = rng.choice([0, 1, 15, 16, 18, 20, 31])
        auto = rng.random() < 0.3
        profile_sel = rng.randrange(4)
        profile_est = rng.randrange(4)
        profile = profile_est if auto else profile_sel
        enable = rng.getrandbits(4) | (1 << profile)
        if number in (3, 9):
            enable &= ~(1 << profile)
        irc_auto = rng.random() < 0.5
        cfg_gamma = signed(rng.getrandbits(16), 16)
        cfg_phi = signed(rng.getrandbits(16), 16)
        est_gamma = signed(rng.getrandbits(16), 16)
        est_phi = signed(rng.getrandbits(16), 16)
        gamma, phi = (est_gamma, est_phi) if irc_auto else (cfg_gamma, cfg_phi)

        line = decim | (taps << 8) | (shift << 16) | (int(auto) << 24) | (profile_sel << 28)
        line |= (enable << 32) | (profile_est << 40) | (int(irc_auto) << 44)
        line |= ((cfg_gamma & 0xffff) << 48) | ((cfg_phi & 0xffff) << 64)
        line |= ((est_gamma & 0xffff) << 80) | ((est_phi & 0xffff) << 96)
        configs.append(line)

        # the configuration index changes while the bus is idle before the chirp
        for _ in range(gap):
            push(0, 0, 0, rng.getrandbits(32), number)
        for _ in range(slot):
            push(0, 1, rng.getrandbits(2), rng.getrandbits(32), number)

        count = blocks * decim + extra
        summary.append(f"chirp {number}: D {decim} T {taps} samples {count} gap {gap} slot {slot} "
                       f"shift {shift} first word {len(words)} first line {len(stim)}")
        data = [rng.getrandbits(32) for _ in range(count)]
        if number == 12:
            # full-scale runs drive the IRC into saturation
            data = [0x77777777 if (n // 24) % 2 else 0x88888888 for n in range(count)]
        ovld = [rng.getrandbits(2) if rng.random() < 0.05 else 0 for _ in range(count)]
        reset_at = resets.get(number, count + 100)
        for n, (word, flags) in enumerate(zip(data, ovld)):
            push(1, rng.getrandbits(1), flags, word, number, int(reset_at <= n < reset_at + 3))

        y_i = cic(data, 0)
        y_q = cic(data, 1)
        x_i, x_q = irc(y_i, y_q, gamma, phi)
        h = profile_taps(coef0, coef1, profile, taps, macs)
        out_i = fir(x_i, h, decim, shift)
        out_q = fir(x_q, h, decim, shift)
        skip = not (enable >> profile) & 1
        for k, (word_i, word_q) in enumerate(zip(out_i, out_q)):
            if k * decim + decim - 1 + 20 > reset_at:
                break
            block_ovld = int(any(ovld[k * decim:(k + 1) * decim]))
            value = 0 if skip else ((word_q & 0xffff) << 16) | (word_i & 0xffff)
            words.append(value | (block_ovld << 32) | (int(k == 0) << 33) | (int(skip) << 34))

    for _ in range(40):
        push(0, 0, 0, 0, len(plan) - 1)

    with open(os.path.join(args.out, "stim.hex"), "w") as f:
        f.writelines(f"{line:012x}\n" for line in stim)
    with open(os.path.join(args.out, "config.hex"), "w") as f:
        f.writelines(f"{line:032x}\n" for line in configs)
    with open(os.path.join(args.out, "coef0.hex"), "w") as f:
        f.writelines(f"{row:08x}\n" for row in coef0)
    with open(os.path.join(args.out, "coef1.hex"), "w") as f:
        f.writelines(f"{row:08x}\n" for row in coef1)
    with open(os.path.join(args.out, "words.hex"), "w") as f:
        f.writelines(f"{line:010x}\n" for line in words)
    with open(os.path.join(args.out, "chirps.txt"), "w") as f:
        f.writelines(line + "\n" for line in summary)
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.write(f"{len(stim):08x}\n{len(words):08x}\n{len(configs):08x}\n")
    print(f"{len(stim)} cycles, {len(words)} words, {len(plan)} chirps")


if __name__ == "__main__":
    main()
