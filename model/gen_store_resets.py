#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

from dfe_model.est import Calibration
from dfe_model.plant import Loop, SlotStream
from dfe_model.words import (CAL_CFG, CAL_INDEX, CTRL, EST0_BASE, EST1_BASE, FIR_CFG, PROFILE_EN,
                             TAU_THR0, TAU_THR1, TAU_THR2, CalibrationTrack, ctrl, fir_cfg, word_lines)
from gen_cases import CASES, Case, entry_writes

NAME = "store_resets"
SEED = 707

# reset assertion offsets in mod_clk cycles after the last slot line, one pair of slots each
OFFSETS = tuple(range(5, 19))
SLOT_LENGTH = 384
RESET_GAP = 1200
PAIR_GAP = 300
FIRST_ENTRY = 100


def entry_words(block, entry):
    return [block.est0.get(2 * entry), block.est0.get(2 * entry + 1),
            block.est1.get(2 * entry), block.est1.get(2 * entry + 1)]


def pair_loop(number):
    return Loop.with_mismatch(pole=complex(420 + 3 * number, -30 - 4 * number) / 512,
                              loop_gain=(2100 + 70 * number) + (1700 - 50 * number) * 1j,
                              delay=2, tau=0.2 + 0.02 * number, q_gain_error=0.02, q_phase_error=0.01)


def build(drop=None, preset=None):
    """The case, with the first (A) or second (B) slot of every pair left out when asked, and
    with other words written into the entries before the run when preset gives them."""
    case = Case(NAME, SEED)
    case.calibration = CalibrationTrack(Calibration())
    entries = [FIRST_ENTRY + number for number in range(len(OFFSETS))]

    writes = []
    for number, entry in enumerate(entries):
        start = dict(pole=(390 + 4 * number, 8 - number), gain=(8800 + 90 * number, 7200 - 60 * number),
                     image_gain=(12 + number, -7 - number), tau=1600 + 40 * number, state=(0, 0))
        if preset is None:
            writes += entry_writes(entry, **start)
        else:
            writes += [(EST0_BASE + 8 * entry, preset[number][0]), (EST0_BASE + 8 * entry + 4, preset[number][1]),
                       (EST1_BASE + 8 * entry, preset[number][2]), (EST1_BASE + 8 * entry + 4, preset[number][3])]
    case.setup(writes + [
        (PROFILE_EN, 0),
        (FIR_CFG, fir_cfg(8, 8, 17)),
        (CAL_CFG, 2 | (8 << 4) | (8 << 8) | (9 << 12)),
        (CAL_INDEX, entries[0]),
        (TAU_THR0, 0x200), (TAU_THR1, 0x400), (TAU_THR2, 0x600),
        (CTRL, ctrl(cal_en=1))])

    pairs = []
    for number, entry in enumerate(entries):
        if number:
            case.gap(PAIR_GAP, [(CAL_INDEX, entry)])
        slots = []
        for half in ("A", "B"):
            stream = SlotStream(pair_loop(number), SLOT_LENGTH, seed=40 + 2 * number + (half == "B"))
            if stream.clipped:
                raise ValueError(f"{NAME}: plant stream of pair {number} clipped")
            first = len(case.stream)
            if drop == half:
                case.stream.idle(SLOT_LENGTH)
            else:
                case.stream.slot(stream.words)
            slots.append((first, len(case.stream) - 1))
            case.gap(RESET_GAP if half == "A" else PAIR_GAP)
        pairs.append((number, entry, slots))
    case.facts.update(offsets=OFFSETS, slot_length=SLOT_LENGTH, pairs=pairs)
    return case


def store_lines(entries, written, after_first, old_second, new_second):
    lines = []
    for index, entry in enumerate(entries):
        lines.append(f"{entry:08x}")
        for group in (written, after_first, old_second, new_second):
            lines += [f"{word:08x}" for word in group[index]]
    return lines + ["f" * 8]


def case_files():
    # the reset either cancels the first slot's store or lets it through, and the second slot
    # then starts from the entry as it stands, reloaded into the working estimates
    runs = {}
    for drop in (None, "A", "B"):
        case = build(drop)
        words, _, block = case.finish()
        if words:
            raise ValueError(f"{NAME}: {len(words)} words from a case without chirps")
        runs[drop] = (case, block, words)

    case, block, words = runs[None]
    entries = [entry for _, entry, _ in case.facts["pairs"]]
    written = []
    for entry in entries:
        addresses = (EST0_BASE + 8 * entry, EST0_BASE + 8 * entry + 4, EST1_BASE + 8 * entry, EST1_BASE + 8 * entry + 4)
        values = dict(case.program.entries)
        written.append([values[address] for address in addresses])
    after_first = [entry_words(runs["B"][1], entry) for entry in entries]
    old_second = [entry_words(runs["A"][1], entry) for entry in entries]
    _, _, reloaded = build("A", after_first).finish()
    new_second = [entry_words(reloaded, entry) for entry in entries]

    # each word must tell the outcomes apart, or a partial write could pass unseen
    for index, entry in enumerate(entries):
        for word in range(4):
            if written[index][word] == after_first[index][word]:
                raise ValueError(f"{NAME}: entry {entry} word {word} is not changed by its first slot")
            if old_second[index][word] == new_second[index][word]:
                raise ValueError(f"{NAME}: entry {entry} word {word} ends equal from either start")

    stim = case.stream.lines()
    return {
        "len.hex": f"{len(stim):08x}\n",
        "stim.hex": "\n".join(stim) + "\n",
        "regs.hex": "\n".join(case.program.lines()) + "\n",
        "words.hex": "\n".join(word_lines(words)) + "\n",
        "store.hex": "\n".join(store_lines(entries, written, after_first, old_second, new_second)) + "\n",
    }


def main():
    parser = argparse.ArgumentParser(description=f"write the bench case tests/cases/{NAME}")
    parser.parse_args()

    files = case_files()
    folder = CASES / NAME
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    print(f"{NAME}: {sum(len(text) for text in files.values())} bytes")


if __name__ == "__main__":
    main()
