import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dfe_model.cic import cic, unpack_rail  # noqa: E402
from dfe_model.fir import MACS_PER_RAIL, block_ovld, fir, profile_rows, profile_writes, taps_from_rows  # noqa: E402
from dfe_model.irc import irc  # noqa: E402
from dfe_model.stream import Program, Stream  # noqa: E402
from dfe_model.words import (CTRL, FIR_CFG, IRC_GAMMA, IRC_PHI, PROFILE_EN, ChirpConfig,  # noqa: E402
                             chirp_words, ctrl, fir_cfg, stream_words)

KERNEL = [1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1]


def pack(samples_i, samples_q):
    words = []
    for row_i, row_q in zip(samples_i, samples_q):
        word = 0
        for j in range(4):
            word |= (int(row_i[j]) & 0xF) << (4 * j)
            word |= (int(row_q[j]) & 0xF) << (16 + 4 * j)
        words.append(word)
    return np.array(words, dtype=np.int64)


def reference_words(data, ovld, h, decim, taps, shift, gamma, phi):
    """Plain convolutions and Python integers, written from the arithmetic alone."""
    data = [int(word) for word in data]
    rails = []
    for rail in (0, 1):
        v = []
        for word in data:
            for j in range(4):
                nibble = (word >> (16 * rail + 4 * j)) & 0xF
                v.append(nibble - 16 if nibble >= 8 else nibble)
        full = np.convolve(np.array(v, dtype=np.int64), np.array(KERNEL, dtype=np.int64))
        rails.append([int(full[4 * n + 3]) for n in range(len(data))])
    y_i, y_q = rails

    x_i = [16 * value for value in y_i]
    x_q = []
    for value_i, value_q in zip(y_i, y_q):
        value = (value_q * (32768 + gamma) + value_i * phi + 1024) // 2048
        x_q.append(min(max(value, -32768), 32767))

    blocks = len(data) // decim
    result = []
    for x in (x_i, x_q):
        full = np.convolve(np.array(x, dtype=np.int64), np.array(h, dtype=np.int64))
        out = []
        for k in range(blocks):
            acc = int(full[k * decim + decim - 1])
            rounding = (1 << (shift - 1)) if shift else 0
            out.append(min(max((acc + rounding) >> shift, -32768), 32767))
        result.append(out)
    out_i, out_q = result
    words = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in zip(out_i, out_q)]
    flags = [int(any(ovld[k * decim:(k + 1) * decim])) for k in range(blocks)]
    return flags, words


def test_cic_impulse_gives_kernel():
    response = [0] * 16
    for phase in range(4):
        v = np.zeros(64, dtype=np.int64)
        v[phase] = 1
        y = cic(v)
        for n in range(4):
            tap = 4 * n + 3 - phase
            if 0 <= tap < 16:
                response[tap] = int(y[n])
    assert response[:13] == KERNEL
    assert response[13:] == [0, 0, 0]


def test_cic_range():
    assert cic(np.full(40, 7))[-1] == 1792
    assert cic(np.full(40, -8))[-1] == -2048


def test_unpack_sign_and_order():
    word = 0x8F07_1F80
    assert list(unpack_rail([word], 0)) == [0, -8, -1, 1]
    assert list(unpack_rail([word], 1)) == [7, 0, -1, -8]


@pytest.mark.parametrize("decim,taps,macs", [(4, 4, 4), (8, 3, 4), (13, 7, 3), (64, 64, 4), (64, 1, 4)])
def test_fir_impulse_gives_taps(decim, taps, macs):
    rng = np.random.default_rng(decim * 100 + taps)
    h = rng.integers(-32768, 32768, size=macs * taps)
    length = macs * taps
    response = {}
    for position in range(decim):
        x = np.zeros(length + 2 * decim, dtype=np.int64)
        x[position] = 1
        out = fir(x, h, decim, taps, macs, 0)
        for k, value in enumerate(out):
            lag = k * decim + decim - 1 - position
            if 0 <= lag < length:
                response[lag] = int(value)
            else:
                assert value == 0
    assert [response[j] for j in range(length)] == [int(value) for value in h]


