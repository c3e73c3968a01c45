#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

CHECKS = ["frame_exact", "cadence", "clock_stop", "extra_lines", "stale_words", "done_order",
          "core_reset", "mem_reset", "vid_reset", "fast_source", "no_bad_frame", "sdram_protocol"]

RUNS = {
    "base": ([], CHECKS + ["readout_rate"]),
    "stall": (["+sdram_stall_permille=300", "+core_stall_permille=400"], CHECKS),
    "late_clock": (["+sdram_lag_ps=5625"], CHECKS),
    "wide": (["+width=3840", "+height=2"], CHECKS + ["readout_rate"]),
    "wide_stall": (["+width=3840", "+height=2", "+sdram_stall_permille=300"], CHECKS + ["readout_rate"]),
}

RESULT = re.compile(r"^RESULT (PASS|FAIL) (\S+)(.*)$")


def run(sim, name, args, log_dir):
    log_path = f"{log_dir}/{name}.log"
    try:
        proc = subprocess.run([sim, f"+run={name}"] + args, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=900)
        output, code = proc.stdout, proc.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace"), "timeout"
    with open(log_path, "w") as log:
        log.write(output)
    results = {}
    for line in output.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[match.group(2)] = (match.group(1), match.group(3).strip())
    return results, code, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()
    failed = 0

    for name, (extra, checks) in RUNS.items():
        results, code, log_path = run(args.sim, name, extra, args.log_dir)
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

    # A word flipped in the SDRAM model must be caught by the pixel check
    results, code, log_path = run(args.sim, "corrupt", ["+corrupt"], args.log_dir)
    verdict = results.get("bridge_corrupt_no_bad_frame", ("none", ""))[0]
    if verdict == "FAIL":
        print("RESULT PASS bridge_selftest_corrupt")
    else:
        print(f"RESULT FAIL bridge_selftest_corrupt pixel check gave {verdict} on a corrupted word "
              f"(see {log_path})")
        failed += 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
