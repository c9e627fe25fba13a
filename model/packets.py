"""Input stream builders for every packet type."""

from .ssb_model import (KERNEL, LISTS, GEOMETRY, CLEAR, FRAME, READOUT,
                        FRAME_WORDS, LIST_WORDS)
from .lune import PIXELS


def header(kind, length, slice_index=0, start=0, spare=0):
    """Header word; `spare` lands only in bits the parser ignores."""
    ignored = spare & 0x0FF8_F000_FFFF_0000
    return ((kind & 0xF) << 60) | ignored | ((slice_index & 7) << 48) | ((start & 0xFFF) << 32) | (length & 0xFFFF)


def entry(local, weight):
    return ((local & 255) << 8) | (weight & 255)


def kernel_word(entries):
    word = 0
    for k, value in enumerate(entries):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def counts_words(counts, spare=None):
    words = []
    for index in range(LIST_WORDS):
        word = 0
        for k in range(6):
            word |= (counts[6 * index + k] & 0x3FF) << (10 * k)
        if spare is not None:
            word |= (spare[index] & 0xF) << 60
        words.append(word)
    return words


def pixel_words(pixels, spare=None):
    """29 words of five 12-bit pixels; `spare` fills the ignored top nibble and the last slot."""
    values = list(pixels) + [0]
    words = []
    for index in range(FRAME_WORDS):
        word = 0
        for k in range(5):
            word |= (values[5 * index + k] & 0xFFF) << (12 * k)
        if spare is not None:
            word |= (spare[index] & 0xF) << 60
        words.append(word)
    if spare is not None:
        words[-1] |= (spare[-1] & 0xFFF) << 48
    return words


def geometry_word(nx, ny, step_x, step_y, spare=0):
    ignored = spare & 0xFFFF_0000_0000_C0C0
    return ignored | ((step_y & 0xFFFF) << 32) | ((step_x & 0xFFFF) << 16) | (((ny - 1) & 63) << 8) | ((nx - 1) & 63)


class Stream:
    """Input words with the position of every packet."""

    def __init__(self):
        self.words = []
        self.packets = []

    def raw(self, kind, payload, length=None, slice_index=0, start=0, spare=0):
        if length is None:
            length = len(payload)
        self.packets.append((len(self.packets), kind, len(self.words), length))
        self.words.append(header(kind, length, slice_index, start, spare))
        self.words.extend(payload)
        return self

    def kernel(self, slice_index, start, words, spare=0):
        return self.raw(KERNEL, list(words), slice_index=slice_index, start=start, spare=spare)

    def lists(self, slice_index, counts, spare=0, payload_spare=None):
        assert len(counts) == PIXELS
        return self.raw(LISTS, counts_words(counts, payload_spare), slice_index=slice_index, spare=spare)

    def geometry(self, nx, ny, step_x, step_y, spare=0, payload_spare=0):
        return self.raw(GEOMETRY, [geometry_word(nx, ny, step_x, step_y, payload_spare)], spare=spare)

    def clear(self, spare=0):
        return self.raw(CLEAR, [], spare=spare)

    def frame(self, pixels, spare=None, header_spare=0):
        assert len(pixels) == PIXELS
        return self.raw(FRAME, pixel_words(pixels, spare), spare=header_spare)

    def readout(self, spare=0):
        return self.raw(READOUT, [], spare=spare)