def test_fir_rounding():
    cases = [([3], 1, 2), ([-3], 1, -1), ([1], 1, 1), ([-1], 1, 0), ([5], 2, 1), ([6], 2, 2),
             ([-6], 2, -1), ([-7], 2, -2), ([7], 0, 7)]
    for value, shift, expected in cases:
        h = np.array(value * 4, dtype=np.int64) * np.array([1, 0, 0, 0])
        out = fir(np.array([0, 0, 0, 1]), h, 4, 1, 4, shift)
        assert int(out[0]) == expected, (value, shift)


def test_fir_saturation():
    h = np.full(256, 32767, dtype=np.int64)
    high = fir(np.full(512, 32767), h, 64, 64, 4, 20)
    low = fir(np.full(512, -32768), h, 64, 64, 4, 20)
    assert int(high[-1]) == 32767
    assert int(low[-1]) == -32768
    # the exact sum at D = T = 64 needs 39 bits and passes unclipped before the shift
    exact = fir(np.full(512, -32768), np.full(256, -32768), 64, 64, 4, 31)
    assert int(exact[-1]) == 128


def test_irc_rounding_and_saturation():
    def q(y_i, y_q, gamma, phi):
        return int(irc([y_i], [y_q], gamma, phi)[1][0])

    assert q(0, -2048, 0x7FFF, 0) == -32768
    assert q(0, 1792, 0x7FFF, 0) == 32767
    assert q(1, 0, 0, 1024) == 1
    assert q(1, 0, 0, 1023) == 0
    assert q(1, 0, 0, -1024) == 0
    assert q(1, 0, 0, -1025) == -1
    assert q(0, 100, 0, 0) == 1600
    assert q(0, 1, 0x8000, 0) == 0
    assert int(irc([-2048], [0], 0, 0)[0][0]) == -32768


def test_partial_block_dropped_and_ovld():
    assert len(fir(np.ones(23), np.ones(4), 4, 1, 4, 0)) == 5
    ovld = np.zeros(24, dtype=np.int64)
    ovld[5] = 2
    ovld[23] = 1
    assert list(block_ovld(ovld, 8)) == [1, 0, 1]
    assert list(block_ovld(ovld[:23], 8)) == [1, 0]


