#!/usr/bin/env python3
"""Summarize a synth_ecp5 log and check that every wrapper RAM became block RAM."""
import re
import sys

BLOCK_CELLS = {"$__DP16KD_", "$__PDPW16KD_"}
WRAPPER_MEMORY = re.compile(r"\bblock_mem$")


def fail(name, reason):
    print(f"RESULT FAIL {name} {reason}")
    return 1


def main(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        return fail("synth", f"cannot read {log_path}: {error.strerror}")

    if re.search(r"^ERROR", text, re.M):
        return fail("synth", "yosys reported an error")

    # CELL COUNTS FROM THE LAST STAT OF THE TOP
    blocks = re.split(r"^=== ", text, flags=re.M)
    stat = [b for b in blocks if "cells" in b]
    if not stat:
        return fail("synth", "no stat section in the log")
    cells = {}
    for line in stat[-1].splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if match and not match.group(2).startswith("$"):
            cells[match.group(2)] = int(match.group(1))
    if "LUT4" not in cells:
        return fail("synth", "no LUT4 count in the last stat section")
    port_bits = re.search(r"^\s+(\d+) port bits$", stat[-1], re.M)
    cells["port_bits"] = int(port_bits.group(1)) if port_bits else 0

    # MEMORY MAPPING
    mapped = dict(re.findall(r"^mapping memory (\S+) via (\S+)$", text, re.M))
    to_logic = re.findall(r"^Mapping memory (\S+) in module", text, re.M)
    wrappers = {m: c for m, c in mapped.items() if WRAPPER_MEMORY.search(m)}
    misses = [m for m, c in wrappers.items() if c not in BLOCK_CELLS]
    misses += [m for m in to_logic if WRAPPER_MEMORY.search(m.lstrip("\\"))]

    counts = " ".join(f"{k}={cells.get(k, 0)}" for k in
                      ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
                       "EHXPLLL", "port_bits"))
    print(f"RESULT PASS synth {counts}")

    others = sorted(set(mapped) - set(wrappers))
    for memory in others:
        print(f"note: memory outside the wrappers {memory} -> {mapped[memory]}")
    if not wrappers:
        return fail("synth_ram_mapping", "no wrapper memory found in the log")
    if misses:
        return fail("synth_ram_mapping", f"{len(misses)} wrapper memories not on DP16KD, first {misses[0]}")
    print(f"RESULT PASS synth_ram_mapping {len(wrappers)} wrapper memories on DP16KD")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
