#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

REGISTERS = {
    "ID": 0x0000, "VERSION": 0x0004, "CONTROL": 0x0008, "SOFT_RESET": 0x000C,
    "FRAME_WIDTH": 0x0010, "FRAME_HEIGHT": 0x0014, "FORMAT": 0x0018, "SLICE_HEIGHT": 0x001C,
    "RC_SET": 0x0020, "SETTINGS_COMMIT": 0x0024, "SETTINGS_STATUS": 0x0028, "PUBLISHED_LO": 0x002C,
    "PUBLISHED_HI": 0x0030, "STATUS": 0x0034, "FAULT_STICKY": 0x0038, "FAULT_COUNT": 0x003C,
    "FRAMES_COMMITTED": 0x0040, "FRAMES_ENCODED": 0x0044, "FREQ_WINDOW": 0x0048, "FREQ_MEASURED": 0x004C,
    "BAL_PEAK_01": 0x0050, "BAL_PEAK_23": 0x0054, "EBUF_PEAK_01": 0x0058, "EBUF_PEAK_23": 0x005C,
    "PEAK_CLEAR": 0x0060, "CF_PEAK": 0x0064, "TRACE_CONTROL": 0x0100, "TRACE_STATUS": 0x0104, "TRACE_PRE": 0x0108,
    "TRACE_COUNT": 0x010C, "TRACE_TRIGGER_INDEX": 0x0110, "TRACE_READ_INDEX": 0x0114, "TRACE_DATA_LO": 0x0118,
    "TRACE_DATA_HI": 0x011C, "TRACE_DEPTH": 0x0120, "TRACE_L1_MASK_LO": 0x0140, "TRACE_L1_MASK_HI": 0x0144,
    "TRACE_L1_VALUE_LO": 0x0148, "TRACE_L1_VALUE_HI": 0x014C, "TRACE_L1_COUNT": 0x0150,
    "TRACE_L2_MASK_LO": 0x0160, "TRACE_L2_MASK_HI": 0x0164, "TRACE_L2_VALUE_LO": 0x0168,
    "TRACE_L2_VALUE_HI": 0x016C, "TRACE_L2_COUNT": 0x0170, "TRACE_L3_MASK_LO": 0x0180, "TRACE_L3_MASK_HI": 0x0184,
    "TRACE_L3_VALUE_LO": 0x0188, "TRACE_L3_VALUE_HI": 0x018C, "TRACE_L3_COUNT": 0x0190,
}

STATUS_READY = (1 << 0) | (1 << 6) | (1 << 7) | (1 << 8)

FRAME_DEFAULTS = {
    "mhz": 0.0, "ppm": 0.0, "extra_lines": 0, "short_line": -1, "short_clocks": 0, "long_line": -1,
    "long_clocks": 0, "stuck_vs": 0, "stop_line": -1, "stop_clock": 0, "stop_us": 0.0, "cut_lines": -1,
    "vs_lead": 0,
}

RASTER_DEFAULTS = {"h_total": 0, "h_sync": 8, "h_back": 16, "v_total": 0, "v_sync": 1, "v_back": 3}


class ScenarioError(Exception):
    pass


def number(text):
    if text in REGISTERS:
        return REGISTERS[text]
    return int(text, 0)


def hexa(value):
    return format(value & 0xFFFFFFFF, "x")


