#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

import numpy as np

from dfe_model.cic import cic, unpack_rail
from dfe_model.est import Calibration
from dfe_model.fir import MACS_PER_RAIL, fir, profile_writes
from dfe_model.irc import irc, signed16
from dfe_model.plant import Loop, SlotStream
from dfe_model.stream import Program, Stream, tone_data
from dfe_model.words import (CAL_CFG, CAL_INDEX, CTRL, EST0_BASE, EST1_BASE, FIR_CFG, IRC_GAMMA,
                             IRC_PHI, PROFILE_EN, TAU_THR0, TAU_THR1, TAU_THR2, CalibrationTrack,
                             ctrl, est_lines, fir_cfg, stream_words, word_lines)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

STIM_LIMIT = 60000
FOLDER_LIMIT = 20 * 1024 * 1024

LEAD_IN = 200
TAIL = 400

# room the bench needs between a wait point and the next chirp or slot start
DRAIN_LINES = 64
LINES_PER_WRITE = 48
APPLY_LINES = 256
SLOT_TO_CHIRP = 200


def room(write_count):
    return DRAIN_LINES + write_count * LINES_PER_WRITE + APPLY_LINES


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.stream = Stream()
        self.program = Program()
        self.calibration = None
        self.macs = MACS_PER_RAIL
        self.facts = {}
        self.check = None
        self.stream.idle(LEAD_IN, self.rng)

    def setup(self, writes):
        self.program.writes(writes)

    def chirp(self, length, ovld_rate=0.0):
        self.stream.chirp_run(length, self.rng, ovld_rate)

    def gap(self, length, writes=()):
        writes = list(writes)
        if writes:
            length = max(length, room(len(writes)))
            self.program.wait(len(self.stream) + DRAIN_LINES)
            self.program.writes(writes)
        self.stream.idle(length, self.rng)

    def finish(self):
        self.stream.idle(TAIL, self.rng)
        arrays = self.stream.arrays()
        words, records, block = stream_words(arrays, self.program, self.macs, self.calibration)
        if block.refused:
            raise ValueError(f"{self.name}: writes into enabled profiles {block.refused}")
        check_room(self.name, self.stream, self.program)
        if len(self.stream) >= STIM_LIMIT:
            raise ValueError(f"{self.name}: {len(self.stream)} stim lines")
        if self.check is not None:
            self.check(self, words, records, block)
        return words, records, block


def check_room(name, stream, program):
    segments = stream.segments()
    for before, after in zip(segments, segments[1:]):
        if before.kind == "slot" and after.start - before.end < SLOT_TO_CHIRP:
            raise ValueError(f"{name}: {after.kind} at {after.start} too close to the slot before it")
    for line, writes in program.groups()[1:]:
        before = [segment for segment in segments if segment.start < line]
        after = [segment for segment in segments if segment.start >= line]
        if before and before[-1].end + DRAIN_LINES > line:
            raise ValueError(f"{name}: wait point {line} too close to the segment before it")
        if after and after[0].start - line < room(len(writes)) - DRAIN_LINES:
            raise ValueError(f"{name}: {len(writes)} writes at {line} leave too little room")


def random_taps(rng, count):
    return rng.integers(-32768, 32768, size=count, dtype=np.int64)


def choose_shift(h, decim, taps, gamma=0, phi=0, macs=MACS_PER_RAIL, limit=1e-3):
    """Smallest FIR_SHIFT at which random full-scale input saturates seldom."""
    rng = np.random.default_rng(1234)
    data = rng.integers(0, 1 << 32, size=4096, dtype=np.int64)
    x_i, x_q = irc(cic(unpack_rail(data, 0)), cic(unpack_rail(data, 1)), gamma, phi)
    for shift in range(32):
        out = np.concatenate([fir(x, h, decim, taps, macs, shift) for x in (x_i, x_q)])
        if np.mean((out == 32767) | (out == -32768)) <= limit:
            return shift
    raise ValueError("no FIR_SHIFT keeps the output in range")


