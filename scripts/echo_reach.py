#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import bsd_model  # noqa: E402
import stimulus  # noqa: E402


# CASE
# One bootstrap between stretches of data, received over the direct path and an echo of the same strength,
# with the echo's phase, the carrier offset and the signaling values drawn from the seed.

def echo_case(echo_delay, seed, snr_db):
    rng = np.random.default_rng(seed)
    values = [int(v) for v in rng.integers(1, 2048, 3)]
    offset = float(rng.uniform(-4.4, 4.4))
    phase = float(rng.uniform(0, 2 * np.pi))
    stream = stimulus.Stream(rng)
    stream.gap(2800)
    stream.add(values, offset, paths=((0.0, 1.0), (float(echo_delay), complex(np.exp(1j * phase)))))
    stream.gap(1000)
    return stimulus.finish(stream, snr_db), values


def outcome(echo_delay, seed, snr_db):
    case, values = echo_case(echo_delay, seed, snr_db)
    trace = {}
    _, results = bsd_model.run(case["re"], case["im"], case["registers"], (), trace)
    attempts = trace["segments"][0]["attempts"]
    failed = [attempt["outcome"] for attempt in attempts if attempt["outcome"] != "record"]
    checks = all(symbol.get("metric_check", True) for attempt in attempts for symbol in attempt["symbols"])
    if len(results) != 1:
        return "no record" if not results else "%d records" % len(results), checks, failed
    if results[0]["signaling"] != values:
        return "values %s" % results[0]["signaling"], checks, failed
    return "record", checks, failed


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Bootstraps over a direct path and an echo of equal strength")
    parser.add_argument("--delays", type=int, nargs="+", default=list(range(0, 481, 20)) + list(range(482, 521, 2)))
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 21)))
    parser.add_argument("--snr", type=float, default=20.0)
    arguments = parser.parse_args()

    reach = None
    broken = False
    for echo_delay in arguments.delays:
        row = [outcome(echo_delay, seed, arguments.snr) for seed in arguments.seeds]
        good = sum(1 for result, checks, _ in row if result == "record" and checks)
        print("delay %4d  %d of %d  %s" % (echo_delay, good, len(row),
                                           "; ".join("%s%s" % (result, "" if not failed else " (%s)" % ", ".join(failed))
                                                     for result, _, failed in row)))
        broken = broken or good < len(row)
        if not broken:
            reach = echo_delay
    print("every bootstrap recorded, with its values, up to an echo delay of %s samples" % reach)
    return 0


if __name__ == "__main__":
    sys.exit(main())
