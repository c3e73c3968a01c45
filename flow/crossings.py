#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

from pnr_report import CLOCK_TARGETS, matches

# Wrapper children that mark the enclosing crossing instance
FIFO_CHILDREN = {"u_rd_flush_w", "u_rd_ack_w", "u_wr_flush_r", "u_wr_ack_r", "u_rd_rst_w", "u_wr_rst_r"}
HANDSHAKE_CHILDREN = {"u_req_sync", "u_ack_sync", "u_stale_sync"}
PULSE_CHILDREN = {"u_toggle_sync", "u_live_sync"}

# A packed flip-flop takes its D input on DI behind a LUT, or on M without one
DATA_PORTS = ("DI", "M")

CHAIN = re.compile(r"^(?P<instance>.+)\.chain\[(?P<stage>\d+)\]$")
GRAY_POINTER = re.compile(r"^(?P<fifo>.+)\.g_ptr_sync\[(?P<bit>\d+)\]\.u_(?P<side>wr|rd)_ptr\.chain\[0\]$")
GRAY_COUNT = re.compile(r"^(?P<owner>.+)\.g_gray\[(?P<bit>\d+)\]\.u_sync\.chain\[0\]$")
HANDSHAKE_DATA = re.compile(r"^(?P<instance>.+)\.dst_(?:data|valid|update)(?:\[\d+\])?$")
HANDSHAKE_HELD = re.compile(r"^(?P<instance>.+)\.held(?:\[\d+\])?$")
FIFO_READ = re.compile(r"^(?P<fifo>.+)\.rd_data(?:\[\d+\])?$")

# The gearbox reset leaves clock_gen on clk_osc while the edge clock is stopped
GEAR_RESET = "u_clock_gen.link_gear_rst_TRELLIS_FF_Q"


def clock_of(event):
    if not event or event == "<async>":
        return None
    return event.split(" ", 1)[1]


def short(clock):
    return re.sub(r"^\$glbnet\$", "", clock).replace("$TRELLIS_IO_IN", "")


class Netlist:
    """Every hierarchical name of every net bit, from the yosys netlist."""

    def __init__(self, netlist):
        module = max(netlist["modules"].values(), key=lambda m: len(m.get("cells", {})))
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                self.names[bit].append(f"{name}[{index}]" if len(bits) > 1 else name)
        self.instances = {alias.rsplit(".", 1)[0] for aliases in self.names.values() for alias in aliases}
        self.handshakes = {path.rsplit(".", 1)[0] for path in self.instances if path.endswith(".u_req_sync")}

    def output_names(self, cell):
        connections = self.cells.get(cell, {}).get("connections", {})
        names = []
        for port in ("Q", "INFF"):
            for bit in connections.get(port, []):
                names += self.names.get(bit, [])
        return names

    def connected_names(self, cell):
        names = []
        for bits in self.cells.get(cell, {}).get("connections", {}).values():
            for bit in bits:
                names += self.names.get(bit, [])
        return names

    def module_of(self, cell):
        source = self.cells.get(cell, {}).get("attributes", {}).get("src", "")
        return source.split("|")[0].split(":")[0].rsplit("/", 1)[-1]

    def is_fifo(self, path):
        return any(name.startswith(path + ".g_ptr_sync[") for name in self.instances)


def enclosing(netlist, instance):
    parent, _, child = instance.rpartition(".")
    if child in HANDSHAKE_CHILDREN or child in PULSE_CHILDREN:
        return parent
    if child in FIFO_CHILDREN and netlist.is_fifo(parent):
        return parent
    return instance


def instance_before(name, markers):
    for marker in markers:
        if marker in name:
            return name[:name.index(marker)]
    return None


