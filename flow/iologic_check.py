#!/usr/bin/env python3
"""Read the IOLOGIC and PIO settings of one ball from a nextpnr text configuration."""
import argparse
import json
import re
import sys

# A DQ pin must hold its DDR output, DDR input and tristate register in one IOLOGIC
EXPECTED = [
    ("IOLOGIC{pio}.MODE", "IDDRX1_ODDRX1"),
    ("PIO{pio}.DATAMUX_ODDR", "IOLDO"),
    ("PIO{pio}.TRIMUX_TSREG", "IOLTO"),
    ("IOLOGIC{pio}.TSREG.REGSET", "SET"),
]


def read_tiles(config_path, row, col):
    """Settings of every tile at the ball's row and column, as {name: value}."""
    settings, tiles, current = {}, [], None
    pattern = re.compile(rf"_R{row}C{col}:")
    for line in open(config_path):
        words = line.split()
        if not words:
            continue
        if words[0] == ".tile":
            current = words[1] if pattern.search(words[1]) else None
            if current:
                tiles.append(current)
        elif current and words[0] in ("enum:", "word:"):
            if len(words) != 3:
                raise ValueError(f"unparsed line in {current}: {line.strip()}")
            settings[words[1]] = words[2]
    return tiles, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--ball", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        pin = json.load(open(args.iodb))["packages"][args.package][args.ball]
        tiles, settings = read_tiles(args.config, pin["row"], pin["col"])
    except (OSError, KeyError, ValueError) as error:
        print(f"RESULT FAIL {args.name} {error}")
        return 1
    if not tiles:
        print(f"RESULT FAIL {args.name} no tile at R{pin['row']}C{pin['col']} for ball {args.ball}")
        return 1

    found, wrong = [], []
    for key, value in EXPECTED:
        key = key.format(pio=pin["pio"])
        seen = settings.get(key, "missing")
        found.append(f"{key} {seen}")
        if seen != value:
            wrong.append(f"{key} is {seen}, {value} expected")
    if wrong:
        print(f"RESULT FAIL {args.name} ball {args.ball} in {', '.join(tiles)}: {'; '.join(wrong)}")
        return 1
    print(f"RESULT PASS {args.name} ball {args.ball} in {', '.join(tiles)}: {', '.join(found)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
