#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, clocks against their targets, I/O registers."""
import argparse
import json
import re
import sys

# TARGETS
# Clock targets of the whole device in MHz. nextpnr takes each constraint from
# the LPF or derives it from the PLL and CLKDIVF settings, so a constraint that
# differs from this table means the netlist or the LPF does not match the design.
# clk_sdram and clk_link_e only clock I/O cells with constant or ECLK inputs,
# have no interior paths, and are checked on their derived constraint.
CLOCK_TARGETS = {
    "clk_osc": 25.0,
    "vid_clk": 151.0,
    "usb_clk": 60.0,
    "clk_mem": 66.67,
    "clk_sdram": 133.33,
    "clk_core": 55.0,
    "clk_link_e": 300.0,
    "clk_link": 150.0,
}
UNTIMED = ("clk_sdram", "clk_link_e")


def short(clock):
    return re.sub(r"^\$glbnet\$", "", clock).replace("$TRELLIS_IO_IN", "")


def matches(constraint, target):
    return abs(constraint - target) <= 0.001 * target + 0.05


def check_hold(name, log):
    # nextpnr prints the hold list after the post-route path reports, and only
    # when it has a violation. A routed log with clock figures and no list
    # therefore has none, and a list that does not parse is a failure.
    routed = log.rfind("Info: Routing complete.")
    tail = log[routed:] if routed >= 0 else ""
    if not re.search(r"^\w+: Max frequency for clock ", tail, re.M):
        print(f"RESULT FAIL {name}_hold no post-route timing report in the log")
        return 1
    count = re.search(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):", tail, re.M)
    listed = re.findall(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):",
                        tail, re.M)
    if count is None:
        if listed or "Hold/min" in tail:
            print(f"RESULT FAIL {name}_hold violation list found but not parsed")
            return 1
        print(f"RESULT PASS {name}_hold no hold violation in the post-route analysis")
        return 0
    total = int(count.group(1))
    if len(listed) != min(total, 10):
        print(f"RESULT FAIL {name}_hold {total} violations announced, {len(listed)} parsed")
        return 1
    first = listed[0]
    where = f"clock {first[0]}" if first[0] else f"path {first[1]} -> {first[2]}"
    print(f"RESULT FAIL {name}_hold {total} violations, first in {where}")
    return 1


def check_clocks(name, fmax, log):
    status = 0
    if not fmax:
        print(f"RESULT FAIL {name}_timing no clock in the report")
        return 1
    seen = set()
    for clock, figures in sorted(fmax.items()):
        label = short(clock)
        achieved, target = figures.get("achieved", 0.0), figures.get("constraint", 0.0)
        tag = f"{name}_clock_{re.sub(r'[^A-Za-z0-9_]', '_', clock)}"
        seen.add(label)
        if label not in CLOCK_TARGETS:
            print(f"RESULT FAIL {tag} clock {label} has no design target")
            status = 1
        elif not matches(target, CLOCK_TARGETS[label]):
            print(f"RESULT FAIL {tag} constrained at {target:.2f} MHz, design target {CLOCK_TARGETS[label]:.2f} MHz")
            status = 1
        else:
            verdict = "PASS" if achieved >= target else "FAIL"
            print(f"RESULT {verdict} {tag} {achieved:.1f} MHz for {target:.1f} MHz")
            status |= verdict == "FAIL"
    for label, target in CLOCK_TARGETS.items():
        if label in UNTIMED:
            derived = re.findall(rf"Derived frequency constraint of ([0-9.]+) MHz for net {re.escape(label)}$", log, re.M)
            if not derived:
                print(f"RESULT FAIL {name}_clock_{label} no derived constraint in the log")
                status = 1
            elif not all(matches(float(value), target) for value in derived):
                print(f"RESULT FAIL {name}_clock_{label} derived at {derived[0]} MHz, design target {target:.2f} MHz")
                status = 1
            else:
                print(f"RESULT PASS {name}_clock_{label} derived at {derived[0]} MHz, no interior path")
        elif label not in seen:
            print(f"RESULT FAIL {name}_clock_{label} not in the report")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--name", default="pnr")
    parser.add_argument("--hold-only", action="store_true")
    parser.add_argument("--clocks-only", action="store_true")
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"RESULT FAIL {args.name} cannot read the log: {error}")
        return 1
    if args.clocks_only:
        try:
            return check_clocks(args.name, json.load(open(args.report)).get("fmax", {}), log)
        except (OSError, TypeError, json.JSONDecodeError) as error:
            print(f"RESULT FAIL {args.name} cannot read the report: {error}")
            return 1
    status = check_hold(args.name, log)
    if args.hold_only:
        return status

    try:
        report = json.load(open(args.report))
        routed = json.load(open(args.routed))
    except (OSError, TypeError, json.JSONDecodeError) as error:
        print(f"RESULT FAIL {args.name} cannot read the run: {error}")
        return 1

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
    status |= check_clocks(args.name, report.get("fmax", {}), log)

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