def run(command, log):
    log.write("$ " + " ".join(shlex.quote(str(c)) for c in command) + "\n")
    result = subprocess.run([str(c) for c in command], capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ScenarioError("%s exited with %d: %s" % (os.path.basename(str(command[0])) + " " + str(command[1]),
                                                      result.returncode, (result.stderr or result.stdout).strip()[:200]))
    return result


class Scenario:
    def __init__(self, path, model, work):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.model = model
        self.work = os.path.abspath(os.path.join(work, self.name))
        self.streams = {}
        self.raster = dict(RASTER_DEFAULTS)
        self.plan = []
        self.plusargs = []
        self.timeout_us = 20000.0
        self.decode_check = False
        self.candidates = {}
        os.makedirs(self.work, exist_ok=True)
        self.log = open(os.path.join(self.work, "prepare.log"), "w")

    def stream(self, name, fields):
        settings = {"class": "gradient", "width": "384", "height": "8", "chroma": "422", "bpp": "8",
                    "slice_height": "0", "rc_set": "0", "seed": "1"}
        for field in fields:
            key, _, value = field.partition("=")
            if key not in settings:
                raise ScenarioError("unknown stream key " + key)
            settings[key] = value
        settings["frames"] = "64"
        case_path = os.path.join(self.work, name + ".case")
        with open(case_path, "w") as case:
            for key, value in settings.items():
                case.write("%s = %s\n" % (key, value))
        self.streams[name] = (settings, case_path)

    def frame_files(self, name, index):
        settings, case_path = self.streams[name]
        base = os.path.join(self.work, "%s_%d" % (name, index))
        if base not in self.candidates:
            run([self.model, "gen", "--case", case_path, "--out", base + ".sbf", "--frame", index], self.log)
            run([self.model, "encode", "--in", base + ".sbf", "--case", case_path, "--frame-number", 0,
                 "--out", base + ".sbp", "--recon", base + ".recon.sbf"], self.log)
            self.candidates[base] = "%s_%d" % (name, index)
            self.plan.append("candidate %s_%d %s.sbp" % (name, index, base))
        return base

    def settings(self, name):
        settings, _ = self.streams[name]
        chroma = 1 if settings["chroma"] == "420" else 0
        values = [("FRAME_WIDTH", int(settings["width"])), ("FRAME_HEIGHT", int(settings["height"])),
                  ("FORMAT", chroma | (int(settings["bpp"]) << 8)), ("SLICE_HEIGHT", int(settings["slice_height"])),
                  ("RC_SET", int(settings["rc_set"]))]
        for register, value in values:
            self.plan.append("write %s %s" % (hexa(REGISTERS[register]), hexa(value)))
        self.plan.append("write %s 1" % hexa(REGISTERS["SETTINGS_COMMIT"]))
        self.plan.append("read_expect %s 1 3" % hexa(REGISTERS["SETTINGS_STATUS"]))

    def source(self, name, indices, fields):
        settings, _ = self.streams[name]
        frame = dict(FRAME_DEFAULTS)
        raster = dict(self.raster)
        for field in fields:
            key, _, value = field.partition("=")
            if key in frame:
                frame[key] = float(value) if isinstance(frame[key], float) else int(value)
            elif key in raster:
                raster[key] = int(value)
            else:
                raise ScenarioError("unknown source key " + key)
        width, height = int(settings["width"]), int(settings["height"])
        h_active = width // 2
        h_total = raster["h_total"] or h_active + raster["h_sync"] + raster["h_back"] + 16
        v_total = raster["v_total"] or height + raster["v_sync"] + raster["v_back"] + 2
        for index in indices:
            base = self.frame_files(name, index)
            self.plan.append(" ".join(str(item) for item in [
                "frame", base + ".sbf", h_total, h_active, raster["h_sync"], raster["h_back"], v_total, height,
                raster["v_sync"], raster["v_back"], frame["mhz"], frame["ppm"], frame["extra_lines"],
                frame["short_line"], frame["short_clocks"], frame["long_line"], frame["long_clocks"],
                frame["stuck_vs"], frame["stop_line"], frame["stop_clock"], frame["stop_us"], frame["cut_lines"],
                frame["vs_lead"]]))

    def prepare(self):
        with open(self.path) as source:
            lines = source.readlines()
        for number_line, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            command, arguments = words[0], words[1:]
            try:
                self.statement(command, arguments)
            except (ValueError, KeyError, IndexError) as error:
                raise ScenarioError("%s:%d: %s" % (self.path, number_line, error))
        plan_path = os.path.join(self.work, "plan.txt")
        with open(plan_path, "w") as plan:
            plan.write("\n".join(self.plan) + "\n")
        return plan_path

    def statement(self, command, arguments):
        if command == "timeout_us":
            self.timeout_us = float(arguments[0])
        elif command == "plusarg":
            self.plusargs.extend(arguments)
        elif command == "stream":
            self.stream(arguments[0], arguments[1:])
        elif command == "raster":
            for field in arguments:
                key, _, value = field.partition("=")
                if key not in self.raster:
                    raise ScenarioError("unknown raster key " + key)
                self.raster[key] = int(value)
        elif command == "prologue":
            self.plan += ["power_on", "host_start",
                          "wait_status %s %s 2000" % (hexa(STATUS_READY), hexa(STATUS_READY))]
        elif command == "settings":
            self.settings(arguments[0])
        elif command == "source":
            name, span = arguments[0], arguments[1]
            first, _, last = span.partition("-")
            self.source(name, range(int(first), int(last or first) + 1), arguments[2:])
        elif command == "expect":
            if arguments[1] != "*":
                self.frame_files(arguments[0], int(arguments[1]))
            frame_number = -1 if arguments[2] == "*" else int(arguments[2])
            self.plan.append("expect %s_%s %d" % (arguments[0], arguments[1], frame_number))
        elif command == "candidates":
            first, _, last = arguments[1].partition("-")
            for index in range(int(first), int(last or first) + 1):
                self.frame_files(arguments[0], index)
        elif command == "forbid":
            self.frame_files(arguments[0], int(arguments[1]))
            self.plan.append("forbid %s_%s" % (arguments[0], arguments[1]))
        elif command == "decode_check":
            self.decode_check = True
        elif command in ("write", "read_expect", "read_range", "save", "read_unmapped"):
            self.plan.append(" ".join([command] + [hexa(number(a)) for a in arguments]))
        elif command == "read_show":
            self.plan.append("read_show %s %s" % (hexa(number(arguments[0])), arguments[0]))
        elif command == "wait_status":
            self.plan.append("wait_status %s %s %s" % (hexa(number(arguments[0])), hexa(number(arguments[1])),
                                                        arguments[2]))
        elif command == "watch":
            address, mask, low, high = (number(a) for a in arguments[:4])
            self.plan.append("watch %s %s %d %d %s" % (hexa(address), hexa(mask), low, high, arguments[4]))
        elif command == "soft_reset":
            self.plan.append("soft_reset %s" % hexa(number(arguments[0])))
        elif command == "trace_read":
            self.plan.append("trace_read %s %d" % (os.path.join(self.work, arguments[0]), number(arguments[1])))
        elif command in ("trace_run", "trace_differs"):
            first, last, mask, value = (number(a) for a in arguments)
            self.plan.append("%s %d %d %x %x" % (command, first, last, mask, value))
        elif command == "host_partial":
            keep, address, value, bad_crc = arguments
            self.plan.append("host_partial %d %s %s %d" % (int(keep), hexa(number(address)), hexa(number(value)),
                                                            int(bad_crc)))
        else:
            self.plan.append(" ".join([command] + arguments))

    def post_checks(self, received):
        if not self.decode_check:
            return None
        frames = split_frames(received)
        if not frames:
            return "no frame to decode"
        recons = [base + ".recon.sbf" for base in self.candidates]
        for index, words in enumerate(frames):
            packets = os.path.join(self.work, "received_%d.sbp" % index)
            decoded = os.path.join(self.work, "decoded_%d.sbf" % index)
            with open(packets, "w") as out:
                out.write("SBP1\n" + "".join("%016x\n" % w for w in words))
            try:
                run([self.model, "decode", "--in", packets, "--out", decoded], self.log)
            except ScenarioError as error:
                return "received frame %d does not decode: %s" % (index, error)
            matched = False
            for recon in recons:
                result = subprocess.run([self.model, "compare", decoded, recon], capture_output=True)
                if result.returncode == 0:
                    matched = True
                    break
            if not matched:
                return "received frame %d decodes to no expected reconstruction" % index
        return None


def split_frames(path):
    frames, current = [], []
    with open(path) as packets:
        if packets.readline().strip() != "SBP1":
            return frames
        words = [int(line, 16) for line in packets if line.strip()]
    position = 0
    while position + 2 <= len(words):
        payload = 4 * ((words[position + 1] >> 40) & 0xFFF) // 8
        packet = words[position:position + 2 + payload]
        position += 2 + payload
        if (packet[0] >> 34) & 1:
            current = []
        current += packet
        if (packet[0] >> 35) & 1:
            frames.append(current)
            current = []
    return frames


def simulate(scenario_path, options):
    try:
        scenario = Scenario(scenario_path, options.model, options.work)
        plan = scenario.prepare()
    except (ScenarioError, OSError) as error:
        return "RESULT FAIL tb:%s preparation: %s" % (os.path.splitext(os.path.basename(scenario_path))[0], error)
    received = os.path.join(scenario.work, "received.sbp")
    if os.path.exists(received):
        os.remove(received)
    command = [options.binary, "+scenario=" + scenario.name, "+plan=" + plan, "+rx_packets=" + received,
               "+timeout_us=%g" % scenario.timeout_us] + scenario.plusargs
    if options.coverage:
        command.append("+verilator+coverage+file+" + os.path.join(scenario.work, "coverage.dat"))
    log_path = os.path.join(scenario.work, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.wall_limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            return "RESULT FAIL tb:%s wall-clock limit of %d s reached, see %s" % (scenario.name, options.wall_limit,
                                                                                  log_path)
    with open(log_path) as log:
        text = log.read()
    verdict = re.findall(r"^TB RESULT (PASS|FAIL) \S+ ?(.*)$", text, re.M)
    if not verdict:
        lines = text.strip().splitlines()
        errors = [line for line in lines if "%Error" in line or "TB ERROR" in line] or lines[-1:] or ["no output"]
        return "RESULT FAIL tb:%s simulation ended without a verdict (exit %d): %s" % (scenario.name, code,
                                                                                     errors[0].strip()[:200])
    status, reason = verdict[-1]
    if status == "FAIL":
        return "RESULT FAIL tb:%s %s" % (scenario.name, reason)
    problem = scenario.post_checks(received)
    if problem:
        return "RESULT FAIL tb:%s %s" % (scenario.name, problem)
    return "RESULT PASS tb:%s" % scenario.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--wall-limit", type=int, default=900)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("scenarios", nargs="+")
    options = parser.parse_args()

    for tool in (options.binary, options.model):
        if not os.access(tool, os.X_OK):
            print("RESULT FAIL tb:tools %s is missing" % tool)
            return 1
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for line in pool.map(lambda path: simulate(path, options), options.scenarios):
            print(line, flush=True)
            failed += line.startswith("RESULT FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
