#!/usr/bin/env python3
"""Summarizes out-of-context synthesis and place-and-route logs of the slice encoder."""

import argparse
import pathlib
import re
import sys


def cells(text, names):
    """Last count of each cell type in the yosys statistics."""
    found = {}
    for name in names:
        hits = re.findall(rf"^\s*(\d+)\s+{name}\s*$", text, re.M)
        found[name] = int(hits[-1]) if hits else None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("--synth-log", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = False
    verdicts = []
    synth = pathlib.Path(args.synth_log)
    if not synth.exists():
        print(f"RESULT FAIL ooc-encoder:synth no log {synth}")
        sys.exit(1)
    counts = cells(synth.read_text(), ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"])
    if None in (counts["LUT4"], counts["TRELLIS_FF"]):
        print("RESULT FAIL ooc-encoder:synth no statistics in the log")
        sys.exit(1)
    print("synth: " + ", ".join(f"{k} {v or 0}" for k, v in counts.items()))

    print("| seed | LUT4 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax (MHz) |")
    print("|------|------|--------------|------------|--------|------------|------------|")
    for log in (pathlib.Path(p) for p in args.logs):
        seed = re.search(r"pnr_(\w+)\.log$", log.name)
        name = f"ooc-encoder:seed{seed.group(1) if seed else log.name}"
        if not log.exists():
            verdicts.append(f"RESULT FAIL {name} no log {log}")
            continue
        text = log.read_text()
        used = {}
        for cell in ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "Total LUT4s"]:
            hit = re.search(rf"{cell}:\s+(\d+)/", text)
            used[cell] = int(hit.group(1)) if hit else None
        fmax = re.findall(r"Max frequency for clock\s+'clk':\s+([\d.]+) MHz", text)
        if not fmax or None in used.values():
            verdicts.append(f"RESULT FAIL {name} no utilization or frequency in {log}")
            continue
        final = float(fmax[-1])
        print(f"| {name.split('seed')[-1]} | {used['Total LUT4s']} | {used['TRELLIS_COMB']} | {used['TRELLIS_FF']} | "
              f"{used['DP16KD']} | {used['MULT18X18D']} | {final:.2f} |")
        if final >= args.freq:
            verdicts.append(f"RESULT PASS {name}")
        else:
            verdicts.append(f"RESULT FAIL {name} {final:.2f} MHz below {args.freq:.2f} MHz")
    for line in verdicts:
        print(line)
        failed |= line.startswith("RESULT FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