def small_word(rng, low=200, high=1200):
    return int(rng.integers(low, high)) * int(rng.choice([-1, 1]))


def fir_case_config(rng, decim, taps, profiles, gamma, phi):
    taps_by_profile = {profile: random_taps(rng, MACS_PER_RAIL * taps) for profile in profiles}
    shift = max(choose_shift(h, decim, taps, gamma, phi) for h in taps_by_profile.values())
    return taps_by_profile, shift


def load_profiles(taps_by_profile, taps):
    writes = []
    for profile, h in taps_by_profile.items():
        writes += profile_writes(profile, h, taps)
    return writes


def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    decim, taps = 4, 4
    gamma, phi = small_word(rng), small_word(rng)
    h = random_taps(rng, MACS_PER_RAIL * taps)
    shift = choose_shift(h, decim, taps, gamma, phi)

    case.setup([(PROFILE_EN, 0)] + profile_writes(0, h, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)),
        (IRC_GAMMA, gamma), (IRC_PHI, phi),
        (CTRL, ctrl(profile_sel=0)),
        (PROFILE_EN, 0x1)])
    case.chirp(8000, ovld_rate=1e-3)
    case.gap(3000)
    case.chirp(2000, ovld_rate=1e-3)
    case.facts.update(decim=decim, taps=taps, shift=shift, gamma=gamma, phi=phi)
    return case


def case_chirps():
    case = Case("chirps", 202)
    rng = case.rng
    decim, taps = 8, 8
    gamma, phi = small_word(rng, 500, 3000), small_word(rng, 500, 3000)
    h = random_taps(rng, MACS_PER_RAIL * taps)
    shift = choose_shift(h, decim, taps, gamma, phi)

    case.setup([(PROFILE_EN, 0)] + profile_writes(1, h, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)),
        (IRC_GAMMA, gamma), (IRC_PHI, phi),
        (CTRL, ctrl(profile_sel=1)),
        (PROFILE_EN, 0x2)])
    end = LEAD_IN + 52000
    while len(case.stream) + 1200 + 200 <= end:
        case.chirp(int(rng.integers(200, 1201)), ovld_rate=5e-4)
        case.gap(int(rng.integers(40, 201)))
    case.gap(end - len(case.stream))
    case.facts.update(decim=decim, taps=taps, shift=shift, gamma=gamma, phi=phi)
    return case


def case_fir():
    case = Case("fir", 303)
    rng = case.rng
    gamma, phi = small_word(rng), small_word(rng)
    case.facts.update(gamma=gamma, phi=phi, steps=[])

    # D = T = 64 over three profiles
    decim, taps = 64, 64
    profiles, shift = fir_case_config(rng, decim, taps, (0, 1, 2), gamma, phi)
    case.setup([(PROFILE_EN, 0)] + load_profiles(profiles, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)),
        (IRC_GAMMA, gamma), (IRC_PHI, phi),
        (CTRL, ctrl(profile_sel=0)),
        (PROFILE_EN, 0x7)])
    case.facts["steps"].append((decim, taps, shift, "0, 1, 2, 0", "written"))
    case.chirp(int(rng.integers(600, 1100)), ovld_rate=1e-3)
    for profile in (1, 2, 0):
        case.gap(100, [(CTRL, ctrl(profile_sel=profile))])
        case.chirp(int(rng.integers(600, 1100)), ovld_rate=1e-3)

    # T = 1 reads the rows of profile 0 that were written for T = 64
    decim, taps = 64, 1
    shift = choose_shift(profiles[0][::64], decim, taps, gamma, phi)
    case.gap(100, [(FIR_CFG, fir_cfg(decim, taps, shift)), (CTRL, ctrl(profile_sel=0))])
    case.facts["steps"].append((decim, taps, shift, "0", "rows left from T = 64"))
    for _ in range(3):
        case.chirp(int(rng.integers(600, 1100)), ovld_rate=1e-3)
        case.gap(int(rng.integers(40, 200)))

    # D = T = 5, profiles 0 and 3 rewritten
    decim, taps = 5, 5
    profiles, shift = fir_case_config(rng, decim, taps, (0, 3), gamma, phi)
    case.gap(100, [(PROFILE_EN, 0x6)] + load_profiles(profiles, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)), (CTRL, ctrl(profile_sel=3)),
        (PROFILE_EN, 0xF)])
    case.facts["steps"].append((decim, taps, shift, "3, 0, 3", "written"))
    for profile in (3, 0, 3):
        case.gap(100, [(CTRL, ctrl(profile_sel=profile))])
        case.chirp(int(rng.integers(100, 400)), ovld_rate=1e-3)

    # D = 13, T = 7, profile 1 rewritten
    decim, taps = 13, 7
    profiles, shift = fir_case_config(rng, decim, taps, (1,), gamma, phi)
    case.gap(100, [(PROFILE_EN, 0xD)] + load_profiles(profiles, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)), (CTRL, ctrl(profile_sel=1)),
        (PROFILE_EN, 0xF)])
    case.facts["steps"].append((decim, taps, shift, "1", "written"))
    for _ in range(3):
        case.chirp(int(rng.integers(150, 500)), ovld_rate=1e-3)
        case.gap(int(rng.integers(40, 200)))
    return case


