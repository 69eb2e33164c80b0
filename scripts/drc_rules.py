#!/usr/bin/env python3
# ==============================================================================
# drc_rules.py    Failed DRC rules of a sign-off report
# ==============================================================================
"""Print the rules of the failed items of the drc check in a sign-off report.

The ECO round routes again the nets at the markers of these rules. A check
that is open has failed rules that a pending row covers, and they count as
failed. A report without a drc check whose deck ran is an error, so that a
round never starts as if the layout were clean when the deck did not run.
"""

import argparse
import json
import sys


def failed_rules(report):
    checks = report.get("checks", {})
    if "drc" not in checks:
        raise ValueError("the report holds no drc check")
    drc = checks["drc"]
    status = drc.get("status")
    if status not in ("pass", "fail", "open"):
        raise ValueError(f"the drc check did not run to a verdict ({status})")
    decks = [item for item in drc.get("items", []) if item.get("name") == "deck"]
    if not decks or decks[0].get("status") != "pass":
        raise ValueError("the drc check has no deck item that ran")
    rules = []
    for item in drc.get("items", []):
        name = item.get("name", "")
        if item.get("status") == "pass":
            continue
        if not name.startswith("rule/"):
            raise ValueError(f"drc item {name} failed, and it names no rule")
        rules.append(name[len("rule/"):])
    if status in ("fail", "open") and not rules:
        raise ValueError(f"the drc check is {status} with no failed rule")
    return rules


def main():
    parser = argparse.ArgumentParser(description="failed DRC rules of a sign-off report")
    parser.add_argument("report", help="report.json of a sign-off run with the drc check")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            rules = failed_rules(json.load(stream))
    except (OSError, ValueError) as error:
        print(f"drc_rules: {args.report}: {error}", file=sys.stderr)
        return 1
    print(" ".join(rules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
