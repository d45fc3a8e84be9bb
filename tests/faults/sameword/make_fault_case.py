#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import make_cases  # noqa: E402
from model import rsd_model as model  # noqa: E402
from model.rsd_model import Settings  # noqa: E402
from model.scenes import bar_scene  # noqa: E402

GENERATOR = "tests/faults/sameword/make_fault_case.py"


def full_width_bars():
    case = make_cases.Case("full_width_bars", "red bars across the whole width, whose horizontal edges "
                           "send each bank its two words of a radius in turn, so no bank gets the same word "
                           "twice in a row, dump mode")

    # Without vertical edges or corners every passing pixel votes straight up and down, and the edges
    # keep clear of the top and bottom lines so that no vote is dropped.
    bars = [(0, 9, 256, 13), (0, 20, 256, 23)]
    case.frame(bar_scene(32, bars, seed=401),
               Settings(lines_m1=31, dump=1, min_mag=64, k3=31, k5=31, k7=31))

    def check(result):
        for frame in result.frames:
            banks = [0] * 6
            for vote in frame.votes:
                banks[vote.bank] += 1
            make_cases.require(min(banks) > 0, f"frame {frame.index} leaves a bank without votes")
            runs = make_cases.same_word_runs(frame.votes)
            make_cases.require(max(runs) == 0, f"frame {frame.index} has same-word runs {runs}")
    case.check = check
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bad input of the same-word probe.")
    parser.add_argument("--out", default="tests/faults/sameword")
    args = parser.parse_args(argv)

    make_cases.GENERATOR = GENERATOR
    case = full_width_bars()
    result = model.run(case.beats, case.settings)
    case.check(result)
    make_cases.write_case(args.out, case, result)
    votes = sum(len(frame.votes) for frame in result.frames)
    print(f"{case.name}: {len(case.beats)} beats, {votes} votes, {len(result.records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