def case_profiles():
    case = Case("profiles", 404)
    rng = case.rng
    decim, taps = 16, 8
    gamma, phi = small_word(rng), small_word(rng)
    profiles, shift = fir_case_config(rng, decim, taps, (0, 1, 2, 3), gamma, phi)
    case.setup([(PROFILE_EN, 0)] + load_profiles(profiles, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)),
        (IRC_GAMMA, gamma), (IRC_PHI, phi),
        (CTRL, ctrl(profile_sel=0)),
        (PROFILE_EN, 0xF)])
    rewrite, _ = fir_case_config(rng, decim, taps, (1,), gamma, phi)

    # (writes before the chirp, selected profile, note)
    steps = [
        ([], 0, "profile 0"),
        ([(CTRL, ctrl(profile_sel=1))], 1, "profile 1"),
        ([(CTRL, ctrl(profile_sel=2))], 2, "profile 2"),
        ([(CTRL, ctrl(profile_sel=3))], 3, "profile 3"),
        ([(PROFILE_EN, 0xD), (CTRL, ctrl(profile_sel=1))], 1, "profile 1 disabled, no words"),
        ([(CTRL, ctrl(profile_sel=2))], 2, "profile 2 while profile 1 is disabled"),
        (load_profiles(rewrite, taps), 2, "profile 1 rewritten while disabled, chirp on profile 2"),
        ([(PROFILE_EN, 0xF), (CTRL, ctrl(profile_sel=1))], 1, "profile 1 enabled with its new taps"),
        ([(PROFILE_EN, 0x7), (CTRL, ctrl(profile_sel=3))], 3, "profile 3 disabled, no words"),
        ([(PROFILE_EN, 0xF)], 3, "profile 3 enabled again, old taps"),
        ([(PROFILE_EN, 0x0), (CTRL, ctrl(profile_sel=0))], 0, "every profile disabled, no words"),
        ([(PROFILE_EN, 0x1)], 0, "profile 0 enabled again"),
    ]
    for writes, _, _ in steps:
        case.gap(int(rng.integers(40, 200)), writes)
        case.chirp(int(rng.integers(200, 600)), ovld_rate=1e-3)
    case.facts.update(decim=decim, taps=taps, shift=shift, gamma=gamma, phi=phi,
                      steps=[note for _, _, note in steps])
    return case


