#!/usr/bin/env python3
"""Bench runs of a speed grade, one plusargs entry a line, from a design's released list."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design's JSON file in designs/")
    parser.add_argument("period_ps", type=int, help="clk_core period of the grade")
    arguments = parser.parse_args()
    design = json.load(open(arguments.design))
    released_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    period_ns = arguments.period_ps / 1000

    # The power scripts give every run the released period after its own
    # plusargs, and the bench keeps the first period that it is given, so an
    # entry that sets a period keeps it and the released grade needs none.
    for entry in design["bench"]["plusargs"]:
        own_period = any(word.startswith("+period_ns=") for word in entry.split())
        if not own_period and abs(period_ns - released_ns) > 1e-6:
            entry += f" +period_ns={period_ns:g}"
        print(entry)
    return 0


if __name__ == "__main__":
    sys.exit(main())
