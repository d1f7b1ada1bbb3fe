import numpy as np

IRC_FRACTION = 11


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed16(word):
    word = int(word) & 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def irc(y_i, y_q, gamma, phi):
    """Correct the Q rail's gain and phase against the I rail.

    gamma and phi are the signed 16-bit register words latched at chirp
    start. I passes through scaled to 16 bits.
    """
    y_i = np.asarray(y_i, dtype=np.int64)
    y_q = np.asarray(y_q, dtype=np.int64)
    gamma = signed16(gamma)
    phi = signed16(phi)

    x_i = y_i * 16
    rounding = 1 << (IRC_FRACTION - 1)
    x_q = sat16((y_q * (32768 + gamma) + y_i * phi + rounding) >> IRC_FRACTION)
    return x_i, x_q
