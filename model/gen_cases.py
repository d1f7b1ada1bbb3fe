#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dfe_model.cic import cic, unpack_rail  # noqa: E402
from dfe_model.fir import MACS_PER_RAIL, fir, profile_writes  # noqa: E402
from dfe_model.irc import irc  # noqa: E402
from dfe_model.stream import Program, Stream  # noqa: E402
from dfe_model.words import (CTRL, FIR_CFG, IRC_GAMMA, IRC_PHI, PROFILE_EN, ctrl, est_lines,  # noqa: E402
                             fir_cfg, stream_words, word_lines)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

STIM_LIMIT = 60000
FOLDER_LIMIT = 20 * 1024 * 1024

# room the bench needs between a wait point and the next chirp or slot start
LEAD_IN = 200
TAIL = 400
DRAIN_LINES = 64
LINES_PER_WRITE = 48
APPLY_LINES = 256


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
        return words, records, block


def check_room(name, stream, program):
    segments = stream.segments()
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


DATAPATH_CASES = {
    "workload": case_workload,
    "chirps": case_chirps,
    "fir": case_fir,
    "profiles": case_profiles,
}


def write_case(case, words, block, log):
    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    stim = case.stream.lines()
    (folder / "len.hex").write_text(f"{len(stim):08x}\n")
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "regs.hex").write_text("\n".join(case.program.lines()) + "\n")
    (folder / "words.hex").write_text("\n".join(word_lines(words)) + "\n")
    if case.calibration is not None:
        (folder / "est.hex").write_text("\n".join(est_lines(block)) + "\n")

    size = sum(path.stat().st_size for path in folder.iterdir())
    log.write(f"{case.name}: {len(stim)} stim lines, {len(words)} words, "
              f"{len(case.program.entries)} register items, {size} bytes\n")


def main():
    parser = argparse.ArgumentParser(description="write the bench cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--log", default=str(ROOT / "build" / "model" / "gen_cases.log"))
    arguments = parser.parse_args()

    builders = dict(DATAPATH_CASES)
    names = arguments.names or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"unknown cases {unknown}")

    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as log:
        for name in names:
            case = builders[name]()
            words, records, block = case.finish()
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
