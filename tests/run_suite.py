#!/usr/bin/env python3
"""Run make targets side by side, collect RESULT lines and print the totals."""
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time

RESULT = re.compile(r"^RESULT (PASS|FAIL) (\S+)(.*)$")


# JOB SLOTS
# The stage targets share one make jobserver, so a build that is left alone
# late in a stage gets every free slot. Options of the calling make are kept,
# apart from its own job slots.
class JobServer:
    def __init__(self, slots):
        self.folder = tempfile.mkdtemp(prefix="suite-jobs-")
        self.fifo = os.path.join(self.folder, "slots")
        os.mkfifo(self.fifo)
        self.handle = os.open(self.fifo, os.O_RDWR)
        os.write(self.handle, b"+" * slots)
        words = os.environ.get("MAKEFLAGS", "").split()
        split = words.index("--") if "--" in words else len(words)
        kept = [word for word in words[:split]
                if not word.startswith(("-j", "--jobserver", "-O", "--output-sync", "--sync-mutex"))]
        flags = kept + [f"-j{slots + 1}", f"--jobserver-auth=fifo:{self.fifo}", "-Otarget"] + words[split:]
        self.environment = dict(os.environ, MAKEFLAGS=" " + " ".join(flags))

    def close(self):
        os.close(self.handle)
        shutil.rmtree(self.folder, ignore_errors=True)


class Suite:
    def __init__(self, log_dir, nice, limit, jobserver):
        self.log_dir = log_dir
        self.nice = nice
        self.limit = limit
        self.jobserver = jobserver
        self.origin = time.time()
        self.lock = threading.Lock()
        self.records = []
        self.total_pass = 0
        self.total_fail = 0

    def run(self, target, nice=0, environment=None):
        log_path = os.path.join(self.log_dir, target + ".log")
        start = time.time()
        try:
            output, code, reason = self.make(target, nice, environment)
        except OSError as error:
            output, code, reason = f"{error}\n", None, "could not start"
        with open(log_path, "w") as log:
            log.write(output)
        passed, failed = [], []
        for line in output.splitlines():
            match = RESULT.match(line.strip())
            if match:
                (passed if match.group(1) == "PASS" else failed).append(match.group(2) + match.group(3))
        if code is None:
            failed.append(f"{target} {reason} (see {log_path})")
        elif code != 0 and not failed:
            failed.append(f"{target} exit {code} without a failing case (see {log_path})")
        elif code == 0 and not passed and not failed:
            failed.append(f"{target} ran no test case (see {log_path})")
        self.report(target, passed, failed, start, time.time())
        return not failed

    # A target runs in its own process group, so a time-out stops every
    # simulator and tool it started, not only make.
    def make(self, target, nice, environment):
        command = ["make", "--no-print-directory", target]
        if nice:
            command = ["nice", "-n", str(nice)] + command
        proc = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment,
                                text=True, errors="replace", start_new_session=True)
        try:
            output, _ = proc.communicate(timeout=self.limit)
            return output, proc.returncode, ""
        except subprocess.TimeoutExpired:
            os.killpg(proc.pid, signal.SIGKILL)
            output, _ = proc.communicate()
            return output, None, f"stopped after {self.limit} s"

    def report(self, target, passed, failed, start, end):
        with self.lock:
            first, last = start - self.origin, end - self.origin
            print(f"== {target}: {len(passed)} passed, {len(failed)} failed, {last - first:.0f} s"
                  f" (from {first:.0f} to {last:.0f} s)", flush=True)
            for name in failed:
                print(f"   FAIL {name}", flush=True)
            self.total_pass += len(passed)
            self.total_fail += len(failed)
            self.records.append((target, first, last, len(passed), len(failed)))

    def run_stage(self, targets, jobs):
        if not targets:
            return
        environment = self.jobserver.environment if self.jobserver else None
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs or len(targets)) as pool:
            list(pool.map(lambda target: self.run(target, self.nice, environment), targets))

    def write_times(self):
        with open(os.path.join(self.log_dir, "times.tsv"), "w") as table:
            table.write("target\tstart_s\tend_s\twall_s\tpassed\tfailed\n")
            for target, first, last, passed, failed in sorted(self.records, key=lambda r: r[1]):
                table.write(f"{target}\t{first:.0f}\t{last:.0f}\t{last - first:.0f}\t{passed}\t{failed}\n")


def split_stages(items):
    stages, current = [], []
    for item in items:
        if item == "::":
            stages.append(current)
            current = []
        else:
            current.append(item)
    stages.append(current)
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", default="build/ci")
    parser.add_argument("--jobs", type=int, default=6, help="targets of one stage at a time, 0 for all")
    parser.add_argument("--slots", type=int, default=0,
                        help="make job slots shared by the stage targets beyond one each, 0 for none")
    parser.add_argument("--beside", default="",
                        help="targets started at once, each beside the stages; the last stage waits for them")
    parser.add_argument("--nice", type=int, default=0, help="niceness of the stage targets")
    parser.add_argument("--limit", type=int, default=None, help="seconds before a target is stopped")
    parser.add_argument("stages", nargs="+",
                        help="stages separated by '::'; targets of one stage run side by side")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    jobserver = JobServer(args.slots) if args.slots else None
    suite = Suite(args.log_dir, args.nice, args.limit, jobserver)
    stages = split_stages(args.stages)

    try:
        # LONG TARGETS
        # They keep the normal priority, because the checks beside them can
        # fill every core and the longest target decides the wall time.
        beside = [threading.Thread(target=suite.run, args=(target,)) for target in args.beside.split()]
        for thread in beside:
            thread.start()

        # STAGES
        for stage in stages[:-1]:
            suite.run_stage(stage, args.jobs)
        for thread in beside:
            thread.join()
        suite.run_stage(stages[-1], args.jobs)
    finally:
        if jobserver:
            jobserver.close()

    suite.write_times()
    print(f"{suite.total_pass} passed, {suite.total_fail} failed")
    return 1 if suite.total_fail else 0


if __name__ == "__main__":
    sys.exit(main())