def entry_writes(entry, pole, gain, image_gain, tau, state):
    def pair(low, high):
        return ((high & 0xFFFF) << 16) | (low & 0xFFFF)

    pole_tau = ((pole[1] & 0x3FF) << 22) | ((pole[0] & 0x3FF) << 12) | (tau & 0xFFF)
    return [(EST0_BASE + 8 * entry, pair(*gain)), (EST0_BASE + 8 * entry + 4, pair(*image_gain)),
            (EST1_BASE + 8 * entry, pole_tau), (EST1_BASE + 8 * entry + 4, pair(*state))]


def lowpass(count, cutoff):
    """Windowed-sinc taps with a DC gain of 2^15."""
    n = np.arange(count) - (count - 1) / 2
    taps = np.sinc(2 * cutoff * n) * np.hanning(count + 2)[1:-1]
    return np.round(taps / taps.sum() * 32768).astype(np.int64)


TONE_BIN = 76
TONE_WORDS = 256
TONE_SETTLE = 16


def image_ratio(words, chirp):
    """Image power against the tone in the words of one chirp, in dB."""
    values = [word.data for word in words if word.chirp == chirp][TONE_SETTLE:TONE_SETTLE + TONE_WORDS]
    if len(values) < TONE_WORDS:
        raise ValueError(f"chirp {chirp} has too few words for the image measurement")
    rail_i = np.array([signed16(value) for value in values], dtype=float)
    rail_q = np.array([signed16(value >> 16) for value in values], dtype=float)
    spectrum = np.fft.fft((rail_i + 1j * rail_q) * np.hanning(TONE_WORDS))
    wanted = abs(spectrum[TONE_BIN]) ** 2
    image = abs(spectrum[TONE_WORDS - TONE_BIN]) ** 2
    return 10 * np.log10(image / wanted)


CALIB_LOOP = dict(pole=complex(440, -52) / 512, loop_gain=2300 + 2000j, delay=2, tau=0.3,
                  q_gain_error=0.04, q_phase_error=0.03)
CALIB_START = dict(pole=(400, 0), gain=(9600, 8000), image_gain=(0, 0), tau=2048, state=(0, 0))
# An entry whose image gain is larger than its gain, selected after the calibration. Both of its
# IRC quotients have bit 16 set, bit 15 clear and bit 0 set, so gamma and phi saturate at
# 32767 and -32768 while a divider that lost bit 16 would give 1311 and -14855.
CALIB_SATURATED_ENTRY = 99
CALIB_SATURATED = dict(pole=(400, 0), gain=(9000, -3000), image_gain=(5500, 14100), tau=0x700,
                       state=(0, 0))


def case_calib():
    case = Case("calib", 505)
    case.calibration = CalibrationTrack(Calibration())
    decim, taps = 8, 8
    entry = 45
    cutoffs = (0.040, 0.045, 0.050, 0.055)
    profiles = {profile: lowpass(MACS_PER_RAIL * taps, cutoff) for profile, cutoff in enumerate(cutoffs)}
    thresholds = (0x200, 0x400, 0x600)

    case.setup(entry_writes(entry, **CALIB_START)
               + entry_writes(CALIB_SATURATED_ENTRY, **CALIB_SATURATED)
               + [(PROFILE_EN, 0)] + load_profiles(profiles, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, 15)),
        (IRC_GAMMA, 0), (IRC_PHI, 0),
        (CAL_CFG, 2 | (8 << 4) | (10 << 8) | (9 << 12)),
        (CAL_INDEX, entry),
        (TAU_THR0, thresholds[0]), (TAU_THR1, thresholds[1]), (TAU_THR2, thresholds[2]),
        (CTRL, ctrl(cal_en=1, irc_auto=1, profile_auto=1)),
        (PROFILE_EN, 0xF)])

    loop = Loop.with_mismatch(**CALIB_LOOP)
    slot = SlotStream(loop, 12288, seed=7)
    if slot.clipped:
        raise ValueError(f"calib: plant stream clipped {slot.clipped} samples")
    tone_length = decim * (TONE_SETTLE + TONE_WORDS + 8)
    frequency = TONE_BIN / (TONE_WORDS * decim)
    mismatch = dict(q_gain_error=CALIB_LOOP["q_gain_error"], q_phase_error=CALIB_LOOP["q_phase_error"])

    case.stream.append(tone_data(tone_length, frequency, 4.5, **mismatch), chirp=1)
    case.gap(400)
    case.stream.slot(slot.words)
    case.gap(600)
    case.stream.append(tone_data(tone_length, frequency, 4.5, phase=1.0, **mismatch), chirp=1)
    case.gap(200)
    case.stream.append(tone_data(tone_length, frequency, 4.5, phase=2.0, **mismatch), chirp=1)
    case.gap(200, [(CAL_INDEX, CALIB_SATURATED_ENTRY)])
    case.chirp(800)
    case.facts.update(decim=decim, taps=taps, entry=entry, thresholds=thresholds, loop=CALIB_LOOP,
                      start=CALIB_START, cutoffs=cutoffs)
    case.check = check_calib
    return case


