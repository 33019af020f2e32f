"""Reads sign-off's report.json after its slack, electrical and clocks checks and prints one line:
worst setup slack, worst hold slack and total negative setup slack (ns, as scripts/slack_figures.py
reads them), then the pins over the slew limit at ss, tt and ff in the functional mode, then the clock
pins over the clock-pin slew limit. Used by the slew stage (flow/slew.tcl) to keep its edit only when
these figures improve. Exits 1, printing why, when a check did not run or an item cannot be read."""
import json
import re
import sys

from slack_figures import figures as slack_figures

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def item(report, check, name):
    items = [entry for entry in report["checks"][check]["items"] if entry["name"] == name]
    if len(items) != 1:
        raise ValueError(f"{check} has {len(items)} items named {name}")
    return items[0]


def pins_over(entry, pattern):
    """0 for a passing item; the count that the text gives for a failing one."""
    found = re.search(pattern, entry.get("text", ""))
    if entry.get("status") == "pass":
        if found and int(found.group(1)) != 0:
            raise ValueError(f"item {entry['name']} passes with {found.group(1)} pins over")
        return 0
    if entry.get("status") != "fail" or not found:
        raise ValueError(f"item {entry['name']} gives no count: {entry.get('status')} {entry.get('text', '')!r}")
    return int(found.group(1))


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    counts = [pins_over(item(report, "electrical", f"slew/func/{corner}"), r"^(\d+) pins over") for corner in CORNERS]
    clock = pins_over(item(report, "clocks", "slew/func/tt_025C_1v80"), r"(\d+) of \d+ pins over")
    return (*slack_figures(path), *counts, clock)


def main(path):
    try:
        values = figures(path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no slew figures in {path}: {error}")
        return 1
    print("{:.4f} {:.4f} {:.4f} {} {} {} {}".format(*values))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
