import re
from pathlib import Path

import numpy as np

from .irc import sat16

# the sizing parameter is read from the RTL package, so the model never disagrees with it
PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "dfe_pkg.sv"
MACS_PER_RAIL = int(re.search(r"MACS_PER_RAIL\s*=\s*(\d+)", PACKAGE.read_text())[1])
DECIM_MIN = 4
DECIM_MAX = 64
PROFILES = 4
PROFILE_ROWS = 64
COEF0_BASE = 0x1000
COEF1_BASE = 0x1400


def check_config(decim, taps, shift, macs=MACS_PER_RAIL):
    if not DECIM_MIN <= decim <= DECIM_MAX:
        raise ValueError(f"decimation {decim} outside {DECIM_MIN}..{DECIM_MAX}")
    if not 1 <= taps <= decim:
        raise ValueError(f"taps per MAC {taps} outside 1..{decim}")
    if not 0 <= shift <= 31:
        raise ValueError(f"FIR_SHIFT {shift} outside 0..31")
    if macs not in (3, 4):
        raise ValueError(f"MACS_PER_RAIL {macs} is not 3 or 4")


def fir(x, h, decim, taps, macs=MACS_PER_RAIL, shift=0):
    """Decimating FIR of one rail over one chirp.

    Returns one 16-bit value per complete block. Samples before the chirp
    read as zero and a partial block at the end gives nothing.
    """
    check_config(decim, taps, shift, macs)
    x = np.asarray(x, dtype=np.int64)
    h = np.asarray(h, dtype=np.int64)
    length = macs * taps
    if len(h) != length:
        raise ValueError(f"{len(h)} taps given, {length} expected")

    blocks = len(x) // decim
    if blocks == 0:
        return np.zeros(0, dtype=np.int64)
    history = np.concatenate([np.zeros(length, dtype=np.int64), x[:blocks * decim]])

    # MAC m takes taps m*T .. m*T+T-1, each against the sample j back from the block end
    acc = np.zeros(blocks, dtype=np.int64)
    last = length + decim - 1 + decim * np.arange(blocks)
    for mac in range(macs):
        for i in range(taps):
            j = mac * taps + i
            acc += h[j] * history[last - j]

    rounding = (1 << (shift - 1)) if shift else 0
    return sat16((acc + rounding) >> shift)


def block_ovld(ovld, decim):
    """One flag per complete block: either overload bit set in any of its words."""
    ovld = np.asarray(ovld, dtype=np.int64)
    blocks = len(ovld) // decim
    flags = (ovld[:blocks * decim] != 0).reshape(blocks, decim)
    return flags.any(axis=1).astype(np.int64)


def profile_rows(h, taps, macs=MACS_PER_RAIL):
    """Coefficient SRAM rows of one profile, as (u_coef0 words, u_coef1 words).

    Row i of u_coef0 is {h[T+i], h[i]} and row i of u_coef1 is
    {h[3T+i], h[2T+i]}. With three MACs the upper half of u_coef1 is zero.
    """
    h = [int(value) & 0xFFFF for value in h]
    if len(h) != macs * taps:
        raise ValueError(f"{len(h)} taps given, {macs * taps} expected")
    padded = h + [0] * ((4 - macs) * taps)
    coef0 = [(padded[taps + i] << 16) | padded[i] for i in range(taps)]
    coef1 = [(padded[3 * taps + i] << 16) | padded[2 * taps + i] for i in range(taps)]
    return coef0, coef1


def profile_writes(profile, h, taps, macs=MACS_PER_RAIL):
    """AHB writes (address, data) that load one profile."""
    coef0, coef1 = profile_rows(h, taps, macs)
    writes = []
    for i in range(taps):
        row = profile * PROFILE_ROWS + i
        writes.append((COEF0_BASE + 4 * row, coef0[i]))
        writes.append((COEF1_BASE + 4 * row, coef1[i]))
    return writes


def taps_from_rows(coef0, coef1, profile, taps, macs=MACS_PER_RAIL):
    """Taps that a chirp on this profile uses, read back from the SRAM images.

    coef0 and coef1 map row to word. A missing row raises KeyError, because
    its content after power-up is unknown.
    """
    h = [0] * (macs * taps)
    for i in range(taps):
        row = profile * PROFILE_ROWS + i
        low0, high0 = coef0[row] & 0xFFFF, coef0[row] >> 16
        h[i] = low0
        h[taps + i] = high0
        low1, high1 = coef1[row] & 0xFFFF, coef1[row] >> 16
        h[2 * taps + i] = low1
        if macs == 4:
            h[3 * taps + i] = high1
    return np.array([value - 0x10000 if value & 0x8000 else value for value in h], dtype=np.int64)
