#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHECKS = ["frame_exact", "cadence", "clock_stop", "extra_lines", "stale_words", "done_order",
          "core_reset", "core_reset_burst", "mem_reset", "vid_reset", "fast_source", "slice_hold", "vid_stop_burst",
          "mem_reset_write", "mem_reset_read", "mem_reset_init", "no_bad_frame", "sdram_protocol", "slot_bounds",
          "dqm_use", "reset_pins", "slot_schedule", "pair_halves", "phase_change", "turnaround", "refresh_timing"]

# BUILDS
# Each build sets the speed bridge parameters that place rows and refreshes, in clk_mem cycles. An odd
# REFRESH_CYCLES lets the refresh fall due in both cycles of a slot.
BUILDS = {
    "default": {},
    "rows": {"SLOT_BASE": 464, "REFRESH_FIRST": 0, "REFRESH_CYCLES": 49},
    "odd_latency": {"CAS_LATENCY": 2},
    "early_sample": {"READ_LATENCY": 3},
    "row_end": {"SLOT_BASE": 508, "REFRESH_FIRST": 1, "REFRESH_CYCLES": 499},
    "refresh_125": {"SLOT_BASE": 4, "REFRESH_FIRST": 1, "REFRESH_CYCLES": 125},
    "refresh_501": {"SLOT_BASE": 496, "REFRESH_FIRST": 1, "REFRESH_CYCLES": 501},
    "slot_end": {"SLOT_BASE": (1 << 21) - 128},
}

ROWS_NARROW = ["row_change_capture_in_line", "row_change_readout_in_line"]
ROWS_BOTH = ROWS_NARROW + ["row_change_capture_line_start", "row_change_readout_line_start"]

# RUNS
# name: build, plusargs, checks, counters that must be seen
CI_RUNS = {
    "base": ("default", [], CHECKS + ["readout_rate", "partial_burst"], []),
    "stall": ("default", ["+sdram_stall_permille=300", "+core_stall_permille=400"], CHECKS + ["partial_burst"], []),
    "late_clock": ("default", ["+sdram_phase_ps=6250"], CHECKS + ["partial_burst"], []),
    "odd_latency": ("odd_latency", [], CHECKS + ["readout_rate", "partial_burst"], []),
    "narrow_192": ("default", ["+width=192", "+height=16"], CHECKS + ["readout_rate", "partial_burst"], []),
    "wide": ("default", ["+width=3840", "+height=2"], CHECKS + ["readout_rate"], []),
    "wide_stall": ("default", ["+width=3840", "+height=2", "+sdram_stall_permille=300"],
                   CHECKS + ["readout_rate"], []),
    "slice_stall": ("default", ["+slice_stall_permille=300", "+sdram_stall_permille=200"],
                    CHECKS + ["partial_burst"], []),
    "narrow_rows": ("rows", [], CHECKS + ["partial_burst", "first_access"], ROWS_NARROW),
    "rows": ("rows", ["+width=576", "+height=12"], CHECKS + ["partial_burst", "first_access"], ROWS_BOTH),
}

