#!/usr/bin/env python3
"""Run make targets side by side, collect RESULT lines and print the totals."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

RESULT = re.compile(r"^RESULT (PASS|FAIL) (\S+)(.*)$")


def run_target(target, log_dir):
    log_path = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        proc = subprocess.run(["make", "--no-print-directory", target],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(proc.stdout)
    passed, failed = [], []
    for line in proc.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            (passed if match.group(1) == "PASS" else failed).append(match.group(2) + match.group(3))
    if proc.returncode != 0 and not failed:
        failed.append(f"{target} exit {proc.returncode} without a failing case (see {log_path})")
    if proc.returncode == 0 and not passed and not failed:
        failed.append(f"{target} ran no test case (see {log_path})")
    return target, passed, failed, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", default="build/ci")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("stages", nargs="+",
                        help="stages separated by '::'; targets of one stage run side by side")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)

    stages, current = [], []
    for item in args.stages:
        if item == "::":
            stages.append(current)
            current = []
        else:
            current.append(item)
    stages.append(current)

    total_pass, total_fail = 0, 0
    for stage in stages:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for target, passed, failed, seconds in pool.map(lambda t: run_target(t, args.log_dir), stage):
                print(f"== {target}: {len(passed)} passed, {len(failed)} failed, {seconds:.0f} s", flush=True)
                for name in failed:
                    print(f"   FAIL {name}", flush=True)
                total_pass += len(passed)
                total_fail += len(failed)
    print(f"{total_pass} passed, {total_fail} failed")
    return 1 if total_fail else 0


if __name__ == "__main__":
    sys.exit(main())
