import numpy as np

CIC_TAPS = np.array([1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1], dtype=np.int64)
CIC_DECIM = 4
CIC_MIN = -2048
CIC_MAX = 1792


def unpack_rail(data, rail):
    # mod_data holds four signed 4-bit samples per rail, sample 0 in the low nibble
    data = np.asarray(data, dtype=np.int64)
    shifts = 16 * rail + 4 * np.arange(CIC_DECIM)
    nibbles = (data[:, None] >> shifts[None, :]) & 0xF
    return (nibbles - ((nibbles & 0x8) << 1)).reshape(-1)


def cic(v):
    """Decimate one rail's sample stream by four.

    v is the flat sample stream of one chirp or slot, four samples per
    modulator word with the oldest first. The delay line starts cleared.
    """
    v = np.asarray(v, dtype=np.int64)
    words = len(v) // CIC_DECIM
    padded = np.concatenate([np.zeros(len(CIC_TAPS) - 1, dtype=np.int64), v])

    y = np.zeros(words, dtype=np.int64)
    for k, tap in enumerate(CIC_TAPS):
        # v[4n + 3 - k] sits at padded[4n + 15 - k]
        start = CIC_DECIM - 1 + len(CIC_TAPS) - 1 - k
        y += tap * padded[start:start + CIC_DECIM * words:CIC_DECIM]
    return y