FULL_RUNS = dict(CI_RUNS)
FULL_RUNS.update({
    "rows_stall": ("rows", ["+width=576", "+height=12", "+sdram_stall_permille=300", "+core_stall_permille=200"],
                   CHECKS + ["partial_burst", "first_access"], ROWS_BOTH),
    "row_end": ("row_end", [], CHECKS + ["readout_rate", "partial_burst", "first_access"], ROWS_NARROW),
    "row_end_wide": ("row_end", ["+width=3840", "+height=16", "+limit_ms=80"],
                     CHECKS + ["readout_rate", "first_access"], ROWS_NARROW),
    "refresh_125": ("refresh_125", ["+width=576", "+height=12"], CHECKS + ["partial_burst", "first_access"], []),
    "refresh_125_wide": ("refresh_125", ["+width=3840", "+height=4"], CHECKS + ["first_access"], []),
    "refresh_501": ("refresh_501", ["+width=576", "+height=12"],
                    CHECKS + ["readout_rate", "partial_burst", "first_access"], ROWS_BOTH),
    "slot_overflow": ("slot_end", ["+slot_overflow"], ["slot_overflow", "sdram_protocol"], []),
    "odd_latency_wide": ("odd_latency", ["+width=3840", "+height=2", "+sdram_stall_permille=300"],
                         CHECKS + ["readout_rate"], []),
    "early_sample": ("early_sample", ["+sdram_phase_ps=1800"], CHECKS + ["readout_rate", "partial_burst"], []),
    "early_sample_rows": ("early_sample", ["+width=576", "+height=12", "+sdram_phase_ps=1800"],
                          CHECKS + ["readout_rate", "partial_burst"], []),
    "narrow_960": ("default", ["+width=960", "+height=6"], CHECKS + ["readout_rate", "partial_burst"], []),
    "rows_960": ("rows", ["+width=960", "+height=6"], CHECKS + ["readout_rate", "partial_burst", "first_access"],
                 ROWS_NARROW),
    "slice_stall_wide": ("default", ["+width=3840", "+height=2", "+slice_stall_permille=500"], CHECKS, []),
    "slice_stall_rows": ("rows", ["+width=576", "+height=12", "+slice_stall_permille=300"],
                         CHECKS + ["partial_burst", "first_access"], ROWS_BOTH),
})

# Every run ends with the drop and CF_PEAK checks
for _, _, checks, _ in FULL_RUNS.values():
    for check in ("drops", "cf_peak"):
        if check not in checks:
            checks.append(check)

# Placements that some run of the set must show
REFRESH_EVENTS = ["refresh_after_write", "refresh_after_active", "refresh_line_end", "refresh_phase_change",
                  "refresh_due_cycle_a", "refresh_due_cycle_b", "eof_even", "eof_odd"]

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-O2", "-DSIMULATION", "--assert",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_bridge", "-o", "Vtb_bridge"]

RESULT = re.compile(r"^RESULT (PASS|FAIL) (\S+)(.*)$")
COUNT = re.compile(r"^COUNT (\S+) (\d+)$")


