#!/usr/bin/env python3
"""Check the LPF against the top-level ports and the Trellis I/O database."""
import argparse
import json
import re
import sys

# Bank supply voltages of the pin plan
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 3.3, 3: 3.3, 6: 3.3, 7: 2.5, 8: 3.3}

# Output voltage each standard needs on its bank
IO_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}

CLOCK_PORTS = {"clk_osc", "vid_clk", "usb_clk"}
DIFFERENTIAL = {"LVDS"}
LVDS_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8
CONFIG_RELEASE = {"SLAVE_SPI_PORT": "DISABLE", "MASTER_SPI_PORT": "DISABLE",
                  "SLAVE_PARALLEL_PORT": "DISABLE"}


def read_ports(top_path):
    """Bit-level port names of the top module, from its ANSI header after any parameter list."""
    text = re.sub(r"//[^\n]*", "", open(top_path).read())
    header = re.search(r"module\s+\w+\s*(?:import[^;]*;\s*)*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);",
                       text, re.S)
    if not header:
        raise ValueError(f"no module header in {top_path}")
    ports = []
    body = re.sub(r"//[^\n]*", "", header.group(1))
    for decl in body.split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", decl)
        if not match:
            raise ValueError(f"unparsed port declaration: {decl.strip()}")
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def read_lpf(lpf_path):
    locate, iobuf, sysconfig, problems = {}, {}, {}, []
    statements = re.sub(r"#[^\n]*", "", open(lpf_path).read()).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        verb = words[0].upper()
        if verb == "LOCATE":
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*$', statement, re.I)
            if not match:
                problems.append(f"unparsed LOCATE: {statement.strip()}")
                continue
            if match.group(1) in locate:
                problems.append(f"{match.group(1)} located twice")
            locate[match.group(1)] = match.group(2)
        elif verb == "IOBUF":
            match = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)"\s+(.*)$', statement, re.I | re.S)
            if not match:
                problems.append(f"unparsed IOBUF: {statement.strip()}")
                continue
            iobuf[match.group(1)] = dict(kv.split("=", 1) for kv in match.group(2).split())
        elif verb == "SYSCONFIG":
            sysconfig.update(kv.split("=", 1) for kv in words[1:])
        elif verb in ("FREQUENCY", "BLOCK"):
            pass
        else:
            problems.append(f"unknown LPF statement: {statement.strip()}")
    return locate, iobuf, sysconfig, problems


def read_balls(iodb_path, package):
    db = json.load(open(iodb_path))
    meta = {(m["col"], m["row"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, site in db["packages"][package].items():
        info = meta[(site["col"], site["row"], site["pio"])]
        balls[ball] = {"bank": info["bank"], "function": info.get("function", ""),
                       "pio": site["pio"], "col": site["col"], "row": site["row"]}
    return balls


def check(ports, locate, iobuf, sysconfig, balls):
    errors = []
    used = {}
    bank_types = {}

    for port in ports:
        if port not in locate:
            errors.append(f"{port} has no LOCATE")
        if port not in iobuf or "IO_TYPE" not in iobuf[port]:
            errors.append(f"{port} has no IO_TYPE")
    for name in list(locate) + list(iobuf):
        if name not in ports:
            errors.append(f"{name} is not a top-level port")

    for port, ball in locate.items():
        if ball not in balls:
            errors.append(f"{port} on {ball}, which is not a user I/O ball of the package")
            continue
        if ball in used:
            errors.append(f"{port} and {used[ball]} share ball {ball}")
        used[ball] = port
        site = balls[ball]
        io_type = iobuf.get(port, {}).get("IO_TYPE", "")
        if io_type not in IO_VCCIO:
            errors.append(f"{port} has unknown IO_TYPE {io_type}")
            continue
        bank_types.setdefault(site["bank"], set()).add(io_type)
        planned = BANK_VCCIO.get(site["bank"])
        if planned is None:
            errors.append(f"{port} on bank {site['bank']}, which has no planned VCCIO")
        elif IO_VCCIO[io_type] != planned:
            errors.append(f"{port} is {io_type} on bank {site['bank']} at {planned} V")

        if io_type in DIFFERENTIAL:
            if site["bank"] not in LVDS_BANKS:
                errors.append(f"{port} is {io_type} on bank {site['bank']}, which has no true LVDS output")
            if site["pio"] != "A":
                errors.append(f"{port} on {ball} is not the true pin of an A/B pair")
            else:
                partner = [b for b, s in balls.items()
                           if (s["col"], s["row"], s["pio"]) == (site["col"], site["row"], "B")]
                if not partner:
                    errors.append(f"{port} on {ball} has no complement pin in the package")
                else:
                    complement = partner[0]
                    owner = [p for p, b in locate.items() if b == complement]
                    if owner:
                        errors.append(f"{port} complement {complement} is used by {owner[0]}")

        if port in CLOCK_PORTS:
            function = site["function"]
            if not re.search(r"PCLKT|GPLL\dT_IN", function):
                errors.append(f"clock {port} on {ball} ({function or 'no clock function'}), not a PCLK or PLL input")

        if site["bank"] == CONFIG_BANK:
            for key, value in CONFIG_RELEASE.items():
                if sysconfig.get(key, "").upper() != value:
                    errors.append(f"{port} on configuration bank 8 needs SYSCONFIG {key}={value}")

    if sysconfig.get("CONFIG_IOVOLTAGE") and float(sysconfig["CONFIG_IOVOLTAGE"]) != BANK_VCCIO[CONFIG_BANK]:
        errors.append("SYSCONFIG CONFIG_IOVOLTAGE differs from the bank 8 plan")
    return errors, bank_types, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--name", default="pincheck")
    args = parser.parse_args()

    try:
        ports = read_ports(args.top)
        locate, iobuf, sysconfig, problems = read_lpf(args.lpf)
        balls = read_balls(args.iodb, args.package)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"RESULT FAIL {args.name} cannot read inputs: {error}")
        return 1

    errors, bank_types, used = check(ports, locate, iobuf, sysconfig, balls)
    errors = problems + errors
    for error in errors:
        print(f"error: {error}")

    for bank in sorted(bank_types):
        total = sum(1 for s in balls.values() if s["bank"] == bank)
        count = sum(1 for b in used if balls.get(b, {}).get("bank") == bank)
        print(f"bank {bank}: {count} of {total} pins, {', '.join(sorted(bank_types[bank]))}")

    if errors:
        print(f"RESULT FAIL {args.name} {len(errors)} errors, first: {errors[0]}")
        return 1
    print(f"RESULT PASS {args.name} {len(ports)} ports on {len(used)} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
