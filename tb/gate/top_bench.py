#!/usr/bin/env python3
import argparse
import re
import sys

# The netlist keeps no hierarchy, and synthesis drops or renames top-level nets
# such as frame_abort. Every task, plusarg block or monitor of the top-level testbench
# that reaches into the design or forces one of its nets is replaced by an error,
# so a scenario that needs it fails on the netlist instead of passing without it.
# Signals of dut that every scenario reads (clocks, resets) must stay. A top-level
# net of dut counts as inside the design when the netlist does not declare it.

INTERNAL = re.compile(r"\bdut\.(\w+\.|\\)|\b(force|release) dut\.")
TOP_NET = re.compile(r"\bdut\.(\w+)\b(?!\.)")
DECLARED = re.compile(r"^\s*(?:wire|input|output|inout|reg)\s+(?:\[[^\]]*\]\s*)?\\?([\w$.\[\]]+)\s*;", re.MULTILINE)
TASK = re.compile(r"^(  task automatic (\w+)\(.*?\);\n)(.*?)^(  endtask)$", re.DOTALL | re.MULTILINE)
PLUSARG = re.compile(r'^(  initial if \(\$test\$plusargs\("(\w+)"\)\)) begin\n(.*?)^  end$', re.DOTALL | re.MULTILINE)
# A monitor is an always block at module level: its body is indented further or
# is the closing end, and a blank line follows. A block of any other shape is not
# matched, so a read of the design in it stays and the copy is refused.
MONITOR = re.compile(r"^(  always @\(([^\n]*?)\)[^\n]*\n(?:    [^\n]*\n|  end\n)*)(?=\n)", re.MULTILINE)

# The self-test holds one link lane low on the board, between the netlist's
# pin and the receiver, so it runs on the binary of the smoke run itself.
RECEIVER = "  lvds_receiver receiver (.lvds_data(lvds_data), .lvds_clk(lvds_clk));\n"
HELD_LANE = """\
  // +lvds_lane_low=N holds link lane N low between the pin and the receiver
  logic [3:0] lvds_pass = '1;
  initial begin
    int lane;
    if ($value$plusargs("lvds_lane_low=%d", lane)) lvds_pass[lane] = 1'b0;
  end

  lvds_receiver receiver (.lvds_data(lvds_data & lvds_pass), .lvds_clk(lvds_clk));
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    text = open(args.bench).read()
    declared = set(DECLARED.findall(open(args.netlist).read()))
    if not {"clk_core", "rst_core_n"} <= declared:
        print(f"RESULT FAIL netlist-smoke:testbench {args.netlist} declares no clk_core or rst_core_n, "
              "so its net declarations were not read")
        return 1
    stubbed = []

    def inside(body):
        return INTERNAL.search(body) or any(name not in declared for name in TOP_NET.findall(body))

    def task(match):
        if not inside(match.group(3)):
            return match.group(0)
        stubbed.append(match.group(2))
        return (f"{match.group(1)}    tb_error(\"tb\", \"{match.group(2)} reaches into the RTL hierarchy, "
                f"which the netlist does not keep\");\n{match.group(4)}")

    def plusarg(match):
        if not inside(match.group(3)):
            return match.group(0)
        stubbed.append("+" + match.group(2))
        return (f"{match.group(1)}\n    tb_error(\"tb\", \"+{match.group(2)} reaches into the RTL hierarchy, "
                f"which the netlist does not keep\");")

    # A monitor that reads the design is left out, so the counts it keeps stay
    # at zero and a scenario that checks them fails on the netlist.
    def monitor(match):
        if not inside(match.group(1)):
            return match.group(0)
        stubbed.append("always @(" + match.group(2) + ")")
        return "  // monitor left out, it reads the RTL hierarchy\n"

    text = TASK.sub(task, text)
    text = PLUSARG.sub(plusarg, text)
    text = MONITOR.sub(monitor, text)

    if text.count(RECEIVER) != 1:
        print(f"RESULT FAIL netlist-smoke:testbench the receiver instance appears {text.count(RECEIVER)} times, "
              "expected once")
        return 1
    text = text.replace(RECEIVER, HELD_LANE)

    left = [number for number, line in enumerate(text.splitlines(), 1) if inside(line)]
    if left:
        print(f"RESULT FAIL netlist-smoke:testbench lines {left[:5]} of the copy still reach into the design")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("stubbed for the netlist: " + ", ".join(stubbed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
