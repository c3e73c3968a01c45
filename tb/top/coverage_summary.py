#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

TARGET = 90.0

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fields(key):
    result = {}
    for item in key.split("\x01"):
        if "\x02" in item:
            name, _, value = item.partition("\x02")
            result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    results = os.path.join(options.work, "results.txt")
    failed = [line for line in open(results) if line.startswith("RESULT FAIL")] if os.path.exists(results) else ["none"]
    data = sorted(glob.glob(os.path.join(options.work, "run", "*", "coverage.dat")))
    if not data or failed:
        print("RESULT FAIL tb-coverage %d coverage files, %d scenarios failed or did not run" % (len(data), len(failed)))
        return 1

    merged = os.path.join(options.work, "merged.dat")
    subprocess.run(["verilator_coverage", "--write", merged] + data, check=True, capture_output=True)

    # A point counts once over all instances of its module
    wanted = set(os.path.normpath(path) for path in options.sources)
    points = {}
    with open(merged) as stream:
        for line in stream:
            match = POINT.match(line.rstrip("\n"))
            if not match:
                continue
            info = fields(match.group(1))
            source = os.path.normpath(info.get("f", ""))
            if source not in wanted:
                continue
            key = (source, info.get("l"), info.get("n"), info.get("o"))
            points[key] = max(points.get(key, 0), int(match.group(2)))

    if not points:
        print("RESULT FAIL tb-coverage no coverage point in the RTL sources")
        return 1
    per_file = collections.defaultdict(lambda: [0, 0])
    for (source, _, _, _), count in points.items():
        per_file[source][1] += 1
        per_file[source][0] += count > 0
    covered = sum(hit for hit, _ in per_file.values())
    total = sum(all_points for _, all_points in per_file.values())
    percent = 100.0 * covered / total

    report = os.path.join(options.work, "summary.txt")
    with open(report, "w") as out:
        for source, (hit, all_points) in sorted(per_file.items(), key=lambda item: item[1][0] / item[1][1]):
            out.write("%6.1f%%  %5d of %5d  %s\n" % (100.0 * hit / all_points, hit, all_points, source))
    status = "PASS" if percent >= TARGET else "FAIL"
    print("RESULT %s tb-coverage RTL line coverage %.1f%% (%d of %d points, target %.0f%%), per file in %s"
          % (status, percent, covered, total, TARGET, report))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
