#!/usr/bin/env python3
"""Failing setup paths of an OpenSTA JSON path report (path_report.tcl) by endpoint class:
for each class the count, the worst slack and that path's launch and capture clock latency,
data delay, delay in hold-repair cells (instances named hold*), routed wire length between
pins, and distance from start to end; then the class's mean clock skew (launch minus capture
latency, both with their derates) and mean hold-cell delay.

Usage: path_anatomy.py REPORT.json. Used for records r33 and r34; not part of any check.
"""
import collections
import json
import re
import sys

PS = 1e12
UM = 1e6


def endpoint_class(name):
    key = re.sub(r"\[[0-9]+\]", "", name)
    key = re.sub(r"\$_.*$", "", key)
    if key.startswith("_"):
        return "clock-gate enable"
    return re.sub(r"/[A-Z]+$", "", key)


def main():
    text = open(sys.argv[1]).read()
    start = text.find("{")
    if start < 0:
        sys.exit("path_anatomy: no JSON in " + sys.argv[1])
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit("path_anatomy: the report holds no path")
    classes = collections.defaultdict(list)
    for check in checks:
        data = check["source_path"]
        launch = check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else 0.0
        capture = check["target_clock_path"][-1]["arrival"] * PS
        hold = 0.0
        wire = 0.0
        for before, pin in zip(data, data[1:]):
            if pin.get("instance", "").startswith("hold") and before.get("instance") == pin["instance"]:
                hold += (pin["arrival"] - before["arrival"]) * PS
            if pin.get("net") and before.get("net") == pin.get("net"):
                wire += (abs(pin["x"] - before["x"]) + abs(pin["y"] - before["y"])) * UM
        delay = (data[-1]["arrival"] - data[0]["arrival"]) * PS
        distance = (abs(data[0]["x"] - data[-1]["x"]) + abs(data[0]["y"] - data[-1]["y"])) * UM
        classes[endpoint_class(check["endpoint"])].append(
            (check["slack"] * PS, launch, capture, delay, hold, wire, distance))
    print("%-52s %5s %8s | %6s %6s %6s %6s %6s %6s | %6s %6s" % (
        "endpoint class", "paths", "worst", "launch", "capt", "data", "hold", "wire", "dist",
        "skew", "hold"))
    for name, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        worst = min(paths)
        skew = sum(p[1] - p[2] for p in paths) / len(paths)
        hold = sum(p[4] for p in paths) / len(paths)
        print("%-52s %5d %8.1f | %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f | %6.0f %6.0f" % (
            name[:52], len(paths), worst[0], worst[1], worst[2], worst[3], worst[4], worst[5],
            worst[6], skew, hold))
    every = [p for paths in classes.values() for p in paths]
    padded = [p for p in every if p[4] > 0]
    print("paths %d, with hold-repair cells %d, their hold-cell delay %.0f ps on average" % (
        len(every), len(padded), sum(p[4] for p in padded) / max(1, len(padded))))


if __name__ == "__main__":
    main()
