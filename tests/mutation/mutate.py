#!/usr/bin/env python3
"""Planted-fault runs: draw mutants into table.csv, then check that each is caught."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
TABLE = os.path.join(HERE, "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# OPERATORS
# Each takes a stripped line and returns the mutated line, or None where it does not apply.


def op_eq_ne(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None


def op_and_or(text):
    for old, new in ((" && ", " || "), (" || ", " && "), (" & ", " | "), (" | ", " & ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def op_plus_minus(text):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def op_const_inc(text):
    match = re.search(r"(\d+)'d(\d+)", text)
    if match:
        value = int(match.group(2)) + 1
        return text[:match.start()] + f"{match.group(1)}'d{value}" + text[match.end():]
    return None


def op_bit_flip(text):
    for old, new in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def op_lpf_iotype(text):
    if "IO_TYPE=LVCMOS25" in text:
        return text.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def op_lpf_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) \"?([\w\[\]]+)\"? ([\d.]+) MHZ", text, re.IGNORECASE)
    if match:
        value = float(match.group(3)) * 4
        return text[:match.start(3)] + f"{value:g}" + text[match.end(3):]
    return None


RTL_OPERATORS = {
    "eq-ne": op_eq_ne,
    "and-or": op_and_or,
    "plus-minus": op_plus_minus,
    "const-inc": op_const_inc,
    "bit-flip": op_bit_flip,
}
LPF_OPERATORS = {
    "lpf-iotype": op_lpf_iotype,
    "lpf-frequency": op_lpf_frequency,
}

# CHECK FOR EACH PLACE
CHECKS = [
    ("rtl/core/slice_encoder", "unit-encoder"),
    ("rtl/core/enc_", "unit-encoder"),
    ("rtl/core/", "unit-core"),
    ("rtl/bridge/", "unit-bridge"),
    ("rtl/host/", "unit-periph"),
    ("rtl/link/", "unit-periph"),
    ("rtl/trace/", "unit-periph"),
    ("rtl/lib/", "unit-lib"),
    ("model/", "model-selftest"),
]


def check_for(path, operator):
    if operator == "lpf-frequency":
        return "impl-ci"
    if path.startswith("constraints/"):
        return "pincheck"
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    return "tb-short"


def is_code(text, path):
    if not text or text.startswith("//") or text.startswith("#") or text.startswith("*"):
        return False
    if path.endswith(".sv") and text.startswith(("import", "module", "endmodule", "`")):
        return False
    return True


def read_table(path=TABLE):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def tracked(pattern):
    files = subprocess.run(["git", "ls-files", pattern], cwd=ROOT, check=True,
                           stdout=subprocess.PIPE, text=True).stdout.split()
    return sorted(files)


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed)
    operators = LPF_OPERATORS if args.kind == "lpf" else RTL_OPERATORS
    candidates = []
    for path in tracked(args.files):
        with open(os.path.join(ROOT, path)) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not is_code(text, path) or (path, str(number)) in taken:
                    continue
                for name, operator in operators.items():
                    mutated = operator(text)
                    if mutated and mutated != text:
                        candidates.append((path, number, name, text, mutated))
    if len(candidates) < args.count:
        sys.exit(f"only {len(candidates)} candidate places in {args.files}")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for path, number, name, text, mutated in rng.sample(candidates, args.count):
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "original": text, "mutated": mutated, "check": check_for(path, name),
                     "status": "drawn"})
        print(f"drew {next_id}: {path}:{number} {name}")
        next_id += 1
    write_table(rows)


def make_copy(name, work):
    target = os.path.join(work, name)
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in tracked("."):
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), destination)
    return target


def apply(row, copy_root):
    path = os.path.join(copy_root, row["file"])
    if not os.path.isfile(path):
        return False
    with open(path) as handle:
        lines = handle.readlines()
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return False
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return True


# A check runs in its own process group, so a time-out stops every tool it started
def run_check(copy_root, check, log_path, timeout):
    proc = subprocess.Popen(["make", "--no-print-directory", check], cwd=copy_root, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)
    try:
        output, _ = proc.communicate(timeout=timeout)
        code = proc.returncode
    except subprocess.TimeoutExpired:
        os.killpg(proc.pid, signal.SIGKILL)
        output, _ = proc.communicate()
        code = None
    with open(log_path, "w") as handle:
        handle.write(output)
    return output, code


# BASELINE
# Every check named in the selection runs once on an unmodified copy. A row is
# judged only against a check that passed there.
def run_baseline(check, work, args):
    copy_root = make_copy(f"baseline_{check}", work)
    log_path = os.path.join(work, f"baseline_{check}.log")
    try:
        output, code = run_check(copy_root, check, log_path, args.timeout)
    finally:
        if not args.keep:
            shutil.rmtree(copy_root, ignore_errors=True)
    if code is None:
        return False, f"timed out after {args.timeout} s on the unmodified design (log {log_path})"
    if code != 0 or "RESULT FAIL" in output:
        return False, f"fails on the unmodified design, exit {code} (log {log_path})"
    if "RESULT PASS" not in output:
        return False, f"reports no passing case on the unmodified design (log {log_path})"
    return True, f"passes on the unmodified design (log {log_path})"


# One mutant: whether its check failed or passed, or why it gave no verdict
def run_mutant(row, work, args):
    copy_root = make_copy("mutant" + row["id"], work)
    try:
        if not apply(row, copy_root):
            return "line gone", "line no longer matches; redraw and mark the row 'line gone'"
        if row["file"].endswith(".sv"):
            build = subprocess.run(["make", "--no-print-directory", "rtl-build-check"], cwd=copy_root,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if build.returncode != 0:
                return "no build", "does not build; the row leaves the table and another is drawn"
        log_path = os.path.join(work, f"mutant{row['id']}.log")
        output, code = run_check(copy_root, row["check"], log_path, args.timeout)
        if code is None:
            return "time-out", f"check {row['check']} timed out after {args.timeout} s"
        if code != 0 or "RESULT FAIL" in output:
            return "failed", log_path
        return "passed", log_path
    finally:
        if not args.keep:
            shutil.rmtree(copy_root, ignore_errors=True)


def judge(row, mutant, baseline):
    name = f"mutation:{row['id']}:{row['file']}:{row['line']}:{row['operator']}"
    outcome, detail = mutant
    if outcome in ("line gone", "no build", "time-out"):
        return f"RESULT FAIL {name} {detail}"
    clean, _ = baseline
    if not clean:
        return f"RESULT FAIL {name} not judged, {row['check']} already fails on the unmodified design"
    if outcome == "failed":
        return f"RESULT PASS {name} caught by {row['check']}"
    return f"RESULT FAIL {name} survived {row['check']} (log {detail})"


def run(args):
    rows = read_table(args.table)
    selected = [row for row in rows if row["status"] == "drawn"]
    if args.ids:
        selected = [row for row in selected if row["id"] in args.ids.split(",")]
    if not selected:
        print("RESULT FAIL mutation no mutant in the table")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    checks = sorted({row["check"] for row in selected})

    # The baselines are queued ahead of the mutants and share their job slots
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline_jobs = {check: pool.submit(run_baseline, check, work, args) for check in checks}
        mutant_jobs = [pool.submit(run_mutant, row, work, args) for row in selected]
        baselines = {check: job.result() for check, job in baseline_jobs.items()}
        mutants = [job.result() for job in mutant_jobs]

    outcomes = []
    for check in checks:
        clean, detail = baselines[check]
        rows_named = sum(1 for row in selected if row["check"] == check)
        outcomes.append(f"RESULT {'PASS' if clean else 'FAIL'} mutation:baseline:{check} {detail}, "
                        f"named by {rows_named} of {len(selected)} rows")
    outcomes += [judge(row, mutant, baselines[row["check"]]) for row, mutant in zip(selected, mutants)]
    for line in outcomes:
        print(line)
    failures = sum(1 for line in outcomes if line.startswith("RESULT FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--files", required=True, help="git pathspec, e.g. 'rtl/core/*.sv'")
    draw_parser.add_argument("--kind", choices=["rtl", "lpf"], default="rtl")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--work", default="build/mutation")
    run_parser.add_argument("--timeout", type=int, default=1500)
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
