#!/usr/bin/env python3
"""Places and routes one netlist on several seeds side by side and keeps the
first run that ends normally.

Every seed runs the same nextpnr command in a folder of its own under --dir,
with its own log, report and text configuration. As soon as one seed has
exited with status 0 and its log ends with "Program finished normally", its
three files are copied to --log, --report and --config and every other seed is
stopped. A seed that exits with an error is left out of the race; the race
fails when every seed has failed or when --timeout seconds have passed, and it
then prints where each seed was, from the last router2 iteration or the last
step of its log.

Usage:
  pnr_race.py --name NAME --dir DIR --seeds 1 2 3 --timeout S \
              --log OUT.log --report OUT.json --config OUT.config -- nextpnr-ecp5 ARGS...
"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

FINISHED = "Program finished normally"
ITERATION = re.compile(r"iter=(\d+) .*overused=(\d+)")


def where(log_path):
    """Where a seed's log stands: its last router2 iteration, or its last line."""
    try:
        with open(log_path, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError:
        return "no log"
    for line in reversed(lines):
        found = ITERATION.search(line)
        if found:
            return f"router2 iteration {found.group(1)} with {found.group(2)} overused wires"
    for line in reversed(lines):
        if line.strip():
            return "last line: " + line.strip()[:100]
    return "empty log"


def stop(proc):
    """Stops a seed and everything it started."""
    if proc.poll() is not None:
        return
    try:
        os.killpg(proc.pid, signal.SIGTERM)
    except ProcessLookupError:
        return
    try:
        proc.wait(timeout=20)
    except subprocess.TimeoutExpired:
        os.killpg(proc.pid, signal.SIGKILL)
        proc.wait()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--timeout", type=float, required=True)
    parser.add_argument("--poll", type=float, default=5.0)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print(f"RESULT FAIL {args.name} no nextpnr command given")
        return 1

    if len(set(args.seeds)) != len(args.seeds):
        print(f"RESULT FAIL {args.name} a seed is named twice: {' '.join(args.seeds)}")
        return 1
    for path in (args.log, args.report, args.config):
        if os.path.exists(path):
            os.remove(path)
    seeds = {}

    def stop_all():
        for run in seeds.values():
            stop(run["proc"])

    def interrupted(signum, _frame):
        stop_all()
        print(f"RESULT FAIL {args.name} stopped by signal {signum}")
        sys.exit(1)

    signal.signal(signal.SIGTERM, interrupted)
    signal.signal(signal.SIGINT, interrupted)

    start = time.monotonic()
    for seed in args.seeds:
        folder = os.path.join(args.dir, f"seed{seed}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        files = {"log": os.path.join(folder, "pnr.log"),
                 "report": os.path.join(folder, "pnr_report.json"),
                 "config": os.path.join(folder, "top.config")}
        argv = command + ["--seed", seed, "--textcfg", files["config"],
                          "--report", files["report"], "-l", files["log"]]
        with open(os.path.join(folder, "stdout.log"), "w") as out:
            try:
                proc = subprocess.Popen(argv, stdout=out, stderr=subprocess.STDOUT,
                                        start_new_session=True)
            except OSError as error:
                print(f"RESULT FAIL {args.name} seed {seed} did not start: {error}")
                stop_all()
                return 1
        seeds[seed] = {"proc": proc, "files": files, "state": "running"}

    winner = None
    while winner is None:
        running = 0
        for seed, run in seeds.items():
            if run["state"] != "running":
                continue
            code = run["proc"].poll()
            if code is None:
                running += 1
                continue
            try:
                with open(run["files"]["log"], errors="replace") as log:
                    finished = FINISHED in log.read()
            except OSError:
                finished = False
            if code == 0 and finished and os.path.isfile(run["files"]["config"]):
                run["state"] = "won"
                winner = seed
                break
            run["state"] = f"failed with exit status {code}" + ("" if finished else f", {where(run['files']['log'])}")
        if winner is not None or running == 0:
            break
        if time.monotonic() - start > args.timeout:
            break
        time.sleep(args.poll)

    elapsed = time.monotonic() - start
    timed_out = False
    for seed, run in seeds.items():
        if run["state"] == "running":
            timed_out = True
            stop(run["proc"])
            run["state"] = f"stopped at {elapsed:.0f} s, {where(run['files']['log'])}"
        print(f"info: {args.name} seed {seed} {run['state']}")

    if winner is None:
        reason = f"no seed finished in {args.timeout:.0f} s" if timed_out else "every seed failed"
        print(f"RESULT FAIL {args.name} {reason}, logs in {args.dir}")
        return 1
    files = seeds[winner]["files"]
    shutil.copyfile(files["log"], args.log)
    shutil.copyfile(files["report"], args.report)
    shutil.copyfile(files["config"], args.config)
    print(f"RESULT PASS {args.name} seed {winner} routed first, in {elapsed:.0f} s of {len(seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
