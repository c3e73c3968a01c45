#!/usr/bin/env python3
import argparse
import json
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
parser.add_argument("net", nargs="+", help="net or driver cell names as nextpnr prints them")
parser.add_argument("--sdf", help="SDF of the same run, to count the LUT inputs as well")
args = parser.parse_args()

report = json.load(open(args.report))
if "detailed_net_timings" not in report:
    print(f"error: {args.report} has no detailed net timings")
    sys.exit(1)

# Each endpoint delay is a [min, max] pair in ns from the clock edge, so it
# holds the clock-to-Q of the driver. The max is reported. A net renamed by
# synthesis is found by its driver cell.
nets = {net["net"]: net for net in report["detailed_net_timings"]}
for net in report["detailed_net_timings"]:
    nets.setdefault(net["driver"], net)
status = 0
for name in args.net:
    if name not in nets:
        print(f"error: net {name} not in {args.report}")
        status = 1
        continue
    delays = sorted(max(end["delay"]) if isinstance(end["delay"], list) else end["delay"]
                    for end in nets[name]["endpoints"])
    print(f"{name}: {len(delays)} clocked pins, delay from the clock edge median {statistics.median(delays):.2f} ns, "
          f"90 % {delays[int(0.9 * (len(delays) - 1))]:.2f} ns, max {delays[-1]:.2f} ns")

    # The report lists clocked pins only, the SDF every pin of the net with
    # the route delay alone.
    if args.sdf:
        driver = nets[name]["driver"] + "/" + nets[name]["port"]
        delays = []
        for line in open(args.sdf):
            if line.lstrip().startswith("(INTERCONNECT"):
                fields = line.replace("\\", "").split()
                if fields[1] == driver:
                    delays.append(int(fields[3].strip("()").split(":")[2]) / 1000.0)
        if not delays:
            print(f"error: driver {driver} not in {args.sdf}")
            status = 1
            continue
        delays.sort()
        print(f"{name}: {len(delays)} pins in all, route delay median {statistics.median(delays):.2f} ns, "
              f"90 % {delays[int(0.9 * (len(delays) - 1))]:.2f} ns, max {delays[-1]:.2f} ns")
sys.exit(status)
