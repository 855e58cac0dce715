#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CLASSES = (("sequential", "sequential"), ("clock", "clock tree"), ("combinational", "combinational"))


def load(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"power_grades: {path} is missing or empty")
    data = json.loads(path.read_text())
    for kind in ("classes", "figures"):
        if kind not in data:
            raise SystemExit(f"power_grades: {path} has no {kind}")
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("GRADE", "LANE", "TOP"),
                        help="a grade and the breakdowns (json) of the lane and the top at it")
    parser.add_argument("--lanes", type=int, required=True, help="lane instances of the top")
    parser.add_argument("--top", required=True, help="name of the top")
    arguments = parser.parse_args()

    rows = {}
    grades = []
    for grade, lane_file, top_file in arguments.grade:
        lane = load(lane_file)
        top = load(top_file)
        grades.append(grade)
        lane_total = lane["figures"]["power_mw"]
        lane_macro = lane["classes"]["macro"]
        rows.setdefault("Lane: SRAMs", {})[grade] = lane_macro
        for kind, title in CLASSES:
            rows.setdefault(f"Lane: {title}", {})[grade] = lane["classes"][kind]
        rows.setdefault("Lane", {})[grade] = lane_total
        own = 0.0
        for kind, title in CLASSES:
            rows.setdefault(f"Top's own cells: {title}", {})[grade] = top["classes"][kind]
            own += top["classes"][kind]
        rows.setdefault("Top's own cells", {})[grade] = own
        # Each lane counts at the lane's own figure of the grade, since the
        # top's sign-off counts a partition at its last whole run.
        rows.setdefault(f"Top with its {arguments.lanes} lanes", {})[grade] = own + arguments.lanes * lane_total

    width = max(len(title) for title in rows)
    print(f"POWER BY CLASS {arguments.top} (mW)")
    print(f"{'level and class':<{width}} " + " ".join(f"{grade + ' MHz':>10}" for grade in grades))
    for title, values in rows.items():
        print(f"{title:<{width}} " + " ".join(f"{values[grade]:10.3f}" for grade in grades))
    return 0


if __name__ == "__main__":
    sys.exit(main())
