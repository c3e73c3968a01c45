#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, clocks against their targets, I/O registers."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--name", default="pnr")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
        routed = json.load(open(args.routed))
    except (OSError, json.JSONDecodeError) as error:
        print(f"RESULT FAIL {args.name} cannot read the run: {error}")
        return 1

    status = 0
    used = {k: v["used"] for k, v in report.get("utilization", {}).items()}
    avail = {k: v["available"] for k, v in report.get("utilization", {}).items()}
    if "TRELLIS_COMB" not in used:
        print(f"RESULT FAIL {args.name} no utilization in the report")
        return 1
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                 "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"):
        if cell in used:
            print(f"util {cell} {used[cell]} of {avail[cell]}")

    # CLOCKS
    fmax = report.get("fmax", {})
    if not fmax:
        print(f"RESULT FAIL {args.name}_timing no clock in the report")
        status = 1
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures.get("achieved", 0.0), figures.get("constraint", 0.0)
        verdict = "PASS" if achieved >= target else "FAIL"
        print(f"RESULT {verdict} {args.name}_clock_{re.sub(r'[^A-Za-z0-9_]', '_', clock)} "
              f"{achieved:.1f} MHz for {target:.1f} MHz")
        status |= verdict == "FAIL"

    # CLOCK CROSSINGS
    # nextpnr reports the longest routed path of each clock pair. It must be
    # shorter than the shorter period of the two clocks.
    period = {clock: 1000.0 / f["constraint"] for clock, f in fmax.items() if f.get("constraint")}
    pairs = re.findall(r"^Info: Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([\d.]+) ns",
                       log, re.M)
    # The log lists the pairs after placement and again after routing, the last one counts.
    final = {}
    for source, target, delay in pairs:
        final[(source.strip("'"), target.strip("'"))] = float(delay)
    for (source, target), delay in sorted(final.items()):
        if source == target:
            continue
        if source not in period or target not in period:
            print(f"RESULT FAIL {args.name}_crossing {source} to {target} has a clock without a constraint")
            status = 1
            continue
        bound = min(period[source], period[target])
        verdict = "PASS" if delay < bound else "FAIL"
        print(f"RESULT {verdict} {args.name}_crossing_{re.sub(r'[^A-Za-z0-9_]', '_', source)}"
              f"_to_{re.sub(r'[^A-Za-z0-9_]', '_', target)} {delay:.2f} ns, bound {bound:.2f} ns")
        status |= verdict == "FAIL"

    # I/O REGISTERS
    # A register wrapper flop left in the fabric still carries syn_useioff.
    left = [name for module in routed.get("modules", {}).values()
            for name, cell in module.get("cells", {}).items()
            if "syn_useioff" in cell.get("attributes", {})]
    packed = len(re.findall(r"^Info: IOLOGIC component .* connected to PIO Bel", log, re.M))
    if left:
        print(f"RESULT FAIL {args.name}_io_registers {len(left)} wrapper flops outside IOLOGIC, first {left[0]}")
        status = 1
    else:
        print(f"RESULT PASS {args.name}_io_registers {packed} IOLOGIC sites used by the I/O wrappers")
    return status


if __name__ == "__main__":
    sys.exit(main())
