#!/usr/bin/env python3
"""Write a sign-off run's figures into the record, runs/signoff.csv."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run that the README cites")
    parser.add_argument("--csv", default="runs/signoff.csv")
    parser.add_argument("--like", help="a design whose recorded figures a design new to the record takes")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    name = report.get("name")
    figures = report.get("figures")
    if not name or not isinstance(figures, dict):
        sys.exit(f"record_figures: {args.report} names no design or holds no figures")

    with open(args.csv, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0]) != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {args.csv} is not a record of name, figure and value")

    # The figures that the record keeps for this design, from this run
    kept = [row for row in rows if row["name"] == name]
    if not kept and args.like:
        kept = [{"name": name, "figure": row["figure"], "value": ""} for row in rows if row["name"] == args.like]
        rows += kept
    if not kept:
        sys.exit(f"record_figures: {args.csv} has no figures of {name}; record them once with signoff --record")
    missing = [row["figure"] for row in kept if row["figure"] not in figures]
    if missing:
        sys.exit(f"record_figures: the run measured no {', '.join(missing)}")
    changed = 0
    for row in kept:
        value = figures[row["figure"]]
        text = f"{value:.6g}" if isinstance(value, float) else str(value)
        if text != row["value"]:
            print(f"record_figures: {name} {row['figure']} {row['value']} -> {text}")
            changed += 1
        row["value"] = text

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_figures: {len(kept)} figures of {name} from {args.report}, {changed} changed")


if __name__ == "__main__":
    main()