def check_calib(case, words, records, block):
    before = image_ratio(words, 0)
    after = [image_ratio(words, chirp) for chirp in (1, 2)]
    case.facts.update(image_db=[round(before, 1)] + [round(value, 1) for value in after],
                      irc=[(record.config.gamma, record.config.phi) for record in records],
                      profile=[record.config.profile for record in records])
    if before < -35 or max(after) > before - 15:
        raise ValueError(f"calib: image {before:.1f} dB before and {after} dB after calibration")
    check_saturated_quotients(CALIB_SATURATED["gain"], CALIB_SATURATED["image_gain"])
    if len(records) != 4 or (records[3].config.gamma, records[3].config.phi) != (32767, -32768):
        raise ValueError("calib: the last chirp does not take the saturated IRC words of entry "
                         f"{CALIB_SATURATED_ENTRY}")


def check_saturated_quotients(gain, image_gain):
    """Both divider quotients of an entry lie in [65536, 98304) and are odd."""
    g_re, g_im = gain
    gc_re, gc_im = image_gain
    power = g_re * g_re + g_im * g_im
    for name, numerator in (("gamma", gc_re * g_re - gc_im * g_im), ("phi", gc_re * g_im + gc_im * g_re)):
        quotient = (abs(numerator) * 65536 + power // 2) // power
        if not (65536 <= quotient < 98304 and quotient % 2):
            raise ValueError(f"calib: the {name} quotient {quotient} of the saturated entry "
                             "does not have bits 16 and 0 set and bit 15 clear")


CAL_EVENT_ENTRIES = (3, 21, 46, 77, 127)


def case_cal_events():
    case = Case("cal_events", 606)
    rng = case.rng
    case.calibration = CalibrationTrack(Calibration())
    decim, taps = 8, 8
    gamma, phi = small_word(rng), small_word(rng)
    h = random_taps(rng, MACS_PER_RAIL * taps)
    shift = choose_shift(h, decim, taps, gamma, phi)

    starts = []
    writes = []
    for number, entry in enumerate(CAL_EVENT_ENTRIES):
        start = dict(pole=(380 + 10 * number, 5 * number), gain=(9000 + 300 * number, 7000 - 200 * number),
                     image_gain=(20 * number, -10 * number), tau=1500 + 100 * number, state=(0, 0))
        starts.append(start)
        writes += entry_writes(entry, **start)
    case.setup(writes + [(PROFILE_EN, 0)] + profile_writes(0, h, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)),
        (IRC_GAMMA, gamma), (IRC_PHI, phi),
        (CAL_CFG, 2 | (8 << 4) | (8 << 8) | (9 << 12)),
        (CAL_INDEX, CAL_EVENT_ENTRIES[0]),
        (TAU_THR0, 0x200), (TAU_THR1, 0x400), (TAU_THR2, 0x600),
        (CTRL, ctrl(cal_en=1, profile_sel=0)),
        (PROFILE_EN, 0x1)])

    slots = []
    for number, entry in enumerate(CAL_EVENT_ENTRIES):
        if number:
            case.gap(200, [(CAL_INDEX, entry)])
        loop = Loop.with_mismatch(pole=complex(430 + 5 * number, -40 - 6 * number) / 512,
                                  loop_gain=(2000 + 150 * number) + (1800 - 100 * number) * 1j,
                                  delay=2, tau=0.25 + 0.03 * number,
                                  q_gain_error=0.03, q_phase_error=0.02)
        slot = SlotStream(loop, 3072, seed=20 + number)
        if slot.clipped:
            raise ValueError(f"cal_events: plant stream of slot {number} clipped")
        start = len(case.stream)
        case.stream.slot(slot.words)
        slots.append((number, entry, start, len(case.stream) - 1))
        case.gap(300)
        case.chirp(int(rng.integers(400, 900)), ovld_rate=1e-3)
    case.facts.update(decim=decim, taps=taps, shift=shift, gamma=gamma, phi=phi, slots=slots)
    case.check = check_cal_events
    return case


