"""Kernel words per slice for the workload geometry under two slice maps."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.lune import Geometry, PIXELS, DETECTOR, SLICES, slice_of  # noqa: E402

CAPACITY = 2560


def high_bits_map(qy):
    return qy >> 2


def words_per_slice(geometry, slice_map):
    counts = [[0] * PIXELS for _ in range(SLICES)]
    for qy in range(32):
        s = slice_map(qy)
        for qx in range(-32, 32):
            for p in range(PIXELS):
                if geometry.lune_phase(p % DETECTOR, p // DETECTOR, qx, qy) is not None:
                    counts[s][p] += 1
    return [sum((c + 3) // 4 for c in counts[s]) for s in range(SLICES)]


def main():
    geometry = Geometry()
    print(geometry.describe())
    print(f"kernel words per slice (capacity {CAPACITY})")
    for name, slice_map in (("slice = f[10:8]", high_bits_map),
                            ("slice = qy[2:0], inverted when qy[3]", slice_of)):
        words = words_per_slice(geometry, slice_map)
        over = sum(w > CAPACITY for w in words)
        print(f"{name:40s} {' '.join(f'{w:5d}' for w in words)}  largest {max(words)}, {over} over")


if __name__ == "__main__":
    main()
