from .cic import CIC_TAPS, cic, unpack_rail
from .fir import MACS_PER_RAIL, block_ovld, fir, profile_rows, profile_writes, taps_from_rows
from .irc import irc, sat16, signed16
from .stream import Program, Stream, find_segments, parse_regs, parse_stim
from .words import Block, Word, chirp_words, parse_words, stream_words
