from dataclasses import dataclass

import numpy as np

from .cic import cic, unpack_rail
from .fir import (COEF0_BASE, COEF1_BASE, MACS_PER_RAIL, PROFILE_ROWS, block_ovld,
                  check_config, fir, taps_from_rows)
from .irc import irc, signed16
from .stream import find_segments

ID = 0x000
CTRL = 0x004
FIR_CFG = 0x008
PROFILE_EN = 0x00C
IRC_GAMMA = 0x010
IRC_PHI = 0x014
CAL_CFG = 0x018
CAL_INDEX = 0x01C
TAU_THR0 = 0x020
TAU_THR1 = 0x024
TAU_THR2 = 0x028
IRQ_EN = 0x03C

CAL_EN = 1 << 0
IRC_AUTO = 1 << 1
PROFILE_AUTO = 1 << 2

EST0_BASE = 0x2000
EST1_BASE = 0x2400
MEMORY_WORDS = 256

CALIBRATION_REGISTERS = (CTRL, CAL_CFG, CAL_INDEX, TAU_THR0, TAU_THR1, TAU_THR2)
CONFIG_REGISTERS = (CTRL, FIR_CFG, PROFILE_EN, IRC_GAMMA, IRC_PHI, CAL_CFG, CAL_INDEX,
                    TAU_THR0, TAU_THR1, TAU_THR2, IRQ_EN)


def fir_cfg(decim, taps, shift):
    return (decim & 0x7F) | ((taps & 0x7F) << 8) | ((shift & 0x1F) << 16)


def ctrl(cal_en=0, irc_auto=0, profile_auto=0, profile_sel=0):
    return ((cal_en & 1) | ((irc_auto & 1) << 1) | ((profile_auto & 1) << 2)
            | ((profile_sel & 3) << 4))


@dataclass
class Word:
    chirp: int
    block: int
    ovld: int
    data: int

    def line(self):
        return f"{(self.chirp << 48) | (self.block << 36) | (self.ovld << 32) | self.data:016x}"


