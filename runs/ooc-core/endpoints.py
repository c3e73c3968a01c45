#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
parser.add_argument("netlist", help="yosys JSON netlist the run placed")
parser.add_argument("--top", type=int, default=20, help="endpoint groups to print")
args = parser.parse_args()
sys.setrecursionlimit(100000)

# SDF DELAYS, WORST CORNER IN NS
interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d:]+)\)")
iopath = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d:]+)\)")
setuphold = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \(([\d:]+)\)")
instance = re.compile(r"\(INSTANCE (.*)\)")


def worst(triple):
    return int(triple.split(":")[2]) / 1000.0


fanin = collections.defaultdict(list)
launch = {}
setup = {}
cell = None
for line in open(args.sdf):
    line = line.replace("\\", "")
    match = interconnect.search(line)
    if match:
        fanin[match.group(2)].append((match.group(1), worst(match.group(3))))
        continue
    match = instance.search(line)
    if match:
        cell = match.group(1)
        continue
    match = iopath.search(line)
    if match and cell:
        pin_in, pin_out, delay = match.group(1), match.group(2), worst(match.group(3))
        if pin_in.startswith("CLK"):
            launch[cell + "/" + pin_out] = max(launch.get(cell + "/" + pin_out, 0.0), delay)
        else:
            fanin[cell + "/" + pin_out].append((cell + "/" + pin_in, delay))
        continue
    match = setuphold.search(line)
    if match and cell:
        pin = cell + "/" + match.group(1)
        setup[pin] = max(setup.get(pin, 0.0), worst(match.group(3)))

if not setup or not launch:
    print(f"error: no timing checks or clocked outputs in {args.sdf}")
    sys.exit(1)

# ARRIVAL TIMES
# Constant drivers have no clocked origin and start no path.
arrival = {}
previous = {}


def arrive(pin):
    if pin in arrival:
        return arrival[pin]
    arrival[pin] = float("-inf")
    if pin in launch:
        arrival[pin] = launch[pin]
        previous[pin] = None
        return arrival[pin]
    best, best_pin = float("-inf"), None
    for source, delay in fanin.get(pin, []):
        time = arrive(source) + delay
        if time > best:
            best, best_pin = time, source
    arrival[pin] = best
    previous[pin] = best_pin
    return best


# SOURCE LINES OF THE FLOPS
source_line = {}
netlist = json.load(open(args.netlist))
for module in netlist["modules"].values():
    for name, item in module["cells"].items():
        text = item.get("attributes", {}).get("src", "")
        lines = [re.sub(r"\.\d+-\d+\.\d+$", "", part.split("/")[-1])
                 for part in text.split("|") if "share/yosys" not in part]
        source_line[name] = " ".join(lines)


def where(pin):
    name = pin.rsplit("/", 1)[0]
    scope = name.rsplit(".", 1)[0] if "." in name else ""
    return f"{scope} {source_line.get(name, '')}".strip()


# ENDPOINT GROUPS
# Endpoints are grouped by the source line of the launching and capturing
# flop, and each group is listed with its worst endpoint.
ends = sorted(((arrive(pin) + margin, pin) for pin, margin in setup.items() if arrive(pin) > 0), reverse=True)
groups = collections.OrderedDict()
for time, pin in ends:
    start, levels = pin, 0
    while previous.get(start):
        start = previous[start]
        if start.endswith("/F"):
            levels += 1
    key = (where(start), where(pin))
    if key not in groups:
        groups[key] = [time, levels, 0]
    groups[key][2] += 1

print(f"{'ns':>6} {'LUTs':>4} {'ends':>5}  launch -> capture")
for (start, end), (time, levels, count) in list(groups.items())[:args.top]:
    print(f"{time:6.2f} {levels:4d} {count:5d}  {start} -> {end}")
