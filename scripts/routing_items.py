"""Reads sign-off's report.json and exits 0 only when its routing check ran and every item of it
passes, items about the open-items file (pending/...) aside; prints the count or the failing items.
Used by the flow's routing gate (routing_check_passes in flow/wires.tcl)."""
import json
import sys


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["routing"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no routing items in {path}: {error}")
        return 1
    judged = [item for item in items if not item["name"].startswith("pending")]
    failing = [f"{item['name']}: {item.get('text', '')}" for item in judged if item.get("status") != "pass"]
    if not judged:
        print(f"no routing items in {path}")
        return 1
    if failing:
        print(" / ".join(failing)[:600])
        return 1
    print(f"{len(judged)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
