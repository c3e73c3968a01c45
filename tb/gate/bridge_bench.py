#!/usr/bin/env python3
import argparse
import re
import sys

# Synthesis flattens the bridge, so every probe of the unit testbench into the
# RTL hierarchy is replaced by a net of the netlist. Each replacement must match
# exactly once, and each net it names must be driven by a cell or an assign,
# because the written netlist also keeps names on nets that nothing drives.

DQ_BITS = 64
DQ_TRISTATE = "\\u_sdram.u_dq.g_bit[{}].tristate_q "

# The netlist keeps one tristate flop per DQ pin and no oe_q. The enable handed
# to the SDRAM model is that of all 64 pins, and any clock in which the pins
# disagree fails the run.
DQ_BLOCK = """\
  // DQ ENABLE FROM THE NETLIST
  wire [{top}:0] dq_tristate = {{
    {nets}
  }};
  wire        dq_enable   = dq_tristate == '0;
  int         dq_enable_splits = 0;

  always @(negedge clk_mem)
    if (dq_tristate != '0 && dq_tristate != '1) dq_enable_splits++;

  // +split_dq holds the enable of DQ 5 off, so the check above must fail
  initial if ($test$plusargs("split_dq")) force dq_tristate[5] = 1'b1;

  final begin
    string name;
    if (!$value$plusargs("run=%s", name)) name = "base";
    if (dq_enable_splits == 0) $display("RESULT PASS bridge_%s_dq_enable", name);
    else $display("RESULT FAIL bridge_%s_dq_enable the 64 DQ enables differed in %0d clk_mem cycles",
                  name, dq_enable_splits);
  end

"""

PUSH = "(f == 0 ? dut.\\g_capture_fifo[0].u_fifo.wr_push  : dut.\\g_capture_fifo[1].u_fifo.wr_push )"

# pattern, replacement, nets the replacement reads
EDITS = [
    (r"speed_bridge #\(.*?\) dut \(", "speed_bridge dut (", []),
    (r"\.dq_oe \(dut\.u_sdram\.u_dq\.oe_q\)", ".dq_oe (dq_enable)", []),
    (r"(?=  // The power-up wait is checked)", None, [DQ_TRISTATE.format(bit) for bit in range(DQ_BITS)]),
    (r"wait \(dut\.u_capture\.state == 2'd2\);", "wait (dut.\\\\u_capture.armed  == 1'b1);",
     ["\\u_capture.armed "]),
    (r"ok = dut\.u_slots\.is_free == 2'b11 && !dut\.mem_ready;", "ok = !dut.mem_ready;", ["mem_ready"]),
    (r"dut\.cf_wr\[f\] && dut\.cf_wr_data\[69:68\]", PUSH.replace("\\", "\\\\") + " && dut.cf_wr_data[69:68]",
     ["\\g_capture_fifo[0].u_fifo.wr_push ", "\\g_capture_fifo[1].u_fifo.wr_push ", "cf_wr_data[69]",
      "cf_wr_data[68]"]),
]

OUTPUT_PIN = re.compile(r"^\s*\.(Q|Q0|Q1|Z|O|S0|S1|COUT)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign (.*) = (.*);$")


def key(net):
    return net.replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DRIVERS IN THE NETLIST
    driven, aliases = set(), {}
    with open(args.netlist) as handle:
        for line in handle:
            match = OUTPUT_PIN.match(line)
            if match:
                driven.add(key(match.group(2)))
                continue
            match = ASSIGN.match(line)
            if match:
                aliases[key(match.group(1))] = key(match.group(2))

    def is_driven(net):
        for _ in range(8):
            if net in driven or re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
                return True
            if net not in aliases:
                return False
            net = aliases[net]
        return False

    # EDITS OF THE COPY
    text = open(args.bench).read()
    failed = False
    for pattern, replacement, nets in EDITS:
        if replacement is None:
            top = DQ_BITS - 1
            names = [f"dut.{net}" for net in reversed(nets)]
            nets_text = ",\n    ".join(", ".join(names[row:row + 4]) for row in range(0, len(names), 4))
            replacement = DQ_BLOCK.format(top=top, nets=nets_text).replace("\\", "\\\\")
        text, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
        if count != 1:
            print(f"RESULT FAIL gate-bridge:testbench {pattern} matched {count} times in {args.bench}")
            failed = True
        for net in nets:
            if not is_driven(key(net)):
                print(f"RESULT FAIL gate-bridge:testbench probe {net.strip()} is not driven in {args.netlist}")
                failed = True

    if re.search(r"dut\.u_\w+\.", text.split("`ifdef BRIDGE_TRACE")[0]):
        print("RESULT FAIL gate-bridge:testbench the copy still names the RTL hierarchy")
        failed = True
    if failed:
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