# A build is reused only while its sources, flags and parameters hash the same
def build(name, sources, work, build_jobs):
    folder = f"{work}/{name}"
    binary = f"{folder}/obj/Vtb_bridge"
    parameters = [f"-G{key}={value}" for key, value in BUILDS[name].items()]
    digest = hashlib.sha256(" ".join(VERILATOR + parameters + sources).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = f"{folder}/stamp"
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, True
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(f"{folder}/build.log", "w") as log:
        proc = subprocess.run(VERILATOR + ["-j", str(build_jobs)] + parameters + ["--Mdir", f"{folder}/obj"] + sources,
                              stdout=log, stderr=subprocess.STDOUT)
    ok = proc.returncode == 0 and os.path.exists(binary)
    if ok:
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
    return binary, ok


def run(binary, name, args, work, wall_limit):
    log_path = f"{work}/{name}.log"
    try:
        proc = subprocess.run([binary, f"+run={name}"] + args, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=wall_limit)
        output, code = proc.stdout, proc.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace"), "timeout"
    with open(log_path, "w") as log:
        log.write(output)
    results, counts = {}, {}
    for line in output.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[match.group(2)] = (match.group(1), match.group(3).strip())
        match = COUNT.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    return results, counts, code, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", choices=["ci", "full"], default="ci")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", "--log-dir", dest="work", required=True)
    parser.add_argument("--sim", help="a simulator already built with the default parameters")
    parser.add_argument("--wall-limit", type=int, default=900, help="seconds of wall time for one run")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    runs = CI_RUNS if args.set == "ci" else FULL_RUNS
    failed = 0

    # Build every variant the runs need; a given simulator takes only the default runs
    if args.sim:
        runs = {name: entry for name, entry in runs.items() if entry[0] == "default"}
        built = {"default": (args.sim, os.path.exists(args.sim))}
    else:
        needed = sorted({build_name for build_name, _, _, _ in runs.values()})
        build_jobs = max(1, -(-args.jobs // len(needed)))
        with ThreadPoolExecutor(args.jobs) as pool:
            built = dict(zip(needed, pool.map(lambda name: build(name, args.sources, args.work, build_jobs),
                                              needed)))
    needed = sorted(built)
    for name in needed:
        if not built[name][1]:
            print(f"RESULT FAIL bridge_build_{name} see {args.work}/{name}/build.log")
            failed += 1

    # Runs side by side, the self-tests among them
    jobs = [(name, build_name, extra) for name, (build_name, extra, _, _) in runs.items()]
    jobs.append(("corrupt", "default", ["+corrupt"]))
    jobs.append(("skip_drop", "default", ["+skip_drop"]))
    with ThreadPoolExecutor(args.jobs) as pool:
        outcomes = dict(zip([job[0] for job in jobs],
                            pool.map(lambda job: run(built[job[1]][0], job[0], job[2], args.work, args.wall_limit)
                                     if built[job[1]][1] else ({}, {}, "no build", ""), jobs)))

    totals = {event: 0 for event in REFRESH_EVENTS}
    for name, (build_name, extra, checks, needed_counts) in runs.items():
        results, counts, code, log_path = outcomes[name]
        for check in checks:
            key = f"bridge_{name}_{check}"
            if key not in results:
                print(f"RESULT FAIL {key} no result (exit {code}, see {log_path})")
                failed += 1
            elif results[key][0] == "PASS" and code == 0:
                print(f"RESULT PASS {key}")
            else:
                print(f"RESULT FAIL {key} {results[key][1]} (exit {code}, see {log_path})")
                failed += 1
        for key, (verdict, reason) in results.items():
            if key.startswith(f"bridge_{name}_") and key[len(f"bridge_{name}_"):] not in checks:
                print(f"RESULT {verdict} {key} {reason}".rstrip())
                failed += verdict == "FAIL"
        if needed_counts:
            missing = [counter for counter in needed_counts if counts.get(counter, 0) == 0]
            seen = ", ".join(f"{counter} {counts.get(counter, 0)}" for counter in needed_counts)
            if missing or code != 0:
                print(f"RESULT FAIL bridge_{name}_row_changes {seen} (exit {code}, see {log_path})")
                failed += 1
            else:
                print(f"RESULT PASS bridge_{name}_row_changes {seen}")
        for event in REFRESH_EVENTS:
            totals[event] += counts.get(event, 0)

    # Each refresh placement must occur in some run of the set
    for event in REFRESH_EVENTS:
        if totals[event] > 0:
            print(f"RESULT PASS bridge_{event} seen {totals[event]} times")
        else:
            print(f"RESULT FAIL bridge_{event} never seen in the {args.set} runs")
            failed += 1

    # A word flipped in the SDRAM model must be caught by the pixel check
    results, counts, code, log_path = outcomes["corrupt"]
    verdict = results.get("bridge_corrupt_no_bad_frame", ("none", ""))[0]
    if verdict == "FAIL":
        print("RESULT PASS bridge_selftest_corrupt")
    else:
        print(f"RESULT FAIL bridge_selftest_corrupt pixel check gave {verdict} on a corrupted word "
              f"(see {log_path})")
        failed += 1

    # A drop pulse left uncounted must fail the drop check
    results, counts, code, log_path = outcomes["skip_drop"]
    verdict = results.get("bridge_skip_drop_drops", ("none", ""))[0]
    if verdict == "FAIL":
        print("RESULT PASS bridge_selftest_skip_drop")
    else:
        print(f"RESULT FAIL bridge_selftest_skip_drop drop check gave {verdict} with one drop uncounted "
              f"(see {log_path})")
        failed += 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