def classify(netlist, cell, port, driver):
    """Return (group, kind, detail) for a crossing endpoint, or None."""
    # The module comes from the flop's source attribute, the instance from
    # the nets it drives, since autoname often gives a flop a neighbour's name.
    module = netlist.module_of(cell)
    names = netlist.output_names(cell)

    if module == "sync_bit.sv" and port in DATA_PORTS:
        for name in names:
            match = GRAY_POINTER.match(name)
            if match:
                return match["fifo"], "gray", f"{match['side']}_ptr"
            match = GRAY_COUNT.match(name)
            if match:
                return match["owner"], "gray", "count"
        for name in names:
            match = CHAIN.match(name)
            if match and match["stage"] == "0":
                return enclosing(netlist, match["instance"]), "sync", match["instance"].rsplit(".", 1)[-1]
        instance = instance_before(cell, [".chain"])
        if instance and ".g_ptr_sync[" not in instance and ".g_gray[" not in instance:
            return enclosing(netlist, instance), "sync", instance.rsplit(".", 1)[-1]
        return None

    if module == "reset_sync.sv" and port == "LSR":
        for name in names:
            match = CHAIN.match(name)
            if match:
                return enclosing(netlist, match["instance"]), "reset", match["instance"].rsplit(".", 1)[-1]
        instance = instance_before(cell, [".chain"])
        return (enclosing(netlist, instance), "reset", instance.rsplit(".", 1)[-1]) if instance else None

    if module == "handshake_reg.sv" and port in DATA_PORTS + ("CE",):
        # The instance is settled later from the clocks of each candidate's req.
        owners = []
        for name in names + netlist.output_names(driver) + netlist.connected_names(driver) + [driver]:
            match = HANDSHAKE_DATA.match(name) or HANDSHAKE_HELD.match(name)
            found = [match["instance"]] if match else [path for path in netlist.handshakes
                                                       if name.startswith(path + ".")]
            owners += [path for path in found if path not in owners]
        return (owners, "handshake_data", "dst_data") if owners else None

    if module == "async_fifo.sv" and port in DATA_PORTS + ("CE",):
        for name in names:
            match = FIFO_READ.match(name)
            if match and netlist.is_fifo(match["fifo"]):
                return match["fifo"], "fifo_read", "rd_data"
        return None

    if cell.endswith("$IOL") and port == "LSR" and driver == GEAR_RESET:
        return "u_clock_gen.link_gear_rst", "gear_reset", cell.split("$", 1)[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", default="crossing")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        netlist = Netlist(json.load(open(args.netlist)))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"RESULT FAIL {args.name} cannot read the run: {error}")
        return 1
    if "detailed_net_timings" not in report:
        print(f"RESULT FAIL {args.name} no detailed_net_timings in {args.report} (run with --detailed-timing-report)")
        return 1
    # A constraint that differs from the design target fails, because every
    # bound on that clock would rest on the wrong period.
    period = {}
    for clock, figures in sorted(report.get("fmax", {}).items()):
        target = CLOCK_TARGETS.get(short(clock))
        if target is None or not matches(figures.get("constraint", 0.0), target):
            print(f"RESULT FAIL {args.name} clock {short(clock)} constrained at {figures.get('constraint', 0.0):.2f} MHz, "
                  f"design target {target if target else 'none'}")
            return 1
        period[clock] = 1000.0 / figures["constraint"]

    # CROSSING ENDPOINTS
    rows = []
    unclassified = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            target = clock_of(endpoint.get("event"))
            if source is None or target is None or source == target:
                continue
            found = classify(netlist, endpoint["cell"], endpoint["port"], net["driver"])
            row = {"net": net["net"], "driver": net["driver"], "cell": endpoint["cell"], "port": endpoint["port"],
                   "source": source, "target": target, "min": endpoint["delay"][0], "max": endpoint["delay"][1]}
            if found is None:
                unclassified.append(row)
                continue
            row["group"], row["kind"], row["detail"] = found
            rows.append(row)

    # HANDSHAKE OWNERS
    # A data endpoint belongs to the candidate handshake whose req crosses
    # between the same two clocks, or to the only handshake that does.
    request_clocks = defaultdict(set)
    for row in rows:
        if row["kind"] == "sync" and row["detail"] == "u_req_sync":
            request_clocks[row["group"]].add((row["source"], row["target"]))
    for row in [row for row in rows if row["kind"] == "handshake_data"]:
        pair = (row["source"], row["target"])
        owners = [path for path in row["group"] if pair in request_clocks[path]]
        if not owners:
            owners = [path for path, pairs in request_clocks.items() if pair in pairs]
            owners = owners if len(owners) == 1 else []
        if owners:
            row["group"] = owners[0]
        else:
            rows.remove(row)
            unclassified.append(row)

    missing = sorted({clock for row in rows for clock in (row["source"], row["target"]) if clock not in period})
    if missing:
        print(f"RESULT FAIL {args.name} clocks without a period: {', '.join(missing)}")
        return 1

    # BOUNDS
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)

    status = 0
    table = []
    for group, members in sorted(groups.items()):
        failures = []
        notes = []
        request = [row["min"] for row in members if row["kind"] == "sync" and row["detail"] == "u_req_sync"]
        pointers = defaultdict(list)
        for row in members:
            source, target = period[row["source"]], period[row["target"]]
            if row["kind"] in ("sync", "reset"):
                row["bound"] = target
            elif row["kind"] == "gray":
                row["bound"] = min(source, target)
                pointers[row["detail"]].append(row)
            elif row["kind"] == "gear_reset":
                row["bound"] = 8.0 * source
            elif row["kind"] == "handshake_data":
                if not request:
                    failures.append("data bus without a req synchronizer")
                    row["bound"] = 0.0
                else:
                    row["bound"] = target + min(request)
            else:
                row["bound"] = 2.0 * target
            row["verdict"] = "PASS" if row["max"] < row["bound"] else "FAIL"
            if row["verdict"] == "FAIL":
                failures.append(f"{row['kind']} {row['cell']} {row['max']:.2f} ns over {row['bound']:.2f} ns")
            table.append(row)
        for pointer, bits in sorted(pointers.items()):
            skew = max(row["max"] for row in bits) - min(row["min"] for row in bits)
            limit = period[bits[0]["source"]]
            verdict = "PASS" if skew < limit else "FAIL"
            table.append({"group": group, "kind": "gray_skew", "detail": pointer, "cell": f"{len(bits)} bits",
                          "port": "", "source": bits[0]["source"], "target": bits[0]["target"],
                          "min": min(row["min"] for row in bits), "max": skew, "bound": limit, "verdict": verdict})
            notes.append(f"{pointer} skew {skew:.2f}/{limit:.2f}")
            if verdict == "FAIL":
                failures.append(f"{pointer} skew {skew:.2f} ns over {limit:.2f} ns")
        clocks = sorted({f"{short(row['source'])}->{short(row['target'])}" for row in members})
        worst = max(members, key=lambda row: row["max"] / row["bound"] if row["bound"] else float("inf"))
        summary = (f"{len(members)} nets {' '.join(clocks)}, worst {worst['kind']} {worst['max']:.2f}/"
                   f"{worst['bound']:.2f} ns" + (", " + ", ".join(notes) if notes else ""))
        if failures:
            print(f"RESULT FAIL {args.name} {group} {summary}: {failures[0]}")
            status = 1
        else:
            print(f"RESULT PASS {args.name} {group} {summary}")

    for row in unclassified:
        print(f"RESULT FAIL {args.name} unclassified {short(row['source'])}->{short(row['target'])} "
              f"{row['cell']}.{row['port']} from {row['driver']} {row['max']:.2f} ns")
        status = 1
    if not rows and not unclassified:
        print(f"RESULT FAIL {args.name} no clock crossing found in the report")
        status = 1

    # TABLE
    with open(args.table, "w") as out:
        out.write("group\tkind\tdetail\tfrom\tto\tendpoint\tport\tmin_ns\tmax_ns\tbound_ns\tverdict\n")
        for row in table:
            out.write(f"{row['group']}\t{row['kind']}\t{row['detail']}\t{short(row['source'])}\t{short(row['target'])}\t"
                      f"{row['cell']}\t{row['port']}\t{row['min']:.3f}\t{row['max']:.3f}\t{row['bound']:.3f}\t"
                      f"{row['verdict']}\n")
        for row in unclassified:
            out.write(f"unclassified\t-\t-\t{short(row['source'])}\t{short(row['target'])}\t{row['cell']}\t"
                      f"{row['port']}\t{row['min']:.3f}\t{row['max']:.3f}\t-\tFAIL\n")
    print(f"info: {len(table)} crossing rows, {len(unclassified)} unclassified, table in {args.table}")
    return status


if __name__ == "__main__":
    sys.exit(main())
