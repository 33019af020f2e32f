"""Reads sign-off's report.json after its slack check and prints the worst setup slack, the worst hold
slack and the total negative setup slack over every mode and corner, in ns, as one line of three
numbers. Used by the ECO (flow/eco.tcl) to keep a timing pass only when sign-off's slack improves.
Exits 1, printing why, when the check did not run or a figure cannot be read."""
import json
import re
import sys


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    setup = float(report["figures"]["setup_slack_ns"])
    hold = float(report["figures"]["hold_slack_ns"])
    items = report["checks"]["slack"]["items"]
    total = 0.0
    failing = [item for item in items if item["name"].startswith("setup/") and item.get("status") != "pass"]
    for item in failing:
        found = re.search(r"by (-?[0-9.]+) ns in all", item.get("text", ""))
        if not found:
            raise ValueError(f"item {item['name']} gives no total: {item.get('text', '')!r}")
        total -= abs(float(found.group(1)))
    if setup < 0 and not failing:
        raise ValueError(f"setup slack {setup} ns but no failing setup item")
    return setup, hold, total


def main(path):
    try:
        setup, hold, total = figures(path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no slack figures in {path}: {error}")
        return 1
    print(f"{setup:.4f} {hold:.4f} {total:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
