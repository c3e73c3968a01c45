#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def short(clock):
    return re.sub(r"^\$glbnet\$", "", clock).replace("$TRELLIS_IO_IN", "")


def seed_figures(directory):
    figures = {"fmax": {}, "util": {}, "results": [], "wirelength": None, "wires": None,
               "exit": None, "seconds": None, "routed": os.path.exists(os.path.join(directory, "routed.json")),
               "tail": []}
    try:
        report = json.load(open(os.path.join(directory, "pnr_report.json")))
        figures["fmax"] = report.get("fmax", {})
        figures["util"] = {name: entry["used"] for name, entry in report.get("utilization", {}).items()}
    except (OSError, ValueError):
        pass
    try:
        figures["results"] = [line.split(" ", 3) for line in open(os.path.join(directory, "checks.txt"))
                              if line.startswith("RESULT ")]
    except OSError:
        pass
    for name in ("exit", "seconds"):
        try:
            figures[name] = int(open(os.path.join(directory, name)).read().split()[0])
        except (OSError, ValueError, IndexError):
            pass
    try:
        log = open(os.path.join(directory, "pnr.log")).read()
        figures["tail"] = log.rstrip("\n").split("\n")[-5:]
        placer = re.findall(r"wirelen = (\d+)", log)
        router = re.findall(r"iter=\d+ wires=(\d+) overused=0 ", log)
        figures["wirelength"] = int(placer[-1]) if placer else None
        figures["wires"] = int(router[-1]) if router else None
    except OSError:
        pass
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-minutes", type=int, required=True)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    # The commit is the one the seeds were placed at, as pnr-seeds wrote it.
    try:
        placed = open(os.path.join(args.flow, f"seed{args.committed}", "commit")).read().split("\n", 1)
        commit, dirty = placed[0].strip(), placed[1].strip() if len(placed) > 1 else ""
    except OSError:
        commit, dirty = "unknown", ""
    seeds = {seed: seed_figures(os.path.join(args.flow, f"seed{seed}")) for seed in args.seeds}
    clocks = sorted({clock for figures in seeds.values() for clock in figures["fmax"]}, key=short)

    lines = [f"Placed at commit {commit or 'unknown'}{' with uncommitted changes' if dirty else ''}, "
             f"`make pnr-seeds PNR_SEEDS=\"{' '.join(args.seeds)}\"`, committed seed {args.committed}.", ""]

    # UTILIZATION
    util = seeds[args.committed]["util"] or next((f["util"] for f in seeds.values() if f["util"]), {})
    lines += ["| resource | used |", "| --- | --- |"]
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        lines.append(f"| {name} | {util.get(name, 'not reported')} |")
    lines.append("")

    # CLOCKS
    lines.append("| clock | target MHz | " + " | ".join(f"seed {seed}" for seed in args.seeds) + " |")
    lines.append("| --- | --- |" + " --- |" * len(args.seeds))
    for clock in clocks:
        target = next(f["fmax"][clock]["constraint"] for f in seeds.values() if clock in f["fmax"])
        cells = []
        for seed in args.seeds:
            entry = seeds[seed]["fmax"].get(clock)
            if entry is None:
                cells.append("not reported")
            else:
                mark = "" if entry["achieved"] >= entry["constraint"] else " FAIL"
                cells.append(f"{entry['achieved']:.2f}{mark}")
        lines.append(f"| {short(clock)} | {target:.2f} | " + " | ".join(cells) + " |")

    # CHECKS
    def row(label, pick):
        return f"| {label} | | " + " | ".join(pick(seeds[seed]) for seed in args.seeds) + " |"

    def hold(figures):
        found = [line for line in figures["results"] if line[2].endswith("_hold")]
        return "not run" if not found else ("pass" if found[0][1] == "PASS" else "FAIL " + found[0][3].strip())

    def crossings(figures):
        found = [line for line in figures["results"] if "_crossing" in line[2]]
        failed = [line for line in found if line[1] == "FAIL"]
        if not found:
            return "not run"
        text = f"{len(found) - len(failed)} of {len(found)} groups pass"
        if failed:
            text += ", FAIL " + " ".join(line[3].split()[0] for line in failed)
        return text

    def outcome(figures):
        minutes = f" after {figures['seconds'] / 60:.0f} min" if figures["seconds"] is not None else ""
        if figures["routed"]:
            return "routed" + minutes
        if figures["exit"] in (124, 137):
            return f"stopped at the {args.limit_minutes}-minute limit"
        if figures["exit"] is None:
            return "no exit status"
        return f"FAIL, exit status {figures['exit']}{minutes}"

    def verdict(figures):
        if not figures["results"]:
            return "no run"
        return "FAIL" if any(line[1] == "FAIL" for line in figures["results"]) else "pass"

    lines.append(row("run", outcome))
    lines.append(row("hold", hold))
    lines.append(row("crossings", crossings))
    lines.append(row("placer wirelength", lambda f: str(f["wirelength"]) if f["wirelength"] else "not found"))
    lines.append(row("routed wires", lambda f: str(f["wires"]) if f["wires"] else "not found"))
    lines.append(row("all checks", verdict))
    lines.append("")

    # UNFINISHED SEEDS
    for seed in args.seeds:
        figures = seeds[seed]
        if figures["routed"]:
            continue
        lines += [f"Seed {seed} did not route ({outcome(figures)}). Last lines of its log:", "", "```"]
        lines += figures["tail"] or ["(no log)"]
        lines += ["```", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
