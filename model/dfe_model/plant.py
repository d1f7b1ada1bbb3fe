import numpy as np

from .lms import prbs_bits

CIC_TAPS = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1)
WORD_RESPONSE = (35, 155, 65, 1)


class Loop:
    """A loop defined where the calibration model observes it, at the CIC output.

    For the word captured at port edge c, z[c] = p z[c-1] + g ud[c] + gc conj(ud[c])
    with ud[c] = (1 - tau) u[c-1-L] + tau u[c-2-L], u[d] being the DAC value at
    the port in the cycle after edge d. The CIC output of the word is z[c] / 16.
    """

    def __init__(self, pole, gain, image_gain, delay, tau):
        self.pole = complex(pole)
        self.gain = complex(gain)
        self.image_gain = complex(image_gain)
        self.delay = int(delay)
        self.tau = float(tau)

    @classmethod
    def with_mismatch(cls, pole, loop_gain, delay, tau, q_gain_error, q_phase_error):
        """Loop seen through a Q rail with Q' = (1 + eps)(Q cos phi - I sin phi)."""
        direct = (1 + q_gain_error) * np.cos(q_phase_error)
        cross = -(1 + q_gain_error) * np.sin(q_phase_error)
        alpha = (1 + direct + 1j * cross) / 2
        beta = (1 - direct + 1j * cross) / 2
        gain = complex(loop_gain)
        return cls(pole, alpha * gain, beta * np.conj(gain), delay, tau)

    def response(self, dac):
        """z per port edge for the DAC values u (complex, one per cycle)."""
        u = np.asarray(dac, dtype=complex)
        count = len(u)
        late = np.zeros(count, dtype=complex)
        later = np.zeros(count, dtype=complex)
        first = 1 + self.delay
        late[first:] = u[:count - first]
        later[first + 1:] = u[:count - first - 1]
        drive = (1 - self.tau) * late + self.tau * later
        excitation = self.gain * drive + self.image_gain * np.conj(drive)
        z = np.zeros(count, dtype=complex)
        previous = 0j
        for c in range(count):
            previous = self.pole * previous + excitation[c]
            z[c] = previous
        return z


def dac_values(bits):
    return [complex(1 if bit_i else -1, 1 if bit_q else -1) for bit_i, bit_q in bits]


def cic(samples):
    """CIC outputs of one slot from 4-bit samples (four per word), cleared at the start."""
    flat = np.asarray(samples, dtype=np.int64).reshape(-1)
    full = np.convolve(flat, np.asarray(CIC_TAPS, dtype=np.int64))
    return [int(full[4 * n + 3]) for n in range(len(flat) // 4)]


def deconvolve(target):
    """Word levels whose held CIC response is the target."""
    roots = np.roots(WORD_RESPONSE)
    outer = [-root.real for root in roots if abs(root) > 1]
    inner = [-root.real for root in roots if abs(root) <= 1]
    levels = np.asarray(target, dtype=float) / WORD_RESPONSE[0]
    for coefficient in inner:
        result = np.zeros_like(levels)
        previous = 0.0
        for n in range(len(levels)):
            previous = levels[n] - coefficient * previous
            result[n] = previous
        levels = result
    for coefficient in outer:
        result = np.zeros_like(levels)
        following = 0.0
        for n in range(len(levels) - 2, -1, -1):
            following = (levels[n + 1] - following) / coefficient
            result[n] = following
        levels = result
    return levels


def quantize(levels, seed):
    """Four 4-bit samples per word with first-order error feedback."""
    rng = np.random.default_rng(seed)
    samples = np.zeros((len(levels), 4), dtype=np.int64)
    error = 0.0
    clipped = 0
    for n, level in enumerate(levels):
        for j in range(4):
            wanted = level + error
            dither = rng.random() - rng.random()
            value = int(np.floor(wanted + dither * 0.5 + 0.5))
            if value > 7 or value < -8:
                clipped += 1
                value = min(max(value, -8), 7)
            samples[n, j] = value
            error = wanted - value
    return samples, clipped


def mod_data_words(samples_i, samples_q):
    """mod_data per word: I sample j in bits 4j+3..4j, Q sample j in 16+4j+3..16+4j."""
    words = []
    for row_i, row_q in zip(samples_i, samples_q):
        word = 0
        for j in range(4):
            word |= (int(row_i[j]) & 0xF) << (4 * j)
            word |= (int(row_q[j]) & 0xF) << (16 + 4 * j)
        words.append(word)
    return words


class SlotStream:
    """Modulator stream of one calibrating slot against a loop.

    The DAC bits are the block's own PRBS, which restarts at every slot, so the
    stream is precomputed from the slot start, and the loop is assumed to have
    settled to zero before it. The CIC word response is removed by
    deconvolution, and each level is held over the four samples of its word
    and quantized to 4 bits with first-order error feedback and a small
    dither, so that the CIC output is z / 16 plus shaped noise.
    """

    def __init__(self, loop, length, seed=1):
        lead = 3
        bits = prbs_bits(length)
        dac = [0j] * lead + dac_values(bits)
        dac = dac[:length]
        z = loop.response(dac)
        self.target = z / 16
        self.samples_i, clipped_i = quantize(deconvolve(self.target.real), seed)
        self.samples_q, clipped_q = quantize(deconvolve(self.target.imag), seed + 1)
        self.clipped = clipped_i + clipped_q
        self.y_i = cic(self.samples_i)
        self.y_q = cic(self.samples_q)
        self.words = mod_data_words(self.samples_i, self.samples_q)

    def noise(self):
        error = np.asarray(self.y_i) - self.target.real + 1j * (np.asarray(self.y_q) - self.target.imag)
        return float(np.sqrt(np.mean(np.abs(error) ** 2)))