def check_cal_events(case, words, records, block):
    for number, entry, _, _ in case.facts["slots"]:
        stored = [block.est0.get(2 * entry), block.est0.get(2 * entry + 1),
                  block.est1.get(2 * entry), block.est1.get(2 * entry + 1)]
        written = [data for address, data in case.program.entries
                   if address in (EST0_BASE + 8 * entry, EST0_BASE + 8 * entry + 4,
                                  EST1_BASE + 8 * entry, EST1_BASE + 8 * entry + 4)]
        if stored == written:
            raise ValueError(f"cal_events: slot {number} stored nothing into entry {entry}")


DATAPATH_CASES = {
    "workload": case_workload,
    "chirps": case_chirps,
    "fir": case_fir,
    "profiles": case_profiles,
}

CALIBRATION_CASES = {
    "calib": case_calib,
    "cal_events": case_cal_events,
}

ALL_CASES = dict(DATAPATH_CASES, **CALIBRATION_CASES)


def case_files(case, words, block):
    stim = case.stream.lines()
    files = {
        "len.hex": f"{len(stim):08x}\n",
        "stim.hex": "\n".join(stim) + "\n",
        "regs.hex": "\n".join(case.program.lines()) + "\n",
        "words.hex": "\n".join(word_lines(words)) + "\n",
    }
    if case.calibration is not None:
        files["est.hex"] = "\n".join(est_lines(block)) + "\n"
    return files


def build(name):
    case = ALL_CASES[name]()
    words, records, block = case.finish()
    return case, words, records, block


def write_case(case, words, block, log):
    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = case_files(case, words, block)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)

    size = sum(len(text) for text in files.values())
    log.write(f"{case.name}: {len(case.stream)} stim lines, {len(words)} words, "
              f"{len(case.program.entries)} register items, {size} bytes\n")


def main():
    parser = argparse.ArgumentParser(description="write the bench cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--log", default=str(ROOT / "build" / "model" / "gen_cases.log"))
    arguments = parser.parse_args()

    names = arguments.names or list(ALL_CASES)
    unknown = [name for name in names if name not in ALL_CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}")

    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as log:
        for name in names:
            case, words, records, block = build(name)
            write_case(case, words, block, log)
            for key, value in case.facts.items():
                log.write(f"  {key}: {value}\n")
            for record in records:
                log.write(f"  chirp {record.index}: lines {record.start}..{record.end - 1}, "
                          f"profile {record.config.profile}, D {record.config.decim}, "
                          f"T {record.config.taps}, {record.words} words\n")

    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    if total > FOLDER_LIMIT:
        raise SystemExit(f"tests/cases holds {total} bytes, above {FOLDER_LIMIT}")
    print(f"{len(names)} cases written, tests/cases holds {total} bytes")


if __name__ == "__main__":
    main()
