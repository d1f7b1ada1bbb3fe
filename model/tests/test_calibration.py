import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dfe_model.est import Calibration, irc_words, slot_cycles  # noqa: E402
from dfe_model.lms import PRBS_I, PRBS_Q, lfsr_step, prbs_bits  # noqa: E402
from dfe_model.plant import Loop, SlotStream  # noqa: E402

ENTRY = 5
LENGTH = 4096
CONFIG = dict(cfg_cal_en=1, cfg_cal_index=ENTRY, cfg_loop_delay=2,
              cfg_mu_p=8, cfg_mu_g=8, cfg_mu_t=9)
START = dict(pole=(400, 0), gain=(9600, 8000), image_gain=(0, 0), tau=2048, state=(0, 0))


def settle(unit, config, cycles=40):
    for _ in range(cycles):
        unit.cycle(dict(config))


def run_slot(unit, stream, config, length=LENGTH, events=None, gap_after=300):
    """Run one slot; events maps a slot cycle to port values applied there."""
    trace = []
    for index, timing in enumerate(slot_cycles(length, gap_after=gap_after)):
        values = dict(config)
        values.update(cal_valid=timing["cal_valid"], cal_start=timing["cal_start"],
                      y_valid=timing["y_valid"])
        if timing["sample"] is not None:
            values["y_i"] = stream.y_i[timing["sample"]]
            values["y_q"] = stream.y_q[timing["sample"]]
        if events:
            for first, change in events:
                if index >= first:
                    values.update(change)
        trace.append(unit.cycle(values))
    return trace


def fresh_unit(config=CONFIG, start=START):
    unit = Calibration()
    unit.write_entry(ENTRY, **start)
    unit.write_entry(ENTRY + 1, pole=(300, 10), gain=(5000, -200), image_gain=(10, 20),
                     tau=100, state=(7, -7))
    settle(unit, config)
    return unit


@pytest.fixture(scope="module")
def loop():
    return Loop(pole=complex(440, -52) / 512, gain=1500 + 1300j, image_gain=30 - 50j,
                delay=2, tau=0.3)


@pytest.fixture(scope="module")
def stream(loop):
    return SlotStream(loop, LENGTH)


def test_prbs_is_maximal_length():
    for length, tap, seed in (PRBS_I, PRBS_Q):
        state = seed
        period = 0
        while True:
            state, _ = lfsr_step(state, length, tap)
            period += 1
            if state == seed:
                break
        assert period == (1 << length) - 1


def test_dac_bits_follow_prbs(stream):
    unit = fresh_unit()
    trace = run_slot(unit, stream, CONFIG, length=256, gap_after=100)
    driven = [(out["dac_bits"] & 1, out["dac_bits"] >> 1) for out in trace if out["dac_en"]]
    first = next(index for index, out in enumerate(trace) if out["dac_en"])
    start = next(index for index, timing in enumerate(slot_cycles(256)) if timing["cal_start"])
    assert first == start + 1
    assert driven == prbs_bits(256)


def test_stream_is_clean(stream):
    assert stream.clipped == 0
    assert stream.noise() < 20


def test_estimates_converge(stream):
    unit = fresh_unit()
    for _ in range(3):
        run_slot(unit, stream, CONFIG)
    stored = unit.store_entry(ENTRY)
    assert stored == unit.estimates() | dict(pole=tuple(unit.lms.pole))
    assert abs(stored["pole"][0] - 440) <= 1
    assert abs(stored["pole"][1] + 52) <= 1
    gain = complex(*stored["gain"])
    image_gain = complex(*stored["image_gain"])
    assert abs(gain - 8 * (1500 + 1300j)) <= 0.005 * abs(8 * (1500 + 1300j))
    assert abs(image_gain - 8 * (30 - 50j)) <= 16
    assert abs(stored["tau"] - 0.3 * 4096) <= 16


def test_pole_moves_six_stages_after_error(stream):
    unit = fresh_unit()
    errors = []
    changes = []
    previous = unit.lms.pole
    for index, timing in enumerate(slot_cycles(512, gap_after=100)):
        values = dict(CONFIG)
        values.update(cal_valid=timing["cal_valid"], cal_start=timing["cal_start"],
                      y_valid=timing["y_valid"])
        if timing["sample"] is not None:
            values["y_i"] = stream.y_i[timing["sample"]]
            values["y_q"] = stream.y_q[timing["sample"]]
        unit.cycle(values)
        if unit.lms.err[5]:
            errors.append(index)
        if unit.lms.pole != previous:
            changes.append(index)
        previous = unit.lms.pole
    assert changes
    assert all(change - 5 in errors for change in changes)