class Block:
    """Register file and SRAM images as the mod domain sees them.

    A register that was never written reads as None, so a case that relies
    on a reset value fails in the generator instead of in the bench.
    """

    def __init__(self, macs=MACS_PER_RAIL):
        self.macs = macs
        self.registers = {address: None for address in CONFIG_REGISTERS}
        self.coef0 = {}
        self.coef1 = {}
        self.est0 = {}
        self.est1 = {}
        self.refused = []

    def register(self, address):
        value = self.registers[address]
        if value is None:
            raise ValueError(f"register {address:#05x} read before it was written")
        return value

    def profile_enabled(self, profile):
        return (self.register(PROFILE_EN) >> profile) & 1

    def write(self, address, data):
        if address in self.registers:
            if address == FIR_CFG:
                check_config(data & 0x7F, (data >> 8) & 0x7F, (data >> 16) & 0x1F, self.macs)
            self.registers[address] = data
        elif COEF0_BASE <= address < COEF1_BASE + 4 * MEMORY_WORDS:
            memory = self.coef0 if address < COEF1_BASE else self.coef1
            row = (address & 0x3FF) >> 2
            enable = self.registers[PROFILE_EN]
            # writes into an enabled profile end in ERROR and leave the row as it was
            if enable is None or (enable >> (row // PROFILE_ROWS)) & 1:
                self.refused.append((address, data))
                return
            memory[row] = data
        elif EST0_BASE <= address < EST1_BASE + 4 * MEMORY_WORDS:
            memory = self.est0 if address < EST1_BASE else self.est1
            memory[(address & 0x3FF) >> 2] = data
        else:
            raise ValueError(f"write to unmapped address {address:#06x}")

    def calibration_inputs(self):
        cal_cfg = self.register(CAL_CFG)
        return dict(
            cfg_cal_en=self.register(CTRL) & CAL_EN,
            cfg_loop_delay=cal_cfg & 0xF, cfg_mu_p=(cal_cfg >> 4) & 0xF,
            cfg_mu_g=(cal_cfg >> 8) & 0xF, cfg_mu_t=(cal_cfg >> 12) & 0xF,
            cfg_cal_index=self.register(CAL_INDEX) & 0x7F,
            cfg_tau_thr0=self.register(TAU_THR0) & 0xFFF,
            cfg_tau_thr1=self.register(TAU_THR1) & 0xFFF,
            cfg_tau_thr2=self.register(TAU_THR2) & 0xFFF)

    def chirp_config(self, calibration=None, start=None):
        control = self.register(CTRL)
        config = self.register(FIR_CFG)
        decim, taps, shift = config & 0x7F, (config >> 8) & 0x7F, (config >> 16) & 0x1F

        if control & (IRC_AUTO | PROFILE_AUTO) and calibration is None:
            raise ValueError("IRC_AUTO or PROFILE_AUTO without a calibration model")
        if control & IRC_AUTO:
            gamma, phi = calibration.irc_words(start)
        else:
            gamma, phi = signed16(self.register(IRC_GAMMA)), signed16(self.register(IRC_PHI))

        if control & PROFILE_AUTO:
            profile = calibration.profile(start)
        else:
            profile = (control >> 4) & 3

        if not self.profile_enabled(profile):
            return ChirpConfig(decim, taps, shift, gamma, phi, profile, None)
        h = taps_from_rows(self.coef0, self.coef1, profile, taps, self.macs)
        return ChirpConfig(decim, taps, shift, gamma, phi, profile, h)


@dataclass
class ChirpConfig:
    decim: int
    taps: int
    shift: int
    gamma: int
    phi: int
    profile: int
    h: np.ndarray

    @property
    def enabled(self):
        return self.h is not None


def chirp_words(data, ovld, config, macs=MACS_PER_RAIL):
    """Words of one chirp as (ovld flags, {Q, I} words)."""
    y_i = cic(unpack_rail(data, 0))
    y_q = cic(unpack_rail(data, 1))
    x_i, x_q = irc(y_i, y_q, config.gamma, config.phi)
    out_i = fir(x_i, config.h, config.decim, config.taps, macs, config.shift)
    out_q = fir(x_q, config.h, config.decim, config.taps, macs, config.shift)
    flags = block_ovld(ovld, config.decim)
    return flags, ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)


@dataclass
class ChirpRecord:
    index: int
    start: int
    end: int
    config: ChirpConfig
    words: int


def stream_words(stream_arrays, program, macs=MACS_PER_RAIL, calibration=None, block=None):
    """Every word of every complete block of every chirp, in emission order.

    Writes after a wait point take effect at the first chirp or slot that
    starts at or after the wait line. Returns the words, a record per chirp
    and the final Block state.
    """
    data, ovld, chirp, cal = stream_arrays
    if block is None:
        block = Block(macs)
    if calibration is not None:
        calibration.run(stream_arrays, program, macs)
    groups = program.groups()
    segments = find_segments(chirp, cal)

    words = []
    records = []
    chirp_index = 0
    pending = list(groups)
    for segment in segments:
        while pending and pending[0][0] <= segment.start:
            for address, value in pending.pop(0)[1]:
                block.write(address, value)
        if pending and pending[0][0] < segment.end and segment.kind == "slot":
            raise ValueError(f"wait point {pending[0][0]} inside the slot at {segment.start}")

        if segment.kind == "slot":
            if block.register(CTRL) & CAL_EN and calibration is None:
                raise ValueError("calibration slot without a calibration model")
            continue

        config = block.chirp_config(calibration, segment.start)
        count = 0
        if config.enabled:
            flags, values = chirp_words(data[segment.start:segment.end],
                                        ovld[segment.start:segment.end], config, macs)
            for number, (flag, value) in enumerate(zip(flags, values)):
                words.append(Word(chirp_index, number, int(flag), int(value)))
            count = len(values)
        records.append(ChirpRecord(chirp_index, segment.start, segment.end, config, count))
        chirp_index += 1

    for _, writes in pending:
        for address, value in writes:
            block.write(address, value)
    if calibration is not None:
        block.est0, block.est1 = calibration.memories()
    return words, records, block


def is_estimate(address):
    return EST0_BASE <= address < EST1_BASE + 4 * MEMORY_WORDS


class CalibrationTrack:
    """Calibration unit model run over a whole case, one call per mod_clk cycle.

    Stim line i is captured at port edge i, and cycle i ends at that edge.
    Slot sample n gives cal_valid in cycle k0 + n + 2 and its CIC output in
    cycle k0 + n + 4. Writes of a group start in the cycle of their wait line,
    and estimate writes pass the unit's command port one after the other.
    """

    # cycles around a chirp start in which the IRC words and profile must hold
    LATCH_BEFORE = 16
    LATCH_AFTER = 24
    LATCH_AT = 6
    TAIL = 400

    def __init__(self, unit):
        self.unit = unit
        self.gamma = None
        self.phi = None
        self.profiles = None

    def run(self, stream_arrays, program, macs=MACS_PER_RAIL):
        data, _, chirp, cal = stream_arrays
        count = len(data) + self.TAIL
        cal_valid = np.zeros(count, dtype=np.int64)
        cal_start = np.zeros(count, dtype=np.int64)
        y_valid = np.zeros(count, dtype=np.int64)
        y_i = np.zeros(count, dtype=np.int64)
        y_q = np.zeros(count, dtype=np.int64)
        for segment in find_segments(chirp, cal):
            if segment.kind != "slot":
                continue
            slot = data[segment.start:segment.end]
            first = segment.start + 2
            cal_valid[first:first + segment.length] = 1
            cal_start[first] = 1
            y_valid[first + 2:first + 2 + segment.length] = 1
            y_i[first + 2:first + 2 + segment.length] = cic(unpack_rail(slot, 0))
            y_q[first + 2:first + 2 + segment.length] = cic(unpack_rail(slot, 1))

        block = Block(macs)
        pending = [entry for group in program.groups() for entry in
                   [("wait", group[0])] + [("write", pair) for pair in group[1]]]
        command = None
        self.gamma = np.zeros(count, dtype=np.int64)
        self.phi = np.zeros(count, dtype=np.int64)
        self.profiles = np.zeros(count, dtype=np.int64)

        cycle = -1
        while cycle < count:
            # writes before the run are made in cycles ahead of stim line 0
            if command is None:
                while pending and not (pending[0][0] == "wait" and pending[0][1] > max(cycle, 0)):
                    kind, item = pending.pop(0)
                    if kind == "wait":
                        continue
                    address, value = item
                    if is_estimate(address):
                        command = dict(est_req=1, est_we=1, est_sel=int(address >= EST1_BASE),
                                       est_addr=(address & 0x3FF) >> 2, est_wdata=value)
                        break
                    block.write(address, value)

            values = dict(rst_n=1, rst_q_n=1, mod_stop=0)
            if all(block.registers[address] is not None for address in CALIBRATION_REGISTERS):
                values.update(block.calibration_inputs())
            if cycle >= 0:
                values.update(cal_valid=int(cal_valid[cycle]), cal_start=int(cal_start[cycle]),
                              y_valid=int(y_valid[cycle]), y_i=int(y_i[cycle]), y_q=int(y_q[cycle]))
            if command is not None:
                if command.get("done"):
                    command = None
                else:
                    if cycle >= 0 and cal_valid[max(cycle - 8, 0):cycle + 1].any():
                        raise ValueError(f"estimate write in the slot at cycle {cycle}")
                    values.update({key: item for key, item in command.items() if key != "done"})
            outputs = self.unit.cycle(values)
            if command is not None and outputs["est_ack"]:
                command["done"] = True

            if cycle >= 0:
                self.gamma[cycle] = signed16(outputs["irc_gamma"])
                self.phi[cycle] = signed16(outputs["irc_phi"])
                self.profiles[cycle] = outputs["profile_est"]
            if cycle < 0 and (command is not None or (pending and pending[0][0] == "write")):
                continue
            cycle += 1

    def latched(self, trace, start, name):
        window = trace[max(start - self.LATCH_BEFORE, 0):start + self.LATCH_AFTER]
        if (window != window[0]).any():
            raise ValueError(f"{name} changes near the chirp start at line {start}")
        return int(trace[start + self.LATCH_AT])

    def irc_words(self, start):
        return self.latched(self.gamma, start, "irc_gamma"), self.latched(self.phi, start, "irc_phi")

    def profile(self, start):
        return self.latched(self.profiles, start, "profile_est")

    def memories(self):
        return tuple({address: word for address, word in enumerate(sram.words) if word is not None}
                     for sram in self.unit.srams)


def word_lines(words):
    return [word.line() for word in words] + ["f" * 16]


def parse_words(lines):
    words = []
    for line in lines:
        value = int(line, 16)
        if value == (1 << 64) - 1:
            break
        words.append(Word(value >> 48, (value >> 36) & 0xFFF, (value >> 32) & 1, value & 0xFFFFFFFF))
    return words


def est_lines(block):
    lines = []
    for sram, memory in ((0, block.est0), (1, block.est1)):
        for address in sorted(memory):
            lines.append(f"{(sram << 48) | (address << 32) | memory[address]:016x}")
    return lines + ["f" * 16]
