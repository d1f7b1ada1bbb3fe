from dataclasses import dataclass

import numpy as np

WAIT_ADDRESS = 0xFFFFFFFE
END_ADDRESS = 0xFFFFFFFF


@dataclass
class Segment:
    kind: str
    start: int
    end: int

    @property
    def length(self):
        return self.end - self.start


class Stream:
    """Per-cycle modulator stimulus: mod_data, mod_ovld, mod_chirp and mod_cal."""

    def __init__(self):
        self.data = []
        self.ovld = []
        self.chirp = []
        self.cal = []

    def __len__(self):
        return sum(len(part) for part in self.data)

    def append(self, data, ovld=None, chirp=0, cal=0):
        data = np.asarray(data, dtype=np.int64) & 0xFFFFFFFF
        if ovld is None:
            ovld = np.zeros(len(data), dtype=np.int64)
        self.data.append(data)
        self.ovld.append(np.asarray(ovld, dtype=np.int64) & 0x3)
        self.chirp.append(np.full(len(data), chirp, dtype=np.int64))
        self.cal.append(np.full(len(data), cal, dtype=np.int64))

    def idle(self, length, rng=None):
        self.append(random_data(length, rng))

    def chirp_run(self, length, rng, ovld_rate=0.0):
        self.append(random_data(length, rng), random_ovld(length, rng, ovld_rate), chirp=1)

    def slot(self, data):
        self.append(data, cal=1)

    def arrays(self):
        def join(parts):
            return np.concatenate(parts) if parts else np.zeros(0, dtype=np.int64)
        return join(self.data), join(self.ovld), join(self.chirp), join(self.cal)

    def segments(self):
        _, _, chirp, cal = self.arrays()
        return find_segments(chirp, cal)

    def lines(self):
        data, ovld, chirp, cal = self.arrays()
        values = (ovld << 34) | (chirp << 33) | (cal << 32) | data
        return [f"{int(value):09x}" for value in values]


def random_data(length, rng=None):
    if rng is None:
        return np.zeros(length, dtype=np.int64)
    return rng.integers(0, 1 << 32, size=length, dtype=np.int64)


def random_ovld(length, rng, rate):
    if rate <= 0:
        return np.zeros(length, dtype=np.int64)
    flags = rng.random(length) < rate
    return np.where(flags, rng.integers(1, 4, size=length), 0)


def find_segments(chirp, cal):
    """Chirps and calibration slots in time order.

    mod_cal counts only while mod_chirp is low. A level that is high on the
    first line is not a start, because the block must see it low first.
    """
    chirp = np.asarray(chirp) != 0
    slot = (np.asarray(cal) != 0) & ~chirp
    segments = []
    for kind, level in (("chirp", chirp), ("slot", slot)):
        edges = np.diff(level.astype(np.int8), prepend=np.int8(0), append=np.int8(0))
        starts = np.flatnonzero(edges == 1)
        ends = np.flatnonzero(edges == -1)
        for start, end in zip(starts, ends):
            if start == 0:
                raise ValueError(f"{kind} high on the first stim line")
            segments.append(Segment(kind, int(start), int(end)))
    segments.sort(key=lambda segment: segment.start)
    return segments


def parse_stim(lines):
    values = np.array([int(line, 16) for line in lines], dtype=np.int64)
    return values & 0xFFFFFFFF, (values >> 34) & 0x3, (values >> 33) & 1, (values >> 32) & 1


class Program:
    """Register and memory writes with the stim lines they wait for."""

    def __init__(self):
        self.entries = []

    def write(self, address, data):
        self.entries.append((address, int(data) & 0xFFFFFFFF))

    def writes(self, pairs):
        for address, data in pairs:
            self.write(address, data)

    def wait(self, line):
        self.entries.append((WAIT_ADDRESS, int(line)))

    def groups(self):
        """Writes grouped by the stim line that they wait for (0 before the run)."""
        groups = [(0, [])]
        for address, data in self.entries:
            if address == WAIT_ADDRESS:
                if data < groups[-1][0]:
                    raise ValueError(f"wait point {data} before {groups[-1][0]}")
                groups.append((data, []))
            else:
                groups[-1][1].append((address, data))
        return groups

    def lines(self):
        lines = []
        for address, data in self.entries:
            lines.append(f"{address:08x}")
            lines.append(f"{data:08x}")
        lines.append(f"{END_ADDRESS:08x}")
        lines.append("00000000")
        return lines


def parse_regs(lines):
    program = Program()
    values = [int(line, 16) for line in lines]
    for address, data in zip(values[0::2], values[1::2]):
        if address == END_ADDRESS:
            break
        program.entries.append((address, data))
    return program


def tone_data(length, frequency, amplitude, q_gain_error=0.0, q_phase_error=0.0, phase=0.0):
    """mod_data of a complex tone seen through a Q rail with gain and phase error.

    frequency is in cycles per modulator word. Each rail is quantized to
    4 bits with first-order error feedback, so the CIC output holds the tone
    with little noise in band.
    """
    t = (np.arange(4 * length) + 0.5) / 4
    angle = 2 * np.pi * frequency * t + phase
    rail_i = amplitude * np.cos(angle)
    rail_q = (1 + q_gain_error) * amplitude * (np.sin(angle) * np.cos(q_phase_error)
                                               - np.cos(angle) * np.sin(q_phase_error))
    data = np.zeros(length, dtype=np.int64)
    for rail, level in enumerate((rail_i, rail_q)):
        error = 0.0
        samples = np.zeros(len(level), dtype=np.int64)
        for index, value in enumerate(level):
            wanted = value + error
            sample = min(max(int(np.floor(wanted + 0.5)), -8), 7)
            samples[index] = sample
            error = wanted - sample
        nibbles = (samples & 0xF).reshape(length, 4)
        for j in range(4):
            data |= nibbles[:, j] << (16 * rail + 4 * j)
    return data
