import argparse
import random
import sys

from .rsd_model import MAGNITUDE_MAX, cell_score

GENERATOR = "model/score_vectors.py"
COUNT_LIMIT = 31


def cell_word(count, magnitude):
    return (count & 0x3F) << 10 | magnitude


def vectors(random_count=20000, seed=901):
    """Yields (counts, magnitudes) for radius indices 0, 1, 2."""

    # Every count and magnitude on each radius alone, so the score is that radius' own term
    for radius in range(3):
        for count in range(-COUNT_LIMIT, COUNT_LIMIT + 1):
            for magnitude in range(MAGNITUDE_MAX + 1):
                counts = [0, 0, 0]
                magnitudes = [0, 0, 0]
                counts[radius] = count
                magnitudes[radius] = magnitude
                yield counts, magnitudes

    # Equal terms on two or three radii
    for count in range(-COUNT_LIMIT, COUNT_LIMIT + 1):
        for magnitude in (1, 255, 256, 700, 1023):
            yield [count, count, count], [magnitude] * 3
            yield [0, count, -count], [0, magnitude, magnitude]
            yield [count, 0, count], [magnitude, 0, magnitude]

    # Mixed cells, including sums above 4095
    rng = random.Random(seed)
    for _ in range(random_count):
        counts = [int(rng.random() * 63) - COUNT_LIMIT for _ in range(3)]
        magnitudes = [int(rng.random() * (MAGNITUDE_MAX + 1)) for _ in range(3)]
        yield counts, magnitudes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write score path vectors from the reference model.")
    parser.add_argument("output")
    args = parser.parse_args(argv)

    lines = 0
    with open(args.output, "w") as out:
        out.write(f"// generator {GENERATOR}: {{2'b0, radius[1:0], score[11:0], cell7, cell5, cell3}}\n")
        for counts, magnitudes in vectors():
            score, radius = cell_score(counts, magnitudes)
            cells = 0
            for index in (2, 1, 0):
                cells = cells << 16 | cell_word(counts[index], magnitudes[index])
            out.write(f"{radius << 60 | score << 48 | cells:016x}\n")
            lines += 1
    print(f"{lines} score vectors in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
