import random

from .rsd_model import WIDTH

# Only Random.random() is used, because it is the one generator that Python keeps stable for a
# given seed across versions. Shapes use only +, -, * and typed-in vertex tables, never pow or
# trigonometry, so the pixels do not depend on the C library.

SAMPLES = 4

RED = (200, 28, 32)
DEEP_RED = (170, 20, 30)
BLUE = (22, 70, 185)
WHITE = (236, 236, 232)
BLACK = (18, 18, 20)
POLE = (120, 122, 126)
TRUNK = (80, 60, 40)

# Unit vertices, y pointing down
OCTAGON = ((0.38268, -0.92388), (0.92388, -0.38268), (0.92388, 0.38268), (0.38268, 0.92388),
           (-0.38268, 0.92388), (-0.92388, 0.38268), (-0.92388, -0.38268), (-0.38268, -0.92388))
TRIANGLE = ((0.0, -1.0), (0.86603, 0.5), (-0.86603, 0.5))


# CANVAS

class Canvas:
    def __init__(self, height, color=(0, 0, 0)):
        self.height = height
        self.pixels = [[list(color) for _ in range(WIDTH)] for _ in range(height)]

    def vertical_gradient(self, top, bottom, upper, lower):
        span = max(bottom - top - 1, 1)
        for y in range(max(top, 0), min(bottom, self.height)):
            t = (y - top) / span
            color = [upper[k] + (lower[k] - upper[k]) * t for k in range(3)]
            for x in range(WIDTH):
                self.pixels[y][x] = list(color)

    def horizontal_tint(self, top, bottom, amount):
        for y in range(max(top, 0), min(bottom, self.height)):
            for x in range(WIDTH):
                shift = amount * (x - WIDTH / 2) / WIDTH
                self.pixels[y][x] = [value + shift for value in self.pixels[y][x]]

    def paint(self, inside, box, color, opacity=1.0):
        x0, y0, x1, y1 = box
        x0 = max(int(x0) - 1, 0)
        y0 = max(int(y0) - 1, 0)
        x1 = min(int(x1) + 2, WIDTH)
        y1 = min(int(y1) + 2, self.height)
        step = 1.0 / SAMPLES
        for y in range(y0, y1):
            for x in range(x0, x1):
                hits = 0
                for j in range(SAMPLES):
                    for i in range(SAMPLES):
                        if inside(x + (i + 0.5) * step, y + (j + 0.5) * step):
                            hits += 1
                if hits:
                    alpha = opacity * hits / (SAMPLES * SAMPLES)
                    pixel = self.pixels[y][x]
                    for k in range(3):
                        pixel[k] += (color[k] - pixel[k]) * alpha

    def disc(self, cx, cy, radius, color):
        limit = radius * radius
        self.paint(lambda x, y: distance2(x, y, cx, cy) <= limit,
                   (cx - radius, cy - radius, cx + radius, cy + radius), color)

    def ring(self, cx, cy, inner, outer, color):
        low = inner * inner
        high = outer * outer
        self.paint(lambda x, y: low <= distance2(x, y, cx, cy) <= high,
                   (cx - outer, cy - outer, cx + outer, cy + outer), color)

    def rectangle(self, x0, y0, x1, y1, color, opacity=1.0):
        self.paint(lambda x, y: x0 <= x < x1 and y0 <= y < y1, (x0, y0, x1, y1), color, opacity)

    def polygon(self, cx, cy, scale, unit_vertices, color):
        points = [(cx + scale * u, cy + scale * v) for u, v in unit_vertices]
        edges = list(zip(points, points[1:] + points[:1]))

        def inside(x, y):
            return all((bx - ax) * (y - ay) - (by - ay) * (x - ax) >= 0 for (ax, ay), (bx, by) in edges)

        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        self.paint(inside, (min(xs), min(ys), max(xs), max(ys)), color)

    def noise(self, rng, amplitude):
        for line in self.pixels:
            for pixel in line:
                for k in range(3):
                    pixel[k] += amplitude * (rng.random() + rng.random() - 1.0)

    def quantized(self):
        return [[tuple(min(255, max(0, int(value + 0.5))) for value in pixel) for pixel in line]
                for line in self.pixels]


def distance2(x, y, cx, cy):
    dx = x - cx
    dy = y - cy
    return dx * dx + dy * dy


