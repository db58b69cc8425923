# ============================================================================
# scenes.py  Synthetic die images with shifts and planted defects
# ============================================================================

import numpy as np

from correlator import BAND_ROWS, LINE_PIXELS, SEGMENT_PIXELS, SEGMENTS

PIXEL_MAX = 4095


class Texture:
    """Sum of plane waves, so it can be sampled at any sub-pixel position."""

    def __init__(self, seed, components=40, shortest=4.5, longest=16.0, contrast=95.0, mean=2048.0):
        rng = np.random.default_rng(seed)
        frequency = rng.uniform(1.0 / longest, 1.0 / shortest, components)
        angle = rng.uniform(0.0, 2.0 * np.pi, components)
        self.u = frequency * np.cos(angle)
        self.v = frequency * np.sin(angle)
        self.phase = rng.uniform(0.0, 2.0 * np.pi, components)
        self.contrast = contrast
        self.mean = mean

    def __call__(self, x, y):
        x = np.asarray(x, dtype=float)
        y = np.asarray(y, dtype=float)
        total = np.zeros(np.broadcast(x, y).shape)
        for u, v, phase in zip(self.u, self.v, self.phase):
            total += np.cos(2.0 * np.pi * (u * x + v * y) + phase)
        return self.mean + self.contrast * total


class RowPattern:
    """Varies down the image only, so every shift across ties exactly."""

    def __init__(self, seed, period=9.0, contrast=700.0, mean=2048.0):
        rng = np.random.default_rng(seed)
        self.phase = rng.uniform(0.0, 2.0 * np.pi, 2)
        self.period = period
        self.contrast = contrast
        self.mean = mean

    def __call__(self, x, y):
        y = np.asarray(y, dtype=float) + 0.0 * np.asarray(x, dtype=float)
        wave = (np.cos(2.0 * np.pi * y / self.period + self.phase[0])
                + 0.5 * np.cos(2.0 * np.pi * y / (0.37 * self.period) + self.phase[1]))
        return self.mean + self.contrast * wave


class ColumnAlternation:
    """Strong two-pixel period across on top of a weak texture."""

    def __init__(self, texture, amplitude=600.0, weight=0.4):
        self.texture = texture
        self.amplitude = amplitude
        self.weight = weight

    def __call__(self, x, y):
        x = np.asarray(x, dtype=float)
        base = self.texture(x, y)
        return (base - self.texture.mean) * self.weight + self.texture.mean \
            + self.amplitude * np.cos(np.pi * x)


class Flat:
    def __init__(self, value):
        self.value = value

    def __call__(self, x, y):
        return np.full(np.broadcast(np.asarray(x), np.asarray(y)).shape, float(self.value))


def quantize(image):
    return np.clip(np.rint(image), 0, PIXEL_MAX).astype(np.int64)


class Scene:
    def __init__(self, rows, seed):
        self.rows = rows
        self.rng = np.random.default_rng(seed)
        self.test = np.zeros((rows, LINE_PIXELS), dtype=np.int64)
        self.ref = np.zeros((rows, LINE_PIXELS), dtype=np.int64)
        self.defects = []

    def paint(self, pattern, shift=(0.0, 0.0), rows=None, columns=None, noise=0.0, test=True,
              ref=True):
        """The reference holds the pattern moved by shift (sx, sy), in pixels."""
        rows = np.arange(self.rows) if rows is None else np.asarray(rows)
        columns = np.arange(LINE_PIXELS) if columns is None else np.asarray(columns)
        y, x = np.meshgrid(rows, columns, indexing="ij")
        sx, sy = shift
        if test:
            image = pattern(x, y)
            if noise:
                image = image + self.rng.normal(0.0, noise, image.shape)
            self.test[np.ix_(rows, columns)] = quantize(image)
        if ref:
            image = pattern(x - sx, y - sy)
            if noise:
                image = image + self.rng.normal(0.0, noise, image.shape)
            self.ref[np.ix_(rows, columns)] = quantize(image)

    def paint_regions(self, pattern, shifts, noise=0.0):
        """shifts[band][segment] = (sx, sy); the last entry repeats below."""
        for band_start in range(0, self.rows, BAND_ROWS):
            band = min(band_start // BAND_ROWS, len(shifts) - 1)
            rows = np.arange(band_start, min(band_start + BAND_ROWS, self.rows))
            for segment in range(SEGMENTS):
                columns = np.arange(segment * SEGMENT_PIXELS, (segment + 1) * SEGMENT_PIXELS)
                self.paint(pattern, shifts[band][segment], rows, columns, noise)

    def plant(self, row, x, amount):
        self.test[row, x] = min(PIXEL_MAX, max(0, int(self.test[row, x]) + amount))
        self.defects.append((row, x, amount))

    def scatter(self, count, rows, columns, low=300, high=1500, cluster=0.3):
        rows = list(rows)
        columns = list(columns)
        for _ in range(count):
            row = int(self.rng.choice(rows))
            x = int(self.rng.choice(columns))
            amount = int(self.rng.integers(low, high)) * (1 if self.rng.random() < 0.5 else -1)
            self.plant(row, x, amount)
            if self.rng.random() < cluster and x + 1 < LINE_PIXELS:
                self.plant(row, x + 1, amount // 2)
