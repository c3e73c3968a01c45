#!/usr/bin/env python3
"""Runs the slice encoder testbench over case files, all four slices each."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys


def case_frames(path):
    frames = 1
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0]
        if "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            if key == "frames":
                frames = int(value)
    return frames


def run(command):
    return subprocess.run(command, capture_output=True, text=True, timeout=3600)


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
        return f"RESULT FAIL {name} simulation timed out"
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
    parser.add_argument("--jobs", type=int, default=1, help="slices simulated at once")
    parser.add_argument("--clean", action="store_true", help="remove the files of a passing case")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    failed = False
    checked_wrong = False
    prepared = []
    for number, case in enumerate(pathlib.Path(c) for c in args.cases):
        work = pathlib.Path(args.work) / case.stem
        frames, trace, error = prepare(args.model, case, work)
        results = []
        if error:
            results = [f"RESULT FAIL unit-encoder:{case.stem}:s{s} {error}" for s in range(4)]
        else:
            prepared.append((case, trace, frames))
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                runs = [pool.submit(simulate, args.sim, f"unit-encoder:{case.stem}:s{s}", case, s,
                                    args.stall, trace, frames) for s in range(4)]
                runs.append(pool.submit(simulate, args.sim, f"unit-encoder:{case.stem}:cut", case,
                                        number % 4, args.stall, trace, frames, cut_point(frames[0])))
                results = [r.result() for r in runs]
            if not checked_wrong:
                results.append(wrong_trace(args.sim, work, case, args.stall, trace, frames))
                checked_wrong = True
        for line in results:
            print(line, flush=True)
            failed |= not line.startswith("RESULT PASS")
        if args.clean and all(line.startswith("RESULT PASS") for line in results):
            shutil.rmtree(work, ignore_errors=True)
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