def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def integer(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


def choice(rng, items):
    return items[integer(rng, 0, len(items) - 1)]


# SIGNS

def prohibitory(canvas, cx, cy, radius):
    canvas.disc(cx, cy, radius, RED)
    canvas.disc(cx, cy, min(radius * 0.78, radius - 1.0), WHITE)


def no_entry(canvas, cx, cy, radius):
    canvas.disc(cx, cy, radius, RED)
    canvas.rectangle(cx - 0.65 * radius, cy - 0.18 * radius - 0.3, cx + 0.65 * radius,
                     cy + 0.18 * radius + 0.3, WHITE)


def warning(canvas, cx, cy, radius):
    canvas.polygon(cx, cy, radius * 1.15, TRIANGLE, RED)
    canvas.polygon(cx, cy + 0.05 * radius, radius * 0.6, TRIANGLE, WHITE)


def stop(canvas, cx, cy, radius):
    canvas.polygon(cx, cy, radius, OCTAGON, RED)
    canvas.rectangle(cx - 0.6 * radius, cy - 0.15 * radius, cx + 0.6 * radius, cy + 0.15 * radius,
                     WHITE)


def mandatory(canvas, cx, cy, radius):
    canvas.disc(cx, cy, radius, BLUE)
    canvas.rectangle(cx - 0.15 * radius - 0.3, cy - 0.6 * radius, cx + 0.15 * radius + 0.3,
                     cy + 0.6 * radius, WHITE)


def information(canvas, cx, cy, radius):
    canvas.rectangle(cx - radius, cy - 0.8 * radius, cx + radius, cy + 0.8 * radius, BLUE)
    canvas.rectangle(cx - 0.3 * radius, cy - 0.5 * radius, cx + 0.3 * radius, cy + 0.5 * radius,
                     WHITE)


def red_plate(canvas, cx, cy, radius):
    canvas.rectangle(cx - radius, cy - 0.7 * radius, cx + radius, cy + 0.7 * radius, RED)
    canvas.rectangle(cx - radius + 1.2, cy - 0.7 * radius + 1.2, cx + radius - 1.2,
                     cy + 0.7 * radius - 1.2, WHITE)


SIGN_KINDS = (prohibitory, no_entry, warning, stop, mandatory, information, red_plate)


# CLUTTER

def tree(canvas, rng, x, ground, scale):
    canvas.rectangle(x - 0.8, ground - 3 * scale, x + 0.8, ground, TRUNK)
    green = (integer(rng, 35, 60), integer(rng, 80, 110), integer(rng, 30, 50))
    for _ in range(4):
        canvas.disc(x + uniform(rng, -1.5, 1.5) * scale, ground - uniform(rng, 3.5, 5.5) * scale,
                    uniform(rng, 1.6, 2.4) * scale, green)


def building(canvas, rng, x0, x1, top, ground, brick):
    if brick:
        wall = (integer(rng, 140, 165), integer(rng, 70, 85), integer(rng, 55, 70))
    else:
        shade = integer(rng, 135, 185)
        wall = (shade, shade - integer(rng, 0, 12), shade - integer(rng, 5, 25))
    canvas.rectangle(x0, top, x1, ground, wall)
    canvas.rectangle(x0, top, x1, top + 1.5, tuple(value * 0.7 for value in wall))
    gap = uniform(rng, 5.0, 8.0)
    y = top + 3
    while y + 3 < ground - 2:
        x = x0 + 2
        while x + 2.5 < x1 - 1:
            canvas.rectangle(x, y, x + 2.5, y + 3, (60, 70, 85))
            x += gap
        y += gap


def lamp_post(canvas, x, top, ground):
    canvas.rectangle(x - 0.6, top, x + 0.6, ground, POLE)
    canvas.rectangle(x - 0.6, top, x + 4.0, top + 1.0, POLE)


def truck(canvas, x0, length, top, height):
    canvas.rectangle(x0, top, x0 + length, top + height, DEEP_RED)
    canvas.rectangle(x0 + length, top + height * 0.3, x0 + length + 8, top + height, (200, 200, 205))
    for wheel in (x0 + 6, x0 + length - 6, x0 + length + 4):
        canvas.disc(wheel, top + height, 2.2, BLACK)


def barrier(canvas, x0, length, top, height):
    canvas.rectangle(x0, top, x0 + length, top + height, RED)
    x = x0 + 6
    while x < x0 + length - 4:
        canvas.rectangle(x, top, x + 3, top + height, WHITE)
        x += 12


# ROAD SCENE

def road_scene(seed, height):
    """A street view of the upper camera region: sky, buildings, trees, signs and a long red edge."""
    rng = random.Random(seed)
    canvas = Canvas(height)
    horizon = int(height * uniform(rng, 0.55, 0.68))

    # SKY AND ROAD
    canvas.vertical_gradient(0, horizon, (118, 158, 212), (188, 204, 224))
    canvas.horizontal_tint(0, horizon, uniform(rng, -12, 12))
    canvas.vertical_gradient(horizon, height, (104, 104, 108), (82, 82, 88))
    canvas.rectangle(0, horizon, WIDTH, horizon + 2, (72, 98, 52))
    dash = integer(rng, 0, 20)
    while dash < WIDTH:
        canvas.rectangle(dash, height - 4, dash + 10, height - 3, (215, 215, 210), 0.8)
        dash += 28

    # BUILDINGS AND TREES
    x = uniform(rng, -20, 10)
    while x < WIDTH:
        width = uniform(rng, 25, 55)
        if rng.random() < 0.7:
            top = horizon - uniform(rng, 0.25, 0.5) * height
            building(canvas, rng, x, x + width, top, horizon, rng.random() < 0.3)
        x += width + uniform(rng, 5, 30)
    for _ in range(integer(rng, 3, 6)):
        tree(canvas, rng, uniform(rng, 5, WIDTH - 5), horizon + 1, uniform(rng, 1.2, 2.2))
    for _ in range(integer(rng, 1, 3)):
        lamp_post(canvas, uniform(rng, 5, WIDTH - 10), uniform(rng, 2, horizon * 0.4), horizon + 2)

    # LONG RED EDGE
    if rng.random() < 0.5:
        truck(canvas, uniform(rng, 10, 90), uniform(rng, 80, 130), horizon - uniform(rng, 4, 8),
              uniform(rng, 10, 14))
    else:
        barrier(canvas, uniform(rng, 5, 80), uniform(rng, 90, 150), horizon - uniform(rng, 1, 3),
                uniform(rng, 3, 5))

    # SIGNS: every voting radius, and one larger
    radii = [3.2, 5.0, 7.0, uniform(rng, 9.5, 12.0)]
    radii += [uniform(rng, 2.8, 7.5) for _ in range(integer(rng, 2, 4))]
    placed = []
    for radius in radii:
        for _ in range(50):
            cx = uniform(rng, radius + 3, WIDTH - radius - 3)
            cy = uniform(rng, radius + 2, min(horizon, height - radius - 3))
            if all(distance2(cx, cy, px, py) > (radius + pr + 4) * (radius + pr + 4) for px, py, pr in placed):
                break
        placed.append((cx, cy, radius))
        canvas.rectangle(cx - 0.6, cy + radius, cx + 0.6, horizon + 2, POLE)
        choice(rng, SIGN_KINDS)(canvas, cx, cy, radius)

    canvas.noise(rng, 5.0)
    return canvas.quantized()


# DIRECTED SCENES

DARK = (12, 12, 14)
BRIGHT_RED = (255, 90, 70)


def cell_center(column, row):
    return 2 * column + 1.0, 2 * row + 1.0


def disc_field(height, discs, holes, seed, targets=(), background=DARK):
    """Bright red discs, dark holes in red plates and two-step targets, centered on cells."""
    rng = random.Random(seed)
    canvas = Canvas(height, background)
    for column, row, radius in discs:
        cx, cy = cell_center(column, row)
        canvas.disc(cx, cy, radius, BRIGHT_RED)
    for column, row, radius in holes:
        cx, cy = cell_center(column, row)
        canvas.disc(cx, cy, radius + 4, BRIGHT_RED)
        canvas.disc(cx, cy, radius, background)

    # Two luma steps of about 120 give weight 15 at two radii in one cell.
    for column, row, outer, inner in targets:
        cx, cy = cell_center(column, row)
        canvas.disc(cx, cy, outer, (255, 100, 80))
        canvas.disc(cx, cy, inner, (255, 245, 235))
    canvas.noise(rng, 3.0)
    return canvas.quantized()


def bar_scene(height, bars, seed, background=DARK, color=RED):
    """Red rectangles (x0, y0, x1, y1) on a dark background, pixel aligned."""
    rng = random.Random(seed)
    canvas = Canvas(height, background)
    for x0, y0, x1, y1 in bars:
        canvas.rectangle(x0, y0, x1, y1, color)
    canvas.noise(rng, 2.0)
    return canvas.quantized()


def plain_scene(height, seed):
    """Sky, road and grey buildings with no red or blue in them."""
    rng = random.Random(seed)
    canvas = Canvas(height)
    horizon = height * 2 // 3
    canvas.vertical_gradient(0, horizon, (150, 165, 180), (195, 200, 205))
    canvas.vertical_gradient(horizon, height, (104, 104, 108), (82, 82, 88))
    x = 10.0
    while x < WIDTH - 30:
        shade = integer(rng, 120, 170)
        canvas.rectangle(x, horizon - uniform(rng, 4, horizon - 2), x + 24, horizon, (shade, shade, shade))
        x += uniform(rng, 30, 50)
    canvas.noise(rng, 4.0)
    return canvas.quantized()
