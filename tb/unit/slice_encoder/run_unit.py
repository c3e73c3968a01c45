#!/usr/bin/env python3
"""Runs the slice encoder testbench over case files, all four slices each."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import threading


def case_frames(path):
    frames = 1
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        if "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            if key == "frames":
                frames = int(value)
    return frames


WALL_LIMIT = 3600


def run(command):
    return subprocess.run(command, capture_output=True, text=True, timeout=WALL_LIMIT)


def prepare(model, case, work):
    """Frames and one trace for all frames of a case, from the model."""
    work.mkdir(parents=True, exist_ok=True)
    frames = []
    trace = work / "trace.txt"
    text = ""
    for index in range(case_frames(case)):
        frame = work / f"frame{index}.sbf"
        part = work / f"trace{index}.txt"
        gen = run([model, "gen", "--case", str(case), "--out", str(frame), "--frame", str(index)])
        if gen.returncode:
            return None, None, f"sbdsc gen exit {gen.returncode}: {gen.stderr.strip()[:200]}"
        enc = run([model, "encode", "--in", str(frame), "--case", str(case), "--frame-number",
                   str(index), "--out", str(work / f"out{index}.sbp"), "--trace", str(part)])
        if enc.returncode:
            return None, None, f"sbdsc encode exit {enc.returncode}: {enc.stderr.strip()[:200]}"
        frames.append(frame)
        text += part.read_text()
    trace.write_text(text)
    return frames, trace, None


def simulate(sim, name, case, slice_index, stall, trace, frames, cut=0, more=()):
    """more holds further (case, trace, frames) segments run on the same instance."""
    command = [sim, name, str(slice_index), str(stall), str(cut), str(case), str(trace)]
    command += [str(f) for f in frames]
    for other_case, other_trace, other_frames in more:
        command += ["--", str(other_case), str(other_trace)] + [str(f) for f in other_frames]
    try:
        result = run(command)
    except subprocess.TimeoutExpired:
        return f"RESULT FAIL {name} simulation stopped at the wall limit of {WALL_LIMIT} s"
    lines = [l for l in result.stdout.splitlines() if l.startswith("RESULT ")]
    if len(lines) != 1:
        return f"RESULT FAIL {name} simulator exit {result.returncode} without one result line"
    if result.returncode and lines[0].startswith("RESULT PASS"):
        return f"RESULT FAIL {name} simulator exit {result.returncode}"
    return lines[0]


def wrong_trace(sim, work, case, stall, trace, frames):
    """A trace with one wrong field must make the testbench fail at that group."""
    name = "unit-encoder:wrong-trace"
    lines = trace.read_text().splitlines()
    slice_lines = [i for i, l in enumerate(lines) if l.split()[3] == "1"]
    if len(slice_lines) < 12:
        return f"RESULT FAIL {name} too few groups to alter"
    target = slice_lines[11]
    words = lines[target].split()
    group = words[5]
    position = words.index("bits") + 1
    words[position] = str(int(words[position]) + 1)
    lines[target] = " ".join(words)
    bad = work / "trace_wrong.txt"
    bad.write_text("\n".join(lines) + "\n")
    verdict = simulate(sim, name, case, 1, stall, bad, frames)
    if verdict.startswith("RESULT FAIL") and f"group {group} field bits" in verdict:
        return f"RESULT PASS {name}"
    return f"RESULT FAIL {name} altered bits of group {group} not caught: {verdict}"


def cut_point(frame):
    """A pixel count that stops a slice a few lines in, in the middle of a group."""
    width, height = (int(v) for v in frame.read_text().split("\n", 1)[0].split()[1:3])
    return (width // 4) * max(1, height // 3) + 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stall", type=int, default=200, help="stall clocks per 1000")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once")
    parser.add_argument("--wall-limit", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--clean", action="store_true", help="remove the files of a passing case")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    global WALL_LIMIT
    WALL_LIMIT = args.wall_limit

    wrong_lock = threading.Lock()
    checked_wrong = []

    def run_case(number, case, sims):
        work = pathlib.Path(args.work) / case.stem
        frames, trace, error = prepare(args.model, case, work)
        if error:
            return None, [f"RESULT FAIL unit-encoder:{case.stem}:s{s} {error}" for s in range(4)]
        runs = [sims.submit(simulate, args.sim, f"unit-encoder:{case.stem}:s{s}", case, s,
                            args.stall, trace, frames) for s in range(4)]
        runs.append(sims.submit(simulate, args.sim, f"unit-encoder:{case.stem}:cut", case,
                                number % 4, args.stall, trace, frames, cut_point(frames[0])))
        with wrong_lock:
            first = not checked_wrong
            checked_wrong.append(case)
        if first:
            runs.append(sims.submit(wrong_trace, args.sim, work, case, args.stall, trace, frames))
        results = [r.result() for r in runs]
        if args.clean and all(line.startswith("RESULT PASS") for line in results):
            shutil.rmtree(work, ignore_errors=True)
        return (case, trace, frames), results

    # A few cases are prepared ahead of the simulations, not all of them,
    # because each full-size case leaves about 0.5 GB of frames and traces.
    failed = False
    prepared = []
    ahead = 1 if args.jobs == 1 else args.jobs // 5 + 2
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as sims, \
            concurrent.futures.ThreadPoolExecutor(max_workers=ahead) as cases:
        for entry, results in cases.map(lambda item: run_case(item[0], item[1], sims),
                                        enumerate(pathlib.Path(c) for c in args.cases)):
            if entry:
                prepared.append(entry)
            for line in results:
                print(line, flush=True)
                failed |= not line.startswith("RESULT PASS")

    # Every case back to back on one instance, so each frame follows one of
    # other settings with only the settling clocks between them.
    if not args.clean and len(prepared) > 1:
        first, rest = prepared[0], prepared[1:]
        line = simulate(args.sim, "unit-encoder:chain", first[0], 2, args.stall, first[1], first[2],
                        more=rest)
        print(line, flush=True)
        failed |= not line.startswith("RESULT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