@pytest.mark.parametrize("macs", [3, 4])
def test_profile_rows_round_trip(macs):
    rng = np.random.default_rng(7)
    taps = 7
    h = rng.integers(-32768, 32768, size=macs * taps)
    coef0, coef1 = profile_rows(h, taps, macs)
    assert coef0[2] == ((int(h[taps + 2]) & 0xFFFF) << 16) | (int(h[2]) & 0xFFFF)
    writes = profile_writes(2, h, taps, macs)
    assert writes[0] == (0x1000 + 4 * 128, coef0[0])
    assert writes[1] == (0x1400 + 4 * 128, coef1[0])
    memory0 = {(address - 0x1000) // 4: data for address, data in writes if address < 0x1400}
    memory1 = {(address - 0x1400) // 4: data for address, data in writes if address >= 0x1400}
    assert list(taps_from_rows(memory0, memory1, 2, taps, macs)) == [int(value) for value in h]


@pytest.mark.parametrize("seed", range(6))
def test_random_against_convolution(seed):
    rng = np.random.default_rng(seed)
    decim = int(rng.integers(4, 65))
    taps = int(rng.integers(1, decim + 1))
    macs = int(rng.choice([3, 4]))
    shift = int(rng.integers(8, 24))
    gamma = int(rng.integers(-32768, 32768))
    phi = int(rng.integers(-4000, 4000))
    h = rng.integers(-32768, 32768, size=macs * taps)
    length = int(rng.integers(decim, 12 * decim))
    data = rng.integers(0, 1 << 32, size=length, dtype=np.int64)
    ovld = np.where(rng.random(length) < 0.02, rng.integers(1, 4, size=length), 0)

    config = ChirpConfig(decim, taps, shift, gamma, phi, 0, h)
    flags, values = chirp_words(data, ovld, config, macs)
    expected_flags, expected_words = reference_words(data, ovld, h, decim, taps, shift, gamma, phi)
    assert [int(value) for value in values] == expected_words
    assert [int(flag) for flag in flags] == expected_flags


def simple_program(h, decim, taps, shift, profile=0):
    program = Program()
    program.writes([(PROFILE_EN, 0)] + profile_writes(profile, h, taps) + [
        (FIR_CFG, fir_cfg(decim, taps, shift)), (IRC_GAMMA, 300), (IRC_PHI, -200),
        (CTRL, ctrl(profile_sel=profile)), (PROFILE_EN, 1 << profile)])
    return program


def test_new_chirp_history_is_zero():
    rng = np.random.default_rng(11)
    decim, taps = 8, 8
    h = rng.integers(-32768, 32768, size=MACS_PER_RAIL * taps)
    chirp_data = rng.integers(0, 1 << 32, size=400, dtype=np.int64)

    busy = Stream()
    busy.idle(50, rng)
    busy.chirp_run(300, rng)
    busy.idle(3, rng)
    busy.append(chirp_data, chirp=1)
    busy.idle(50, rng)

    quiet = Stream()
    quiet.idle(80)
    quiet.append(chirp_data, chirp=1)
    quiet.idle(10)

    program = simple_program(h, decim, taps, 14)
    busy_words, _, _ = stream_words(busy.arrays(), program)
    quiet_words, _, _ = stream_words(quiet.arrays(), program)
    second = [(word.block, word.data) for word in busy_words if word.chirp == 1]
    assert second == [(word.block, word.data) for word in quiet_words]
    assert len(second) == 50


def test_configuration_applies_at_next_chirp():
    rng = np.random.default_rng(12)
    h = rng.integers(-32768, 32768, size=MACS_PER_RAIL * 4)
    stream = Stream()
    stream.idle(20, rng)
    stream.chirp_run(100, rng)
    stream.idle(500, rng)
    stream.chirp_run(100, rng)
    stream.idle(500, rng)
    stream.chirp_run(100, rng)
    stream.idle(20, rng)

    program = simple_program(h, 4, 4, 15)
    program.wait(60)
    program.write(FIR_CFG, fir_cfg(5, 4, 15))
    program.wait(700)
    program.write(PROFILE_EN, 0)
    words, records, _ = stream_words(stream.arrays(), program)
    assert [record.config.decim for record in records] == [4, 5, 5]
    assert [record.words for record in records] == [25, 20, 0]
    assert sorted({word.chirp for word in words}) == [0, 1]


def test_write_into_enabled_profile_is_refused():
    rng = np.random.default_rng(13)
    h = rng.integers(-32768, 32768, size=MACS_PER_RAIL * 4)
    stream = Stream()
    stream.idle(20, rng)
    stream.chirp_run(64, rng)
    stream.idle(20, rng)

    program = simple_program(h, 4, 4, 15)
    program.writes(profile_writes(0, -h, 4))
    reference = simple_program(h, 4, 4, 15)
    words, _, block = stream_words(stream.arrays(), program)
    expected, _, _ = stream_words(stream.arrays(), reference)
    assert len(block.refused) == 8
    assert words == expected


def test_unwritten_register_fails():
    stream = Stream()
    stream.idle(10)
    stream.chirp_run(16, np.random.default_rng(0))
    with pytest.raises(ValueError):
        stream_words(stream.arrays(), Program())


def test_committed_cases_match_generator():
    import gen_cases

    for name in gen_cases.ALL_CASES:
        case, words, _, block = gen_cases.build(name)
        folder = gen_cases.CASES / name
        for file_name, text in gen_cases.case_files(case, words, block).items():
            path = folder / file_name
            assert path.exists(), f"{path} is missing"
            assert path.read_text() == text, f"{path} differs from the generator"


def test_committed_store_resets_match_generator():
    import gen_store_resets

    folder = gen_store_resets.CASES / gen_store_resets.NAME
    for file_name, text in gen_store_resets.case_files().items():
        path = folder / file_name
        assert path.exists(), f"{path} is missing"
        assert path.read_text() == text, f"{path} differs from the generator"