def image_ratio(gamma, phi, q_gain_error, q_phase_error):
    """Image power relative to the tone after the IRC, in dB."""
    count = 4096
    n = np.arange(count)
    tone = 600 * np.exp(2j * np.pi * 0.0371 * n)
    y_i = np.round(tone.real).astype(np.int64)
    y_q = np.round((1 + q_gain_error) * (tone.imag * np.cos(q_phase_error)
                                          - tone.real * np.sin(q_phase_error))).astype(np.int64)
    x_i = 16 * y_i
    x_q = np.clip((y_q * (32768 + gamma) + y_i * phi + 1024) >> 11, -32768, 32767)
    spectrum = np.fft.fft((x_i + 1j * x_q) * np.hanning(count))
    wanted = np.abs(spectrum[int(round(0.0371 * count))]) ** 2
    image = np.abs(spectrum[count - int(round(0.0371 * count))]) ** 2
    return 10 * np.log10(image / wanted)


def test_image_suppressed_after_calibration():
    gain_error = 0.04
    phase_error = 0.03
    loop = Loop.with_mismatch(pole=complex(440, -52) / 512, loop_gain=2300 + 2000j, delay=2,
                              tau=0.3, q_gain_error=gain_error, q_phase_error=phase_error)
    stream = SlotStream(loop, LENGTH, seed=7)
    assert stream.clipped == 0
    config = dict(CONFIG, cfg_mu_g=10)
    unit = fresh_unit(config)
    for _ in range(3):
        run_slot(unit, stream, config)
    gamma = np.int64(np.int16(unit.est.gamma))
    phi = np.int64(np.int16(unit.est.phi))
    before = image_ratio(0, 0, gain_error, phase_error)
    after = image_ratio(int(gamma), int(phi), gain_error, phase_error)
    assert before > -35
    assert after < -50


def test_irc_words_need_conjugate_gain():
    loop = Loop.with_mismatch(pole=0.8, loop_gain=1000j, delay=0, tau=0.0,
                              q_gain_error=0.04, q_phase_error=0.0)
    gamma, phi = irc_words((round(8 * loop.gain.real), round(8 * loop.gain.imag)),
                           (round(8 * loop.image_gain.real), round(8 * loop.image_gain.imag)))
    assert abs(gamma - round(-0.04 / 1.04 * 32768)) < 80
    assert abs(phi) < 40


def test_stop_cancels_store_and_reloads(stream):
    unit = fresh_unit()
    before = unit.store_entry(ENTRY)
    writes = len(unit.writes)
    trace = run_slot(unit, stream, CONFIG, events=[(1000, dict(mod_stop=1)), (1500, dict(mod_stop=0))])
    assert len(unit.writes) == writes
    assert unit.store_entry(ENTRY) == before
    assert not any(out["dac_en"] for out in trace[1001:])
    assert trace[1000]["dac_en"]
    assert unit.est.valid and unit.est.entry == ENTRY
    assert unit.estimates() == before | dict(pole=tuple(unit.lms.pole))
    assert unit.lms.pole == before["pole"]


def test_index_change_during_slot(stream):
    unit = fresh_unit()
    other = unit.store_entry(ENTRY + 1)
    changed = dict(CONFIG, cfg_cal_index=ENTRY + 1)
    run_slot(unit, stream, CONFIG, events=[(2000, changed)])
    entries = {address >> 1 for _, _, address, _ in unit.writes}
    assert entries == {ENTRY}
    assert unit.est.entry == ENTRY + 1 and unit.est.valid
    assert unit.store_entry(ENTRY + 1) == other
    assert unit.estimates() == other | dict(pole=tuple(unit.lms.pole))


def test_reset_during_slot_blocks_and_reloads(stream):
    unit = fresh_unit()
    before = unit.store_entry(ENTRY)
    writes = len(unit.writes)
    trace = run_slot(unit, stream, CONFIG,
                     events=[(1200, dict(rst_n=0)), (1203, dict(rst_n=1))])
    assert len(unit.writes) == writes
    assert not any(out["dac_en"] for out in trace[1201:])
    assert unit.store_entry(ENTRY) == before
    assert unit.est.valid
    assert unit.estimates() == before | dict(pole=tuple(unit.lms.pole))
    run_slot(unit, stream, CONFIG)
    assert len(unit.writes) == writes + 4


def test_words_follow_store(stream):
    unit = fresh_unit()
    trace = run_slot(unit, stream, CONFIG)
    stored = unit.store_entry(ENTRY)
    gamma, phi = irc_words(stored["gain"], stored["image_gain"])
    assert unit.est.gamma == gamma and unit.est.phi == phi
    last = max(index for index, timing in enumerate(slot_cycles(LENGTH)) if timing["cal_valid"])
    changes = [index for index in range(1, len(trace))
               if trace[index]["irc_gamma"] != trace[index - 1]["irc_gamma"]]
    assert changes[-1] - last == 56


def test_reset_never_splits_a_store(stream):
    length = 64
    last = length + 3
    outcomes = set()
    for offset in range(14):
        unit = fresh_unit()
        writes = len(unit.writes)
        run_slot(unit, stream, CONFIG, length=length, gap_after=120,
                 events=[(last + 5 + offset, dict(rst_n=0)), (last + 7 + offset, dict(rst_n=1))])
        words = sorted(address for _, _, address, _ in unit.writes[writes:])
        assert words in ([], [2 * ENTRY, 2 * ENTRY, 2 * ENTRY + 1, 2 * ENTRY + 1])
        outcomes.add(len(words))
    assert outcomes == {0, 4}
