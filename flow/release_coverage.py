#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")
DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def fields(key):
    result = {}
    for item in key.split("\x01"):
        name, mark, value = item.partition("\x02")
        if mark:
            result[name] = value
    return result


def point_lines(info):
    span = info.get("S") or info.get("l")
    lines = set()
    for part in span.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def simulation_lines(path):
    # Each open conditional is held as [macro, true while in the branch taken with the macro defined]
    stack = []
    result = set()
    with open(path) as source:
        for number, text in enumerate(source, 1):
            match = DIRECTIVE.match(text)
            if match:
                word, name = match.groups()
                if word in ("ifdef", "ifndef"):
                    stack.append([name, word == "ifdef"])
                elif word == "elsif":
                    stack[-1] = ["", False]
                elif word == "else":
                    stack[-1][1] = not stack[-1][1]
                else:
                    stack.pop()
                continue
            if any(macro == "SIMULATION" and defined for macro, defined in stack):
                result.add(number)
    return result


def unit_of(source):
    return os.path.dirname(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--scenarios", type=int, required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    # SCENARIOS
    results_path = os.path.join(options.work, "results.txt")
    results = open(results_path).read().splitlines() if os.path.exists(results_path) else []
    passed = [line for line in results if line.startswith("RESULT PASS")]
    failed = [line for line in results if not line.startswith("RESULT PASS")]
    data = sorted(glob.glob(os.path.join(options.work, "run", "*", "coverage.dat")))
    scenarios_good = not failed and len(passed) == options.scenarios and len(data) == options.scenarios
    if scenarios_good:
        print("RESULT PASS coverage:scenarios %d of %d passed" % (len(passed), options.scenarios))
    else:
        reason = failed[0] if failed else "no verdict line"
        print("RESULT FAIL coverage:scenarios %d of %d passed, %d coverage files, first problem: %s"
              % (len(passed), options.scenarios, len(data), reason))
        if not data:
            return 1

    # MERGE
    merged = os.path.join(options.work, "merged.dat")
    subprocess.run(["verilator_coverage", "--write", merged] + data, check=True, capture_output=True)

    # LINES OF EACH FILE
    # A line counts once over every instance and parameter set of its module, and is covered
    # when any line or branch block that spans it ran at least once.
    wanted = set(os.path.normpath(path) for path in options.sources)
    excluded = {path: simulation_lines(path) for path in wanted}
    hit = collections.defaultdict(dict)
    parsed = 0
    with open(merged) as stream:
        for raw in stream:
            match = POINT.match(raw.rstrip("\n"))
            if not match:
                continue
            parsed += 1
            info = fields(match.group(1))
            source = os.path.normpath(info.get("f", ""))
            if source not in wanted:
                continue
            count = int(match.group(2))
            for line in point_lines(info):
                hit[source][line] = hit[source].get(line, False) or count > 0
    if not parsed or not hit:
        print("RESULT FAIL coverage:lines no coverage point of the RTL in %s" % merged)
        return 1

    per_file = {}
    for source in sorted(wanted):
        lines = hit.get(source, {})
        kept = {line: value for line, value in lines.items() if line not in excluded[source]}
        dropped = len(lines) - len(kept)
        per_file[source] = (sum(kept.values()), len(kept), dropped,
                            sorted(line for line, value in kept.items() if not value))

    # REPORTS
    covered = sum(item[0] for item in per_file.values())
    total = sum(item[1] for item in per_file.values())
    dropped = sum(item[2] for item in per_file.values())
    dropped_hit = sum(value for source in wanted for line, value in hit.get(source, {}).items()
                      if line in excluded[source])
    percent = 100.0 * covered / total

    per_unit = collections.defaultdict(lambda: [0, 0, 0])
    for source, (file_hit, file_total, file_dropped, _) in per_file.items():
        unit = per_unit[unit_of(source)]
        unit[0] += file_hit
        unit[1] += file_total
        unit[2] += file_dropped

    # An export of a commit for a release run is no git checkout, so it names the commit itself
    inside = subprocess.run(["git", "rev-parse", "--is-inside-work-tree"], capture_output=True, text=True)
    changed = []
    if inside.returncode == 0:
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests"],
                                 capture_output=True, text=True).stdout.splitlines()
        tree = "working tree, %d files under rtl, tb and tests differ from the commit" % len(changed)
    else:
        tree = "export of the commit"
    with open(os.path.join(options.work, "summary.txt"), "w") as out:
        out.write("commit %s, %s\n" % (options.commit or "unknown", tree))
        for line in changed:
            out.write("  %s\n" % line)
        out.write("\nunit            covered   lines  percent  excluded\n")
        for unit, (unit_hit, unit_total, unit_dropped) in sorted(per_unit.items()):
            if unit_total:
                out.write("%-14s %8d %7d %7.1f%% %9d\n"
                          % (unit, unit_hit, unit_total, 100.0 * unit_hit / unit_total, unit_dropped))
            else:
                out.write("%-14s %8d %7d %8s %9d\n" % (unit, 0, 0, "-", unit_dropped))
        out.write("%-14s %8d %7d %7.1f%% %9d\n\n" % ("total", covered, total, percent, dropped))
        out.write("file                                covered   lines  percent  excluded\n")
        for source, (file_hit, file_total, file_dropped, _) in sorted(per_file.items()):
            if file_total:
                out.write("%-35s %8d %7d %7.1f%% %9d\n"
                          % (source, file_hit, file_total, 100.0 * file_hit / file_total, file_dropped))
            elif file_dropped:
                out.write("%-35s %8d %7d %8s %9d\n" % (source, 0, 0, "-", file_dropped))

    with open(os.path.join(options.work, "uncovered.txt"), "w") as out:
        for source, (_, _, _, missing) in sorted(per_file.items()):
            text = open(source).read().splitlines()
            for line in missing:
                out.write("%s:%d: %s\n" % (source, line, text[line - 1].strip()))

    all_percent = 100.0 * (covered + dropped_hit) / (total + dropped)
    detail = ("%.1f%% (%d of %d lines, bar %g%%), %d SIMULATION-only lines excluded, %.1f%% with them"
              % (percent, covered, total, options.bar, dropped, all_percent))
    # A figure from a run with a failed scenario is shown but never passes
    if not scenarios_good:
        print("RESULT FAIL coverage:lines %s, not counted because a scenario failed" % detail)
        return 1
    if percent >= options.bar:
        print("RESULT PASS coverage:lines %s" % detail)
        return 0
    print("RESULT FAIL coverage:lines %s, below the bar" % detail)
    return 1


if __name__ == "__main__":
    sys.exit(main())
