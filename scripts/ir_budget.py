#!/usr/bin/env python3
"""Adds the top's drop at each partition instance's supply pins to the partition's own worst drop."""

import argparse
import sys

import numpy as np

from ir_map import ReportError, read_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--instances", nargs="+",
                        default=["u_compositor_0", "u_compositor_1", "u_compositor_2", "u_compositor_3"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power relative to the virus run")
    parser.add_argument("--limit-mv", type=float, default=24.0, help="static drop limit at the scaled power")
    options = parser.parse_args()

    print("IR budget: top %s, partition %s, %g x virus power, limit %.2f mV per rail" % (
        options.top, options.partition, options.scale, options.limit_mv))
    failed = False
    for rail in options.rails:
        try:
            top_names, _, _, top_drop = read_pins(options.top, rail)
            _, _, _, partition_drop = read_pins(options.partition, rail)
        except (ReportError, OSError) as error:
            print("%s: %s" % (rail, error))
            failed = True
            continue
        own_mv = float(partition_drop.max()) * 1000.0 * options.scale

        # The top's drop at an instance is its worst supply pin
        names = np.array([name.replace("\\", "") for name in top_names])
        for instance in options.instances:
            pins = top_drop[names == instance]
            if len(pins) == 0:
                print("%s %s: no supply pin in the top's voltage report" % (rail, instance))
                failed = True
                continue
            top_mv = float(pins.max()) * 1000.0 * options.scale
            total_mv = top_mv + own_mv
            verdict = "over" if total_mv > options.limit_mv else "within"
            failed |= total_mv > options.limit_mv
            print("%s %s: top %.3f mV + partition %.3f mV = %.3f mV, %s %.2f mV" % (
                rail, instance, top_mv, own_mv, total_mv, verdict, options.limit_mv))

    print("IR BUDGET FAIL" if failed else "IR BUDGET PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
