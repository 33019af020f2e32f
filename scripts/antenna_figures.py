"""Reads sign-off's report.json after its antenna check and prints the number of nets that break an
antenna rule (0 when the check passes). Used by the long-nets stage (flow/long_nets.tcl) to keep its
edit only when that number falls. Exits 1, printing why, when the check did not run or its count
cannot be read."""
import json
import re
import sys


def nets_over(path):
    with open(path) as handle:
        report = json.load(handle)
    items = [entry for entry in report["checks"]["antenna"]["items"] if entry["name"] == "nets"]
    if len(items) != 1:
        raise ValueError(f"the antenna check has {len(items)} items named nets")
    entry = items[0]
    found = re.search(r"^(\d+) nets? breaks? an antenna rule", entry.get("text", ""))
    if entry.get("status") == "pass":
        if found and int(found.group(1)) != 0:
            raise ValueError(f"the antenna check passes with {found.group(1)} nets over")
        return 0
    if entry.get("status") != "fail" or not found:
        raise ValueError(f"the antenna check gives no count: {entry.get('status')} {entry.get('text', '')!r}")
    return int(found.group(1))


def main(path):
    try:
        count = nets_over(path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no antenna figure in {path}: {error}")
        return 1
    print(count)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
