"""Orders each pixel's entries into kernel words for the four lanes."""

import random

from .lune import PIXELS, quantize_phase
from .ssb_model import Crossbar

SLOTS = 4


def bank_of(local):
    return local & 3


def pack_pixel(entries):
    """Return the pixel's entries in list order (entry j goes to word j/4, slot j%4).

    Every entry that can stay in the slot of its own bank does. The rest fill the
    slots a short bank leaves free, in a lane below their bank where possible:
    the crossbar serves the lowest lane first, so such an entry costs its own bank
    one cycle of queue slack, while one in a higher lane waits until the bank's
    own lane runs dry.
    """
    if not entries:
        return []
    banks = [[] for _ in range(SLOTS)]
    for entry in sorted(entries):
        banks[bank_of(entry[0])].append(entry)
    count = len(entries)
    words = (count + SLOTS - 1) // SLOTS
    last = count - SLOTS * (words - 1)
    capacity = [words - 1 + (1 if k < last else 0) for k in range(SLOTS)]

    # columns: native entries first, then the overflow of the other banks
    columns = [banks[k][:capacity[k]] for k in range(SLOTS)]
    overflow = [banks[b][capacity[b]:] for b in range(SLOTS)]
    foreign = [[] for _ in range(SLOTS)]
    for bank in (1, 2, 3, 0):
        preferred = list(range(bank - 1, -1, -1)) + list(range(SLOTS - 1, bank, -1))
        for entry in overflow[bank]:
            for column in preferred:
                if len(columns[column]) + len(foreign[column]) < capacity[column]:
                    foreign[column].append(entry)
                    break

    # foreign entries spread evenly down each column
    grid = [[None] * SLOTS for _ in range(words)]
    for k in range(SLOTS):
        rows = capacity[k]
        extra = len(foreign[k])
        spots = set()
        for i in range(extra):
            spots.add(min(rows - 1, (2 * i + 1) * rows // (2 * extra)))
        spot = 0
        while len(spots) < extra:
            if spot not in spots:
                spots.add(spot)
            spot += 1
        native = iter(columns[k])
        moved = iter(foreign[k])
        for row in range(rows):
            grid[row][k] = next(moved) if row in spots else next(native)

    return [entry for row in grid for entry in row if entry is not None]


def bank_word(order, start):
    word = [-1] * SLOTS
    for k, entry in enumerate(order[start:start + SLOTS]):
        word[k] = bank_of(entry[0])
    return tuple(word)


def bank_words(order):
    return [bank_word(order, start) for start in range(0, len(order), SLOTS)]


def variants(order, generator, tries):
    """The packed order and row and slot shuffles of it that keep every native entry in place."""
    yield order
    if not order:
        return
    rows = [order[start:start + SLOTS] for start in range(0, len(order), SLOTS)]
    full = rows[:-1] if len(rows[-1]) < SLOTS else rows
    tail = rows[len(full):]
    for _ in range(tries):
        shuffled = [list(row) for row in full]
        generator.shuffle(shuffled)
        rows = shuffled + [list(row) for row in tail]
        for row in rows:
            foreign = [k for k, entry in enumerate(row) if bank_of(entry[0]) != k]
            moved = [row[k] for k in foreign]
            generator.shuffle(moved)
            for k, entry in zip(foreign, moved):
                row[k] = entry
        yield [entry for row in rows for entry in row]


def pack_slice(pixel_lists, tries=24, lookahead=1, seed=1, model=None, policy="lowest"):
    """Per-pixel entry lists of one slice to (counts, kernel words).

    Entries are (local, weight) pairs with the weight already quantized. Each
    pixel's columns come from pack_pixel; then a few row orders and slot swaps of
    the moved entries are tried on the crossbar model, continuing into the next
    pixel, and the one that issues soonest is kept. A kernel word is a tuple of up
    to four 16-bit entries.

    The model grants by `policy` unless a model is given. The ECO revision's
    packer is policy "arrival": pack_pixel stays as it is, because a lower lane
    does no harm under that order, and only the ranking of candidates changes.
    """
    if model is None:
        model = Crossbar(policy=policy)
    orders = [pack_pixel(pixel_lists[p]) for p in range(PIXELS)]
    for p in range(PIXELS):
        following = [word for q in range(p + 1, min(p + 1 + lookahead, PIXELS)) for word in bank_words(orders[q])]
        generator = random.Random(seed * 1000 + p)
        best = None
        for candidate in variants(orders[p], generator, tries):
            trial = model.copy()
            trial.run(bank_words(candidate) + following)
            score = (trial.cycle, sum(trial.reserved))
            if best is None or score < best[0]:
                best = (score, candidate)
        orders[p] = best[1]
        model.run(bank_words(orders[p]))

    counts = [len(order) for order in orders]
    words = []
    for order in orders:
        for start in range(0, len(order), SLOTS):
            words.append(tuple((local << 8) | weight for local, weight in order[start:start + SLOTS]))
    return counts, words


def quantize_lists(slice_lists):
    return [[[(local, quantize_phase(phase)) for local, phase in pixel] for pixel in lists]
            for lists in slice_lists]
