"""Bright-field disc, SSB lunes and the per-slice kernel lists."""

import math

DETECTOR = 12
PIXELS = DETECTOR * DETECTOR
SLICES = 8
FREQUENCIES = 2048


def slice_of(qy):
    return (~qy & 7) if (qy >> 3) & 1 else qy & 7


def local_of(qx, qy):
    return ((qy >> 3) << 6) | (qx & 63)


def frequency_of(qx, qy):
    return (qy << 6) | (qx & 63)


def from_local(slice_index, local):
    qx = local & 63
    if qx >= 32:
        qx -= 64
    high = local >> 6
    qy = (high << 3) | (slice_index ^ (7 if high & 1 else 0))
    return qx, qy


def slice_of_frequency(f):
    return slice_of(f >> 6)


class Geometry:
    """Aperture, detector sampling of the scan frequencies, and probe aberrations."""

    def __init__(self, radius=5.8, pixels_per_q=0.34, centre=(5.5, 5.5),
                 defocus=1.5, astigmatism=0.4, astigmatism_angle=0.6,
                 spherical=0.8):
        self.radius = radius
        self.pixels_per_q = pixels_per_q
        self.centre = centre
        self.defocus = defocus
        self.astigmatism = astigmatism
        self.astigmatism_angle = astigmatism_angle
        self.spherical = spherical

    def describe(self):
        return (f"disc radius {self.radius} px at {self.centre}, "
                f"{self.disc_pixels()} pixels inside, "
                f"shift {self.pixels_per_q} px per frequency step, "
                f"defocus {self.defocus}, astigmatism {self.astigmatism} "
                f"at {self.astigmatism_angle} rad, spherical {self.spherical} "
                f"(turns at the disc edge)")

    def inside(self, x, y):
        dx = x - self.centre[0]
        dy = y - self.centre[1]
        return dx * dx + dy * dy < self.radius * self.radius

    def disc_pixels(self):
        return sum(self.inside(p % DETECTOR, p // DETECTOR) for p in range(PIXELS))

    # aberration phase in turns, argument in detector pixels
    def chi(self, x, y):
        u = (x - self.centre[0]) / self.radius
        v = (y - self.centre[1]) / self.radius
        rho2 = u * u + v * v
        angle = math.atan2(v, u)
        return (self.defocus * rho2
                + self.astigmatism * rho2 * math.cos(2 * (angle - self.astigmatism_angle))
                + self.spherical * rho2 * rho2)

    def lune_phase(self, x, y, qx, qy):
        """Weight phase in turns of pixel (x, y) for (qx, qy), or None outside both lunes."""
        if not self.inside(x, y):
            return None
        sx = qx * self.pixels_per_q
        sy = qy * self.pixels_per_q
        minus = self.inside(x - sx, y - sy)
        plus = self.inside(x + sx, y + sy)
        if minus and not plus:
            return self.chi(x - sx, y - sy) - self.chi(x, y)
        if plus and not minus:
            return self.chi(x, y) - self.chi(x + sx, y + sy) + 0.5
        return None

    def slice_lists(self):
        """Per slice, per pixel: list of (local, weight phase in turns)."""
        lists = [[[] for _ in range(PIXELS)] for _ in range(SLICES)]
        for qy in range(32):
            s = slice_of(qy)
            for qx in range(-32, 32):
                local = local_of(qx, qy)
                for p in range(PIXELS):
                    phase = self.lune_phase(p % DETECTOR, p // DETECTOR, qx, qy)
                    if phase is not None:
                        lists[s][p].append((local, phase))
        return lists


def quantize_phase(turns):
    return int(math.floor(turns * 256 + 0.5)) & 255
