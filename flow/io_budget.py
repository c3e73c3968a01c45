#!/usr/bin/env python3
"""Recompute the I/O budgets and hold the design and the I/O timing section to them."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pincheck import read_lpf  # noqa: E402

NS = 0.01           # largest difference allowed between a printed and a computed time
KINDS = ("device", "assumed", "derived")


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def rounding(self, where, printed, computed):
        """A printed time inside the tolerance but not the rounded computed figure is noted, not failed."""
        places = len(printed.split(".")[1]) if "." in printed else 0
        if abs(float(printed) - computed) > 0.5 * 10 ** -places + 1e-9:
            print(f"note: {where} prints {printed}, computed {computed:.4f}")

    def result(self, name, ok, text):
        print(f"RESULT {'PASS' if ok else 'FAIL'} io_budget:{name} {text}")
        self.failed += not ok


# FIGURES
class Figures:
    def __init__(self):
        self.value = {}
        self.kind = {}

    def add(self, kind, name, value):
        assert kind in KINDS and name not in self.value, name
        self.value[name] = value
        self.kind[name] = kind
        return value

    def device(self, name, value):
        return self.add("device", name, value)

    def assumed(self, name, value):
        return self.add("assumed", name, value)

    def derived(self, name, value):
        return self.add("derived", name, value)


# TIMING DATA
class Cells:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.data = json.load(handle)

    def entries(self, cell):
        if cell not in self.data:
            raise Failure(f"{cell} is not in {self.path}")
        return self.data[cell]

    def path_delay(self, cell, source, sink):
        """Delay in ns for each of the three columns."""
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return [max(r, f) / 1000 for r, f in zip(entry["rising"], entry["falling"])]
        raise Failure(f"{cell} has no path {source} to {sink}")

    def setup_hold(self, cell, pin, clock):
        for entry in self.entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", clock]:
                return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
        raise Failure(f"{cell} has no setup and hold of {pin} to {clock}")


def span(columns):
    return min(columns), max(columns)


# BUDGETS
def budget(cells, design):
    """Every figure of the I/O timing section, with the design values in place of the chosen ones."""
    fig = Figures()
    device, assumed, derived = fig.device, fig.assumed, fig.derived

    # Device figures
    pad_in = {t: device(f"pad_in_{t}", span(cells.path_delay(f"PIO:IOTYPE={t}", "PAD", "PADDI")))
              for t in ("LVCMOS25", "LVCMOS33")}
    pad_out33_columns = cells.path_delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    pad_enable33_columns = cells.path_delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    pad_out33 = device("pad_out_LVCMOS33", span(pad_out33_columns))
    device("pad_enable_LVCMOS33", span(pad_enable33_columns))
    pad_out_lvds = device("pad_out_LVDS", span(cells.path_delay("PIO:IOTYPE=LVDS", "PADDO", "PAD")))
    ireg = device("ireg_setup_hold", cells.setup_hold("IOLOGIC:MODE=IREG", "DI", "CLK"))
    iddr = device("iddr_setup_hold", cells.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI", "CLK"))
    oreg = device("oreg_clock_out", max(cells.path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")))
    tsreg = device("tsreg_clock_out", max(cells.path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")))
    oddr1 = device("oddrx1_clock_out", span(cells.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")))
    oddr2 = device("oddrx2_eclk_out", span(cells.path_delay("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO")))
    txdata = [cells.setup_hold("IOLOGIC:MODE=ODDRX2F", f"TXDATA{i}", "CLK") for i in range(4)]
    device("oddrx2_txdata_setup_hold", (max(s for s, _ in txdata), max(h for _, h in txdata)))
    device("oddrx2_sclk_setup_hold", cells.setup_hold("IOLOGIC:MODE=ODDRX2F", ["posedge", "CLK"], "ECLK"))

    # Clock network and DELAYG
    network = assumed("clock_network", (1.5, 3.0))
    global_mismatch = assumed("global_mismatch", 0.3)
    step = assumed("delay_step", 0.025)
    longest = assumed("delay_steps_max", 127)
    derived("delay_max", longest * step)

    windows = {}
    for io_type, pad in pad_in.items():
        clock = derived(f"input_clock_{io_type}", (pad[0] + network[0], pad[1] + network[1]))
        windows[io_type] = derived(f"input_window_{io_type}",
                             (clock[0] - ireg[0] - pad[1], clock[1] + ireg[1] - pad[0]))

    # Video input
    window = windows["LVCMOS25"]
    vid_period = derived("vid_period", 1000 / design["vid_clk_mhz"])
    assumed("video_launch_edge", "rising")
    source = assumed("video_source_delay", (0.8, 3.5))
    skew = assumed("video_board_skew", 0.2)
    held = derived("video_held", (source[1] + skew - vid_period, source[0] - skew))
    need = derived("video_delay_range", (window[1] - held[1], window[0] - held[0]))
    derived("video_delay_centre", sum(need) / 2)
    delay = derived("video_delay", design["video_delay"] * step)
    derived("video_setup", need[1] - delay)
    derived("video_hold", delay - need[0])
    derived("video_hold_step_ps", need[0] / max(design["video_delay"], 1) * 1000)
    derived("video_hold_step_below", 100 * (1 - need[0] / max(design["video_delay"], 1) / step))
    falling = vid_period / 2
    derived("video_falling_setup", window[0] - (source[1] + skew - falling))
    derived("video_falling_hold", (falling + source[0] - skew) - window[1])

    # SDRAM bus
    bus = derived("bus_period", design["sdram_period"])
    derived("mem_period", design["mem_period"])
    board_mismatch = assumed("sdram_board_mismatch", 0.2)
    flight = assumed("sdram_flight", 0.5)
    t_is, t_ih = assumed("sdram_tis_tih", (1.5, 0.8))
    t_ds, t_dh = assumed("sdram_tds_tdh", (1.5, 0.8))
    t_ac, t_oh = assumed("sdram_tac_toh", (5.4, 2.7))
    duty = assumed("mem_duty_error", 0.375)
    jitter = assumed("mem_jitter", 0.1)
    derived("oddrx1_spread", oddr1[1] - oddr1[0])

    # The two pads of one pin share a column, the ODDRX1F spread is taken whole.
    enable_lag = derived("dq_enable_lag", tsreg - oddr1[0] +
                   max(t - o for t, o in zip(pad_enable33_columns, pad_out33_columns)))
    read_path = derived("read_path", (oddr1[0] + pad_out33[0] + 2 * flight + pad_in["LVCMOS33"][0],
                                oddr1[1] + pad_out33[1] + 2 * flight + pad_in["LVCMOS33"][1]))
    cas = design["cas_latency"]
    capture = derived("read_capture", design["read_latency"] * bus)
    read_start = derived("read_start", (cas - 1) * bus + read_path[1] + t_ac + global_mismatch)
    read_end = derived("read_end", (cas - 1) * bus + read_path[0] + bus + t_oh - global_mismatch)

    margins = {
        "command setup": lambda p: p - global_mismatch - board_mismatch - t_is - duty - jitter,
        "command hold": lambda p: bus - duty - p - global_mismatch - board_mismatch - t_ih - jitter,
        "write setup": lambda p: p - global_mismatch - board_mismatch - t_ds - duty - jitter,
        "write hold": lambda p: bus - duty - p - global_mismatch - board_mismatch - t_dh - jitter,
        "first write setup": lambda p: p - global_mismatch - board_mismatch - t_ds - jitter - enable_lag,
        "read setup": lambda p: capture - iddr[0] - duty - jitter - (p + read_start),
        "read hold": lambda p: p + read_end - capture - iddr[1] - duty - jitter,
    }
    rising = [(-m(0), name) for name, m in margins.items() if m(1) > m(0)]
    falling = [(m(0), name) for name, m in margins.items() if m(1) < m(0)]
    low = max(rising, key=lambda limit: limit[0])
    high = min(falling, key=lambda limit: limit[0])
    derived("phase_low", low[0])
    derived("phase_high", high[0])
    derived("command_best_phase", (margins["command hold"](0) - margins["command setup"](0)) / 2)
    fig.margins, fig.limits = margins, (low, high)

    # Testbench corners
    derived("tb_command_lag", global_mismatch + board_mismatch + duty + jitter)
    derived("tb_clock_low", oddr1[0] + pad_out33[0] + flight)
    derived("tb_clock_high", oddr1[1] + pad_out33[1] + flight)
    derived("tb_read_low", flight + pad_in["LVCMOS33"][0] - global_mismatch)

    # LVDS link
    bit = derived("lvds_bit", 1000 / (2 * design["link_eclk_mhz"]))
    spread = derived("lvds_lane_spread", (oddr2[1] - oddr2[0]) + (pad_out_lvds[1] - pad_out_lvds[0]))
    eclk_skew = assumed("lvds_eclk_skew", 0.10)
    pair_skew = assumed("lvds_pair_skew", 0.10)
    link_jitter = assumed("lvds_jitter", 0.10)
    receiver = assumed("lvds_receiver_window", 0.50)
    eye = derived("lvds_eye", bit - spread - eclk_skew - pair_skew - link_jitter - receiver)
    derived("lvds_half_eye", eye / 2)
    recovery = assumed("gear_reset_recovery", 1.0)
    gear_time = derived("gear_reset_time", design["gear_cycles"] * 1000 / design["osc_mhz"])
    derived("gear_reset_margin", gear_time - recovery)

    # USB FIFO
    window = windows["LVCMOS33"]
    usb_period = derived("usb_period", 1000 / design["usb_clk_mhz"])
    out = derived("usb_output", (pad_in["LVCMOS33"][0] + network[0] + oreg + pad_out33[0],
                           pad_in["LVCMOS33"][1] + network[1] + oreg + pad_out33[1]))
    chip = assumed("usb_chip_output", (1.0, 7.0))
    chip_setup, chip_hold = assumed("usb_chip_setup_hold", (7.5, 0.0))
    usb_flight = assumed("usb_flight", 0.5)
    held = derived("usb_held", (chip[1] - usb_period, chip[0]))
    need = derived("usb_delay_range", (window[1] - held[1], window[0] - held[0]))
    delay = derived("usb_delay", design["usb_delay"] * step)
    steps = (design["usb_delay"], design["usb_flag_delay"])
    derived("usb_setup", need[1] - max(steps) * step)
    derived("usb_hold", min(steps) * step - need[0])
    derived("usb_hold_step_ps", need[0] / max(min(steps), 1) * 1000)
    derived("usb_out_setup", usb_period - out[1] - 2 * usb_flight - chip_setup)
    derived("usb_out_hold", out[0] + 2 * usb_flight - chip_hold)
    return fig


def judge_budgets(fig, design, report):
    v = fig.value
    for name, items in (("video", ("video_setup", "video_hold")),
                        ("usb_inputs", ("usb_setup", "usb_hold")),
                        ("usb_outputs", ("usb_out_setup", "usb_out_hold")),
                        ("lvds", ("lvds_half_eye", "gear_reset_margin"))):
        worst = min(items, key=lambda item: v[item])
        report.result(name, v[worst] >= 0, ", ".join(f"{item} {v[item]:.3f} ns" for item in items))

    phase = design["sdram_phase"]
    for name, items in (("sdram_commands", ("command setup", "command hold")),
                        ("sdram_write_data", ("write setup", "write hold", "first write setup")),
                        ("sdram_read_data", ("read setup", "read hold"))):
        values = {item: fig.margins[item](phase) for item in items}
        report.result(name, min(values.values()) >= 0,
                      f"at p = {phase:.4f} ns: " + ", ".join(f"{item} {m:.3f} ns" for item, m in values.items()))

    (low, low_name), (high, high_name) = fig.limits
    report.result("sdram_phase_range", low <= phase <= high,
                  f"closes from {low:.3f} ({low_name}) to {high:.3f} ns ({high_name}), design {phase:.4f} ns")


# DESIGN
def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.S)


def balanced(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise Failure("unbalanced parentheses")


def split_top(text):
    parts, depth, last = [], 0, 0
    for index, char in enumerate(text):
        depth += {"(": 1, ")": -1, "{": 1, "}": -1}.get(char, 0)
        if char == "," and depth == 0:
            parts.append(text[last:index])
            last = index + 1
    parts.append(text[last:])
    return [p.strip() for p in parts if p.strip()]


def evaluate(expr, env):
    expr = expr.strip().replace("_", "") if re.fullmatch(r"[\d_]+", expr.strip()) else expr.strip()
    if re.fullmatch(r'"[^"]*"', expr):
        return expr.strip('"')
    names = set(re.findall(r"[A-Za-z_]\w*", expr))
    for name in names:
        if name not in env or isinstance(env[name], Unknown):
            raise Failure(f"cannot evaluate {expr}: {name} unknown")
    python = re.sub(r"(?<!/)/(?!/)", "//", expr)
    if not re.fullmatch(r"[\w\s+\-*/%()]+", python):
        raise Failure(f"cannot evaluate {expr}")
    return eval(python, {"__builtins__": {}}, {n: env[n] for n in names})


class Unknown:
    def __init__(self, expr):
        self.expr = expr


class Rtl:
    def __init__(self, folder):
        self.modules = {}
        for path in sorted(glob.glob(os.path.join(folder, "**", "*.sv"), recursive=True)):
            text = strip_comments(open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = match.group(2)
        if not self.modules:
            raise Failure(f"no SystemVerilog modules under {folder}")

    def text(self, module):
        if module not in self.modules:
            raise Failure(f"module {module} not found")
        return self.modules[module]

    def defaults(self, module, overrides):
        env = {}
        pattern = r"\bparameter\s+(?:int|string|logic\s*\[[^\]]*\])?\s*(\w+)\s*=\s*([^,;)]+)"
        for name, expr in re.findall(pattern, self.text(module)):
            try:
                env[name] = overrides[name] if name in overrides else evaluate(expr, env)
            except Failure:
                env[name] = Unknown(expr)
        return env

    def instance(self, parent, env, child, name):
        """Parameters of instance name of child inside parent."""
        text = self.text(parent)
        for match in re.finditer(rf"\b{child}\b\s*(#\s*\()?", text):
            overrides = {}
            end = match.end()
            if match.group(1):
                closing = balanced(text, end - 1)
                for item in split_top(text[end:closing - 1]):
                    bind = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
                    if not bind:
                        raise Failure(f"unparsed parameter {item} of {child} in {parent}")
                    overrides[bind.group(1)] = evaluate(bind.group(2), env)
                end = closing
            if re.match(rf"\s*{name}\s*\(", text[end:]):
                return overrides
        raise Failure(f"no {child} {name} in {parent}")

    def walk(self, top, hops):
        env = self.defaults(top, {})
        module = top
        for child, name in hops:
            overrides = self.instance(module, env, child, name)
            env = self.defaults(child, overrides) if child in self.modules else overrides
            module = child
        return env


def read_design(rtl_dir, lpf_path):
    rtl = Rtl(rtl_dir)
    design = {}

    # clk_sdram phase
    gen = rtl.walk("swingbridge_top", [("clock_gen", "u_clock_gen")])
    pll = rtl.walk("swingbridge_top", [("clock_gen", "u_clock_gen"), ("EHXPLLL", "u_pll_mem")])
    if pll.get("FEEDBK_PATH") != "CLKOP" or pll["CLKOP_DIV"] != 2 * pll["CLKOS_DIV"]:
        raise Failure("PLL_MEM must feed back CLKOP and run CLKOS at twice CLKOP")
    frequency = read_frequencies(lpf_path)
    design["osc_mhz"] = frequency["clk_osc"]
    mem_mhz = frequency["clk_osc"] * pll["CLKFB_DIV"] / pll["CLKI_DIV"]
    vco = mem_mhz * pll["CLKOP_DIV"]
    cycles = pll["CLKOS_CPHASE"] - pll["CLKOP_CPHASE"] + (pll["CLKOS_FPHASE"] - pll["CLKOP_FPHASE"]) / 8
    design["vco_mhz"] = vco
    design["mem_period"] = 1000 / mem_mhz
    design["sdram_period"] = 1000 / (vco / pll["CLKOS_DIV"])
    design["sdram_phase_steps"] = gen["SDRAM_PHASE"]
    design["sdram_phase"] = (cycles * 1000 / vco) % design["sdram_period"]
    design["phase_step"] = 1000 / vco / 8

    # The behavioural clock_gen must step the phase as the PLL does, because the phase scenarios use it
    model = re.findall(r"osc_period\s*\*\s*([\d.]+)\s*/\s*([\d.]+)\s*\*\s*SDRAM_PHASE", rtl.text("clock_gen"))
    if not model:
        raise Failure("no behavioural clk_sdram phase in clock_gen")
    steps = {1000 / frequency["clk_osc"] * float(times) / float(over) for times, over in model}
    design["model_phase_step"] = max(steps, key=lambda step: abs(step - design["phase_step"]))

    # Link edge clock
    link = rtl.walk("swingbridge_top", [("clock_gen", "u_clock_gen"), ("EHXPLLL", "u_pll_link")])
    divider = rtl.walk("swingbridge_top", [("clock_gen", "u_clock_gen"), ("CLKDIVF", "u_link_div")])
    design["link_eclk_mhz"] = frequency["clk_osc"] * link["CLKFB_DIV"] / link["CLKI_DIV"]
    design["link_sclk_mhz"] = design["link_eclk_mhz"] / float(divider["DIV"])
    release = re.search(r"GEAR_RELEASE\s*:\s*if\s*\(\s*gear_count\s*==\s*(?:\d*'d)?(\d+)\s*\)", rtl.text("clock_gen"))
    if not release:
        raise Failure("no gearbox release count in clock_gen")
    design["gear_cycles"] = int(release.group(1)) + 1

    # Input delays, read from every input register of the two buses
    video = rtl.walk("swingbridge_top", [("speed_bridge", "u_speed_bridge"), ("video_capture", "u_capture"),
                                         ("io_in_reg", "u_pads")])
    usb_data = rtl.walk("swingbridge_top", [("host_bridge", "u_host_bridge"), ("usb_fifo_if", "u_usb"),
                                            ("io_bidir_reg", "u_data")])
    usb_flags = rtl.walk("swingbridge_top", [("host_bridge", "u_host_bridge"), ("usb_fifo_if", "u_usb"),
                                             ("io_in_reg", "u_flags")])
    sdram = rtl.walk("swingbridge_top", [("speed_bridge", "u_speed_bridge"), ("sdram_ctrl", "u_sdram")])
    for module in ("io_in_reg", "io_bidir_reg"):
        if not re.search(r"DELAYG\s*#\s*\(.*\.DEL_VALUE\s*\(\s*DELAY\s*\)", rtl.text(module)):
            raise Failure(f"{module} does not pass DELAY to its DELAYG")
    design["video_delay"] = video["DELAY"]
    design["video_width"] = video["WIDTH"]
    design["usb_delay"] = usb_data["DELAY"]
    design["usb_flag_delay"] = usb_flags["DELAY"]
    design["usb_inputs"] = usb_data["WIDTH"] + usb_flags["WIDTH"]
    design["dq_delayg"] = "DELAYG" in rtl.text("io_ddr_bidir")
    design["cas_latency"] = sdram["CAS_LATENCY"]
    design["read_latency"] = sdram["READ_LATENCY"]

    design["vid_clk_mhz"] = frequency["vid_clk"]
    design["usb_clk_mhz"] = frequency["usb_clk"]
    return design


def read_frequencies(lpf_path):
    text = re.sub(r"#[^\n]*", "", open(lpf_path).read())
    found = {}
    for statement in text.split(";"):
        if re.match(r"\s*FREQUENCY\b", statement, re.I):
            match = re.fullmatch(r'\s*FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s+MHZ\s*', statement, re.I)
            if not match:
                raise Failure(f"unparsed FREQUENCY: {statement.strip()}")
            found[match.group(1)] = float(match.group(2))
    for port in ("clk_osc", "vid_clk", "usb_clk"):
        if port not in found:
            raise Failure(f"no FREQUENCY for {port} in {lpf_path}")
    return found


# Figures the budget was worked with, which the design must keep
CHOSEN = {
    "osc_mhz": ("clk_osc frequency", 25.0, "MHz"),
    "vid_clk_mhz": ("vid_clk frequency", 151.0, "MHz"),
    "usb_clk_mhz": ("usb_clk frequency", 60.0, "MHz"),
    "vco_mhz": ("PLL_MEM VCO", 2000 / 3, "MHz"),
    "mem_period": ("clk_mem period", 15.0, "ns"),
    "sdram_period": ("clk_sdram period", 7.5, "ns"),
    "sdram_phase": ("clk_sdram phase", 3.0, "ns"),
    "phase_step": ("PLL_MEM phase step", 0.1875, "ns"),
    "model_phase_step": ("behavioural clk_sdram phase step", 0.1875, "ns"),
    "link_eclk_mhz": ("link edge clock", 300.0, "MHz"),
    "link_sclk_mhz": ("link system clock", 150.0, "MHz"),
    "gear_cycles": ("clk_osc cycles from gearbox reset to edge clock", 8, ""),
    "video_delay": ("video DEL_VALUE", 127, ""),
    "video_width": ("video inputs behind DELAYG", 43, ""),
    "usb_delay": ("USB data DEL_VALUE", 127, ""),
    "usb_flag_delay": ("USB flag DEL_VALUE", 127, ""),
    "usb_inputs": ("USB inputs behind DELAYG", 10, ""),
    "dq_delayg": ("DELAYG on the DQ inputs", False, ""),
    "cas_latency": ("CAS latency", 3, ""),
    "read_latency": ("read latency in bus cycles", 4, ""),
}

# Ports of each budget and the I/O type it was worked with
IO_TYPES = [
    ("video", r"vid_(clk|data\[\d+\]|hs|vs|de)", "LVCMOS25", 44),
    ("sdram", r"sd_\w+(\[\d+\])?", "LVCMOS33", 94),
    ("usb", r"usb_\w+(\[\d+\])?", "LVCMOS33", 14),
    ("lvds", r"lvds_\w+(\[\d+\])?", "LVDS", 5),
]


def shown(value):
    return f"{value:.4f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)


def judge_design(design, lpf_path, report):
    for key, (text, chosen, unit) in CHOSEN.items():
        value = design[key]
        same = abs(value - chosen) < 1e-6 if isinstance(chosen, float) else value == chosen
        report.result(f"design_{key}", same, f"{text} {shown(value)} {unit}".rstrip() +
                      ("" if same else f", budget worked with {shown(chosen)}"))

    _, iobuf, _, problems = read_lpf(lpf_path)
    if problems:
        raise Failure(f"LPF: {problems[0]}")
    for name, pattern, io_type, count in IO_TYPES:
        ports = [p for p in iobuf if re.fullmatch(pattern, p)]
        wrong = [p for p in ports if iobuf[p].get("IO_TYPE") != io_type]
        ok = not wrong and len(ports) == count
        report.result(f"lpf_io_type_{name}", ok, f"{len(ports)} ports of {count} are {io_type}" +
                      (f", {wrong[0]} is {iobuf[wrong[0]].get('IO_TYPE')}" if wrong else ""))


# DOCUMENT
def read_sections(path):
    """Heading to (text, tables) for every section of the document."""
    lines = open(path).read().splitlines()
    sections, title, body = {}, "", []
    index = 0
    while index < len(lines):
        line = lines[index]
        nxt = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=~-])\1+", nxt) and len(nxt) >= len(line.rstrip()):
            sections[title] = body
            title, body = line.strip(), []
            index += 2
            continue
        body.append(line)
        index += 1
    sections[title] = body
    return {name: (" ".join(" ".join(l.split()) for l in body if not is_border(l)).replace("``", ""),
                   read_tables(body)) for name, body in sections.items()}


def is_border(line):
    return re.fullmatch(r"=+( +=+)+", line.strip()) is not None


def read_tables(lines):
    tables, index = [], 0
    while index < len(lines):
        if not is_border(lines[index]):
            index += 1
            continue
        starts = [m.start() for m in re.finditer(r"=+", lines[index])]
        rows, borders = [], 1
        index += 1
        while index < len(lines) and borders < 3:
            if is_border(lines[index]):
                borders += 1
            elif lines[index].strip():
                cells = [lines[index][s:e].strip() for s, e in zip(starts, starts[1:] + [None])]
                rows.append(cells)
            index += 1
        tables.append(rows)
    return tables


NUMBER = r"-?\d+(?:\.\d+)?"


def printed_numbers(text):
    return re.findall(rf"(?<![\w.]){NUMBER}", text)


def numbers(text):
    return [float(n) for n in printed_numbers(text)]


def close(printed, computed, tolerance=NS):
    return abs(printed - computed) <= tolerance + 1e-9


def mark(kind, source):
    """The source column says assumed exactly for assumed figures."""
    return source.lower().startswith("assumed") == (kind == "assumed")


def check_rows(report, name, rows, expected, sources=True):
    """expected: row label to (figure values, kind)."""
    problems = []
    seen = set()
    for row in rows:
        label = row[0]
        if label not in expected:
            problems.append(f"unknown row '{label}'")
            continue
        seen.add(label)
        values, kind = expected[label]
        if isinstance(values, str):
            if row[1] != values:
                problems.append(f"'{label}' reads {row[1]}, budget has {values}")
            if sources and not mark(kind, row[2]):
                problems.append(f"'{label}' source '{row[2]}', figure is {kind}")
            continue
        printed = numbers(row[1])
        if len(printed) != len(values) or not all(close(p, c) for p, c in zip(printed, values)):
            problems.append(f"'{label}' reads {row[1]}, computed " + ", ".join(f"{c:.3f}" for c in values))
        else:
            for text, value in zip(printed_numbers(row[1]), values):
                report.rounding(f"{name} '{label}'", text, value)
        if sources and not mark(kind, row[2]):
            problems.append(f"'{label}' source '{row[2]}', figure is {kind}")
    problems += [f"no row '{label}'" for label in expected if label not in seen]
    report.result(f"doc_{name}", not problems,
                  f"{len(seen)} rows match" if not problems else f"{len(problems)} differences, first: {problems[0]}")


def flat(value):
    return list(value) if isinstance(value, (tuple, list)) else [value]


def check_text(report, name, text, phrases):
    """phrases: template with {} for each figure, and the computed figures with their tolerance."""
    problems = []
    for template, expected in phrases:
        pattern = r"\s+".join(re.escape(part).replace(r"\{\}", f"({NUMBER})") for part in template.split())
        match = re.search(pattern, text)
        if not match:
            problems.append(f"phrase not found: {template}")
            continue
        for printed, want in zip(match.groups(), expected):
            value, tolerance = want if isinstance(want, tuple) else (want, NS)
            if not close(float(printed), value, tolerance):
                problems.append(f"'{template}' prints {printed}, computed {value:.4f}")
            elif tolerance == NS:
                report.rounding(f"'{template}'", printed, value)
    report.result(f"doc_text_{name}", not problems,
                  f"{len(phrases)} phrases match" if not problems else
                  f"{len(problems)} differences, first: {problems[0]}")


def digits(value, places):
    """Tolerance of half the last printed place, for figures that are not times."""
    return (value, 0.5 * 10 ** -places)


def find_table(sections, section, header):
    if section not in sections:
        raise Failure(f"no section {section}")
    for rows in sections[section][1]:
        if rows and rows[0][0] == header:
            return rows[1:], rows[0]
    raise Failure(f"no table '{header}' in section {section}")


def judge_document(fig, design, cells, doc_path, case_dir, report):
    sections = read_sections(doc_path)
    v, k = fig.value, fig.kind

    # Device table
    device_rows = {
        "LVCMOS25 input, pad to PADDI": (v["pad_in_LVCMOS25"], "PIO:IOTYPE=LVCMOS25"),
        "LVCMOS33 input, pad to PADDI": (v["pad_in_LVCMOS33"], "PIO:IOTYPE=LVCMOS33"),
        "LVCMOS33 output, PADDO to pad": (v["pad_out_LVCMOS33"], "PIO:IOTYPE=LVCMOS33"),
        "LVCMOS33 enable, PADDT to pad": (v["pad_enable_LVCMOS33"], "PIO:IOTYPE=LVCMOS33"),
        "LVDS output, PADDO to pad": (v["pad_out_LVDS"], "PIO:IOTYPE=LVDS"),
        "input register setup, hold (DI)": (v["ireg_setup_hold"], "IOLOGIC:MODE=IREG"),
        "IDDRX1F setup, hold (DI)": (v["iddr_setup_hold"], "IOLOGIC:MODE=IDDRX1F"),
        "output register clock to IOLDO": (v["oreg_clock_out"], "IOLOGIC:MODE=OREG"),
        "enable register clock to IOLTO": (v["tsreg_clock_out"], "IOLOGIC:MODE=TSREG"),
        "ODDRX1F clock to IOLDO": (v["oddrx1_clock_out"], "IOLOGIC:MODE=ODDRX1F"),
        "ODDRX2F ECLK to IOLDO": (v["oddrx2_eclk_out"], "IOLOGIC:MODE=ODDRX2F"),
        "ODDRX2F TXDATA setup, hold to SCLK": (v["oddrx2_txdata_setup_hold"], "IOLOGIC:MODE=ODDRX2F"),
        "ODDRX2F SCLK setup, hold to ECLK": (v["oddrx2_sclk_setup_hold"], "IOLOGIC:MODE=ODDRX2F"),
    }
    rows, _ = find_table(sections, "Device figures", "item")
    problems = []
    for row in rows:
        if row[0] not in device_rows:
            problems.append(f"unknown row '{row[0]}'")
            continue
        value, entry = device_rows.pop(row[0])
        printed = numbers(row[1])
        if len(printed) != len(flat(value)) or not all(close(p, c, 0.0005) for p, c in zip(printed, flat(value))):
            problems.append(f"'{row[0]}' reads {row[1]}, the timing data gives " +
                            ", ".join(f"{x:.3f}" for x in flat(value)))
        if not row[2].startswith(entry):
            problems.append(f"'{row[0]}' names {row[2]}, figure is from {entry}")
    problems += [f"no row '{label}'" for label in device_rows]
    report.result("doc_device_figures", not problems, f"{len(rows)} rows match {cells.path}" if not problems
                  else f"{len(problems)} differences, first: {problems[0]}")
    delayg = [cell for cell in cells.data if "DELAY" in cell]
    report.result("delayg_not_in_timing_data", not delayg, "the DELAYG step stays assumed" if not delayg
                  else f"the timing data now has {delayg[0]}, replace the assumed step")

    def row(*names):
        values = []
        for name in names:
            values += flat(v[name])
        kinds = {k[name] for name in names}
        return values, ("assumed" if kinds == {"assumed"} else "derived")

    def delay_result(prefix):
        return {
            "DEL_VALUE": ([design[prefix + "_delay"]], "derived"),
            "delay": ([v[prefix + "_delay"]], "derived"),
            "setup": ([v[prefix + "_setup"]], "derived"),
            "hold": ([v[prefix + "_hold"]], "derived"),
        }

    # Video input
    rows, _ = find_table(sections, "Video input", "item")
    check_rows(report, "video_figures", rows, {
        "window needed at the pins, no delay": row("input_window_LVCMOS25"),
        "source launch edge": (v["video_launch_edge"], k["video_launch_edge"]),
        "source output delay after its clock edge": row("video_source_delay"),
        "clock to data skew on the board": row("video_board_skew"),
        "DELAYG step": row("delay_step"),
    })
    check_rows(report, "video_result", find_table_index(sections, "Video input", 1), delay_result("video"),
               sources=False)

    # SDRAM figures
    rows, _ = find_table(sections, "SDRAM bus", "item")
    check_rows(report, "sdram_figures", rows, {
        "clk_mem to clk_sdram network mismatch": row("global_mismatch"),
        "clock to command flight mismatch on the board": row("sdram_board_mismatch"),
        "flight each way, clock and DQ": row("sdram_flight"),
        "tIS, tIH (command, address, CKE, DQM)": row("sdram_tis_tih"),
        "tDS, tDH (write data)": row("sdram_tds_tdh"),
        "tAC (CL 3), tOH": row("sdram_tac_toh"),
        "DQ enable later than DQ data at the pads": row("dq_enable_lag"),
        "clk_mem duty-cycle error": row("mem_duty_error"),
        "PLL_MEM edge jitter": row("mem_jitter"),
    })

    # Phase margins
    rows, header = find_table(sections, "Phase", "margin (ns)")
    phases = [numbers(cell)[0] if numbers(cell) else None for cell in header[1:]]
    (low, _), (high, _) = fig.limits
    problems = []
    for expected, printed, what in zip((low, design["sdram_phase"], high), phases, ("low end", "design", "high end")):
        if printed is None or not close(printed, expected):
            problems.append(f"column {what} p = {printed}, computed {expected:.3f}")
    for cells_row in rows:
        label = cells_row[0]
        if label not in fig.margins:
            problems.append(f"unknown row '{label}'")
            continue
        for printed, p in zip(cells_row[1:], phases):
            value = fig.margins[label](p)
            if not close(numbers(printed)[0], value):
                problems.append(f"{label} at p = {p} reads {printed}, computed {value:.3f}")
            else:
                report.rounding(f"{label} at p = {p}", printed_numbers(printed)[0], value)
    missing = {"command setup", "command hold", "first write setup", "read setup", "read hold"} - {r[0] for r in rows}
    problems += [f"no row '{label}'" for label in sorted(missing)]
    report.result("doc_phase_margins", not problems, f"{len(rows)} rows at {len(phases)} phases match"
                  if not problems else f"{len(problems)} differences, first: {problems[0]}")

    # Testbench corners and their scenarios
    rows, _ = find_table(sections, "Phase", "corner")
    corners = {r[0]: r for r in rows}
    problems = []
    try:
        low_row, high_row = corners["low end"], corners["high end"]
        low_ps, low_clock, low_command, low_read, low_left = (numbers(c)[0] for c in low_row[1:6])
        high_ps, high_clock, high_command, high_read, high_left = (numbers(c)[0] for c in high_row[1:6])
    except (KeyError, IndexError) as error:
        raise Failure(f"corner table unreadable: {error}")
    checks = [
        ("low end phase", low_ps / 1000, low),
        ("high end phase", high_ps / 1000, high),
        ("low end clock", low_clock, v["tb_clock_low"]),
        ("high end clock", high_clock, v["tb_clock_high"]),
        ("low end command", low_command, low_clock + v["tb_command_lag"]),
        ("low end read", low_read, v["tb_read_low"]),
        ("low end margin", low_left, low_ps / 1000 + low_clock - low_command - v["sdram_tis_tih"][0]),
        ("low end margin against the budget", low_left, fig.margins["command setup"](low_ps / 1000)),
        ("high end margin", high_left, v["read_capture"] - (high_ps / 1000 + (design["cas_latency"] - 1) *
                                                           v["bus_period"] + high_clock + v["sdram_tac_toh"][0] +
                                                           high_read)),
        ("high end margin against the budget", high_left, fig.margins["read setup"](high_ps / 1000)),
    ]
    for what, printed, computed in checks:
        if not close(printed, computed):
            problems.append(f"{what} reads {printed}, computed {computed:.3f}")
    for case, (ps, clock, command, read) in (("ci_sdram_phase_early", (low_ps, low_clock, low_command, low_read)),
                                            ("ci_sdram_phase_late", (high_ps, high_clock, high_command, high_read))):
        path = os.path.join(case_dir, case + ".txt")
        text = open(path).read()
        want = {"sdram_phase_ps": ps, "board_clock_ps": clock * 1000, "board_command_ps": command * 1000,
                "board_write_ps": command * 1000, "board_read_ps": read * 1000}
        for key, value in want.items():
            match = re.search(rf"\+{key}=(\d+)", text)
            if not match or abs(int(match.group(1)) - value) > 0.5:
                problems.append(f"{case} +{key} is {match.group(1) if match else 'missing'}, table gives {value:.0f}")
    report.result("doc_testbench_corners", not problems, "both corners and their scenarios match" if not problems
                  else f"{len(problems)} differences, first: {problems[0]}")

    # LVDS and USB figures
    rows, _ = find_table(sections, "LVDS output", "item")
    check_rows(report, "lvds_figures", rows, {
        "lane to lane spread of ECLK to pad": row("lvds_lane_spread"),
        "ECLK skew across bank 7": row("lvds_eclk_skew"),
        "pair to pair skew on the board": row("lvds_pair_skew"),
        "transmit jitter, peak to peak": row("lvds_jitter"),
        "receiver setup plus hold window": row("lvds_receiver_window"),
    })
    rows, _ = find_table(sections, "USB FIFO", "item")
    check_rows(report, "usb_figures", rows, {
        "window needed at the pins, no delay": row("input_window_LVCMOS33"),
        "output at the pads after the clock pin edge": row("usb_output"),
        "chip output delay after its clock edge": row("usb_chip_output"),
        "chip input setup, hold": row("usb_chip_setup_hold"),
        "flight each way, clock and data alike": row("usb_flight"),
        "DELAYG step": row("delay_step"),
    })
    check_rows(report, "usb_result", find_table_index(sections, "USB FIFO", 1), delay_result("usb"),
               sources=False)

    judge_text(fig, design, sections, report)


def find_table_index(sections, section, index):
    tables = sections[section][1]
    if len(tables) <= index:
        raise Failure(f"section {section} has no table {index + 1}")
    return tables[index][1:]


def judge_text(fig, design, sections, report):
    v = fig.value
    (low, _), (high, _) = fig.limits
    phase = design["sdram_phase"]
    m = fig.margins
    bus, cas = v["bus_period"], design["cas_latency"]
    window25, window33 = v["input_window_LVCMOS25"], v["input_window_LVCMOS33"]
    net = v["clock_network"]
    lag = v["dq_enable_lag"]
    mismatch, board, duty, jitter = v["global_mismatch"], v["sdram_board_mismatch"], v["mem_duty_error"], v["mem_jitter"]
    tis, tih = v["sdram_tis_tih"]
    tac, toh = v["sdram_tac_toh"]
    iddr_setup, iddr_hold = v["iddr_setup_hold"]
    path = v["read_path"]
    step_ps = v["delay_step"] * 1000
    vid_source, vid_skew, vid_period = v["video_source_delay"], v["video_board_skew"], v["vid_period"]
    vid_need, vid_held = v["video_delay_range"], v["video_held"]
    usb_need, usb_held, usb_out = v["usb_delay_range"], v["usb_held"], v["usb_output"]
    usb_period, usb_flight = v["usb_period"], v["usb_flight"]
    tb_rows, _ = find_table(sections, "Phase", "corner")
    tb_phase = {r[0]: numbers(r[1])[0] / 1000 for r in tb_rows if numbers(r[1])}

    texts = {
        "I/O timing": [
            ("We assume {} to {} ns, and {} ns between two global clocks", [*net, mismatch]),
            ("a duty-cycle error of clk_mem of {} ns", [duty]),
            ("and {} ns of jitter between any two PLL_MEM edges", [jitter]),
        ],
        "Device figures": [
            ("We assume {} ps per step of DEL_VALUE ({} to {}, so at most {} ns)",
             [digits(step_ps, 0), digits(0, 0), digits(v["delay_steps_max"], 0), v["delay_max"]]),
            ("global network ({} to {} ns with LVCMOS25)", list(v["input_clock_LVCMOS25"])),
            ("Without a delay that window is {} to {} ns after the clock edge", list(window25)),
            ("Without a delay that window is {} to {} ns after the clock edge", list(window33)),
        ],
        "Video input": [
            ("The {} bus pins", [digits(design["video_width"], 0)]),
            ("The LPF constrains vid_clk at {} MHz ({} ns), above the highest source clock that the default",
             [digits(design["vid_clk_mhz"], 0), vid_period]),
            ("The source changes its data {} to {} ns after its rising edge", list(vid_source)),
            ("held at the pins from {} + {} - {} = {} ns to {} - {} = {} ns",
             [vid_source[1], vid_skew, vid_period, vid_held[0], vid_source[0], vid_skew, vid_held[1]]),
            ("by at least {} - {} = {} ns for hold and by at most {} + {} = {} ns for setup",
             [window25[1], vid_held[1], vid_need[0], window25[0], -vid_held[0], vid_need[1]]),
            ("The centre of that range ({} ns)", [v["video_delay_centre"]]),
            ("down to a step of {} ps, {} % below the assumed step",
             [digits(v["video_hold_step_ps"], 1), digits(v["video_hold_step_below"], 0)]),
            ("(DEL_VALUE {}), which leaves {} ns of setup and {} ns of hold",
             [digits(0, 0), v["video_falling_setup"], v["video_falling_hold"]]),
        ],
        "SDRAM bus": [
            ("The SDRAM runs at {} MHz ({} ns per bus cycle)", [digits(1000 / bus, 2), bus]),
            ("runs on clk_mem at {} MHz ({} ns)", [digits(1000 / v["mem_period"], 2), v["mem_period"]]),
            ("PLL_MEM VCO at {} MHz", [digits(design["vco_mhz"], 2)]),
            ("cancel (to {} ps)", [digits(v["oddrx1_spread"] * 1000, 0)]),
        ],
        "Commands and write data": [
            ("that of bus cycle 2n+1 on the edge at p + {} ns", [bus]),
            ("starts up to {} ns late, and the even cycle ends up to {} ns early", [duty, duty]),
            ("setup p - {} - {} - {} - {} - {} = p - {} ns", [mismatch, board, tis, duty, jitter, -m["command setup"](0)]),
            ("hold {} - {} - p - {} - {} - {} - {} = {} - p ns",
             [bus, duty, mismatch, board, tih, jitter, m["command hold"](0)]),
            ("up to {} ns after the data, so its setup is p - {} - {} = p - {} ns",
             [lag, mismatch + board + v["sdram_tds_tdh"][0] + jitter, lag, -m["first write setup"](0)]),
            ("would close best at p = {} ns", [v["command_best_phase"]]),
        ],
        "Read data": [
            ("{} to {} ns in all, and the network mismatch moves the clk_sdram edge by {} ns", [*path, mismatch]),
            ("from p + {} + {} + {} + {} = p + {} ns until p + {} + {} + {} + {} - {} = p + {} ns",
             [(cas - 1) * bus, path[1], tac, mismatch, v["read_start"], (cas - 1) * bus, path[0], bus, toh, mismatch,
              v["read_end"]]),
            ("The rising clk_mem edge at {} ns takes it", [v["read_capture"]]),
            ("read setup {} - {} - {} - {} - (p + {}) = {} - p ns",
             [v["read_capture"], iddr_setup, duty, jitter, v["read_start"], m["read setup"](0)]),
            ("read hold p + {} - {} - {} - {} - {} = p - {} ns",
             [v["read_end"], v["read_capture"], iddr_hold, duty, jitter, -m["read hold"](0)]),
        ],
        "Phase": [
            ("phase from {} to {} ns after the clk_mem edge", [low, high]),
            (f"limited by {fig.limits[0][1]} at the low end and {fig.limits[1][1]} at the high end", []),
            ("We use {} ns, two VCO cycles of {} MHz", [phase, digits(design["vco_mhz"], 2)]),
            ("lies {} ns inside the low end and {} ns inside the high end", [phase - low, high - phase]),
            ("the duty error and the jitter ({} ns)", [v["tb_command_lag"]]),
            ("reaches the pad {} ps before its capture edge",
             [digits(m["read setup"](tb_phase.get("high end", 0)) * 1000, 0)]),
            ("until tOH = {} ns after its clock edge and drives the new one tAC = {} ns after it", [toh, tac]),
            ("One PLL step outside the range ({} and {} ns)",
             [tb_phase.get("low end", 0) - design["phase_step"], tb_phase.get("high end", 0) + design["phase_step"]]),
        ],
        "LVDS output": [
            ("clk_link_e ({} MHz ECLK) and clk_link ({} MHz SCLK)",
             [digits(design["link_eclk_mhz"], 0), digits(design["link_sclk_mhz"], 0)]),
            ("at {} Mb/s ({} ns per bit)", [digits(2 * design["link_eclk_mhz"], 0), v["lvds_bit"]]),
            ("The eye left at the receiver is {} - {} - {} - {} - {} - {} = {} ns, or {} ns of setup",
             [v["lvds_bit"], v["lvds_lane_spread"], v["lvds_eclk_skew"], v["lvds_pair_skew"], v["lvds_jitter"],
              v["lvds_receiver_window"], v["lvds_eye"], v["lvds_half_eye"]]),
            ("against {} ns of setup and {} ns of hold", list(v["oddrx2_txdata_setup_hold"])),
            ("({} ns setup and hold in the timing data)", [max(v["oddrx2_sclk_setup_hold"])]),
            ("falls {} clk_osc cycles ({} ns)", [digits(design["gear_cycles"], 0), v["gear_reset_time"]]),
            ("(assumed below {} ns)", [v["gear_reset_recovery"]]),
        ],
        "USB FIFO": [
            ("drives usb_clk at {} MHz ({} ns)", [digits(design["usb_clk_mhz"], 0), usb_period]),
            ("held from {} - {} = {} ns to {} ns", [v["usb_chip_output"][1], usb_period, *usb_held]),
            ("at least {} - {} = {} ns for hold and at most {} + {} = {} ns for setup",
             [window33[1], usb_held[1], usb_need[0], window33[0], -usb_held[0], usb_need[1]]),
            ("down to a step of {} ps", [digits(v["usb_hold_step_ps"], 1)]),
            ("setup {} - {} - {} - {} - {} = {} ns",
             [usb_period, usb_out[1], usb_flight, usb_flight, v["usb_chip_setup_hold"][0], v["usb_out_setup"]]),
            ("hold {} + {} + {} - {} = {} ns",
             [usb_out[0], usb_flight, usb_flight, v["usb_chip_setup_hold"][1], v["usb_out_hold"]]),
        ],
    }
    for section, phrases in texts.items():
        if section not in sections:
            report.result(f"doc_text_{slug(section)}", False, f"no section {section}")
            continue
        check_text(report, slug(section), sections[section][0], phrases)


def slug(text):
    return re.sub(r"\W+", "_", text.lower()).strip("_") or "intro"


# SELF-TEST
# Each case edits one input in a copy and names the result that must fail.
PLANTS = [
    ("phase_outside_range", "rtl/top/clock_gen.sv", "SDRAM_PHASE = 16", "SDRAM_PHASE = 20", "sdram_phase_range"),
    ("phase_fine_step", "rtl/top/clock_gen.sv", "(SDRAM_PHASE % 8)", "(SDRAM_PHASE % 8 + 3)", "design_sdram_phase"),
    ("model_phase_step", "rtl/top/clock_gen.sv", "3.0 / 640.0 * SDRAM_PHASE) 1'b1", "3.0 / 600.0 * SDRAM_PHASE) 1'b1",
     "design_model_phase_step"),
    ("pll_feedback_divider", "rtl/top/clock_gen.sv", ".CLKFB_DIV   (8)", ".CLKFB_DIV   (9)", "design_vco_mhz"),
    ("video_delay", "rtl/top/swingbridge_top.sv", "VIDEO_IN_DELAY = 127", "VIDEO_IN_DELAY = 100", "video"),
    ("usb_flag_delay", "rtl/host/usb_fifo_if.sv", ".DELAY(IN_DELAY)) u_flags", ".DELAY(0)) u_flags", "usb_inputs"),
    ("vid_clk_period", "constraints/swingbridge.lpf", '"vid_clk" 151 MHZ', '"vid_clk" 148.5 MHZ',
     "design_vid_clk_mhz"),
    ("dq_io_type", "constraints/swingbridge.lpf", '"sd_dq[7]" IO_TYPE=LVCMOS33', '"sd_dq[7]" IO_TYPE=LVCMOS25',
     "lpf_io_type_sdram"),
    ("doc_margin", "doc/spec/io_timing.rst", "read setup          1.13        0.61",
     "read setup          1.13        0.71", "doc_phase_margins"),
    ("doc_formula", "doc/spec/io_timing.rst", "= p - 2.475 ns", "= p - 2.375 ns", "doc_text_commands_and_write_data"),
    ("doc_marking", "doc/spec/io_timing.rst", "DQM)          1.5, 0.8    assumed", "DQM)          1.5, 0.8    datasheet",
     "doc_sdram_figures"),
    ("doc_device", "doc/spec/io_timing.rst", "0.826 - 0.876 ", "0.826 - 0.867 ", "doc_device_figures"),
    ("doc_video_hold", "doc/spec/io_timing.rst", "hold                0.47 ns", "hold                0.49 ns",
     "doc_video_result"),
    ("corner_read", "tests/cases/tb/ci_sdram_phase_late.txt", "board_read_ps=2546", "board_read_ps=2446",
     "doc_testbench_corners"),
]


def selftest(args, folder):
    inputs = {"rtl": args.rtl, "lpf": args.lpf, "doc": args.doc, "cases": args.cases}
    script = os.path.abspath(__file__)
    status = 0

    def run(name, copy, cells):
        command = [sys.executable, script, "--rtl", copy["rtl"], "--lpf", copy["lpf"], "--doc", copy["doc"],
                   "--cases", copy["cases"], "--cells", cells]
        log = os.path.join(folder, name + ".log")
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        return code, open(log).read(), log

    def copy_inputs(name):
        base = os.path.join(folder, name)
        shutil.rmtree(base, ignore_errors=True)
        copy = {}
        for key, path in inputs.items():
            target = os.path.join(base, key, os.path.basename(path.rstrip("/")))
            if os.path.isdir(path):
                shutil.copytree(path, target)
            else:
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy(path, target)
            copy[key] = target
        return copy

    # The untouched copy must pass, so that each failure below comes from its edit
    code, log_text, log = run("unchanged", copy_inputs("unchanged"), args.cells)
    ok = code == 0
    print(f"RESULT {'PASS' if ok else 'FAIL'} io_budget_selftest_unchanged_copy" + ("" if ok else f" see {log}"))
    status |= not ok

    for name, file, old, new, expected in PLANTS:
        copy = copy_inputs(name)
        key = {"rtl": "rtl", "constraints": "lpf", "doc": "doc", "tests": "cases"}[file.split("/")[0]]
        source = inputs[key]
        relative = os.path.relpath(file, source) if os.path.isdir(source) else ""
        target = os.path.join(copy[key], relative) if relative else copy[key]
        text = open(target).read()
        if text.count(old) != 1:
            print(f"RESULT FAIL io_budget_selftest_{name} edit did not apply to {file}")
            status = 1
            continue
        open(target, "w").write(text.replace(old, new))
        code, log_text, log = run(name, copy, args.cells)
        line = re.search(rf"^RESULT FAIL io_budget:{expected} .*$", log_text, re.M)
        ok = code != 0 and line is not None
        print(f"RESULT {'PASS' if ok else 'FAIL'} io_budget_selftest_{name} " +
              (line.group(0)[len("RESULT FAIL "):] if ok else f"io_budget:{expected} did not fail, see {log}"))
        status |= not ok

    # Missing timing data
    code, log_text, log = run("missing_cells", copy_inputs("missing_cells"), os.path.join(folder, "cells.json"))
    ok = code != 0 and re.search(r"^RESULT FAIL io_budget:inputs ", log_text, re.M) is not None
    print(f"RESULT {'PASS' if ok else 'FAIL'} io_budget_selftest_missing_cells" + ("" if ok else f" see {log}"))
    status |= not ok
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lpf", default="constraints/swingbridge.lpf")
    parser.add_argument("--doc", default="doc/spec/io_timing.rst")
    parser.add_argument("--cases", default="tests/cases/tb")
    parser.add_argument("--cells", default="/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()

    if args.selftest:
        os.makedirs(args.selftest, exist_ok=True)
        return selftest(args, args.selftest)

    report = Report()
    try:
        cells = Cells(args.cells)
        design = read_design(args.rtl, args.lpf)
        fig = budget(cells, design)
        judge_budgets(fig, design, report)
        judge_design(design, args.lpf, report)
        judge_document(fig, design, cells, args.doc, args.cases, report)
    except Exception as error:  # a crash is a failure with its reason, never a silent exit
        report.result("inputs", False, f"cannot run: {type(error).__name__} {error}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
