// Drives one slice column of model frames into slice_encoder and checks every
// group record against the model trace.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vslice_encoder.h"
#include "Vslice_encoder___024root.h"
#include "verilated.h"

namespace {

struct Settings {
  int width = 0;
  int height = 0;
  int slice_height = 0;
  int chroma = 422;
  int bpp = 8;
  int rc_set = 0;
};

struct Frame {
  int width = 0;
  int height = 0;
  std::vector<uint32_t> pixel;  // Y << 10 | C
};

struct TraceComp {
  bool active = false;
  int ql = 0, predicted = 0, size = 0, q[3] = {0, 0, 0};
};

struct TraceLine {
  int frame = 0, slice = 0, group = 0, qp = 0, flat = 0, mode = 0, vi = 0, stuff = 0, bits = 0;
  long fullness = 0;
  TraceComp comp[4];
  std::string text;
};

std::string name;

[[noreturn]] void fail(const std::string& reason) {
  printf("RESULT FAIL %s %s\n", name.c_str(), reason.c_str());
  exit(1);
}

Settings read_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  Settings s;
  std::string line;
  while (std::getline(in, line)) {
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    size_t eq = line.find('=');
    if (eq == std::string::npos) continue;
    std::string key = line.substr(0, eq), value = line.substr(eq + 1);
    auto trim = [](std::string& t) {
      t.erase(0, t.find_first_not_of(" \t"));
      t.erase(t.find_last_not_of(" \t\r") + 1);
    };
    trim(key);
    trim(value);
    if (key == "width") s.width = std::stoi(value);
    if (key == "height") s.height = std::stoi(value);
    if (key == "slice_height") s.slice_height = std::stoi(value);
    if (key == "chroma") s.chroma = std::stoi(value);
    if (key == "bpp") s.bpp = std::stoi(value);
    if (key == "rc_set") s.rc_set = std::stoi(value);
  }
  if (s.slice_height == 0) s.slice_height = s.height;
  return s;
}

Frame read_frame(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  Frame f;
  std::string magic;
  in >> magic >> f.width >> f.height;
  if (magic != "SBF1") fail("bad frame file " + path);
  f.pixel.resize(size_t(f.width) * f.height);
  for (auto& p : f.pixel) {
    std::string word;
    if (!(in >> word)) fail("short frame file " + path);
    p = uint32_t(std::stoul(word, nullptr, 16));
  }
  return f;
}

std::vector<TraceLine> read_trace(const std::string& path, int slice) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::vector<TraceLine> lines;
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    ++number;
    if (text.empty()) continue;
    std::istringstream words(text);
    TraceLine t;
    t.text = text;
    std::string k[10];
    words >> k[0] >> t.frame >> k[1] >> t.slice >> k[2] >> t.group >> k[3] >> t.qp >> k[4] >> t.flat >>
        k[5] >> t.mode >> k[6] >> t.vi >> k[7] >> t.stuff >> k[8] >> t.bits >> k[9] >> t.fullness;
    if (!words || k[0] != "f" || k[1] != "s" || k[2] != "g" || k[3] != "qp" || k[4] != "flat" ||
        k[5] != "mode" || k[6] != "vi" || k[7] != "stuff" || k[8] != "bits" || k[9] != "F")
      fail("unparsed trace line " + std::to_string(number));
    for (int c = 0; c < 4; ++c) {
      std::string label, first;
      words >> label >> first;
      if (!words || label != "c" + std::to_string(c))
        fail("unparsed component in trace line " + std::to_string(number));
      if (first == "-") continue;
      t.comp[c].active = true;
      t.comp[c].ql = std::stoi(first);
      words >> t.comp[c].predicted >> t.comp[c].size >> t.comp[c].q[0] >> t.comp[c].q[1] >>
          t.comp[c].q[2];
      if (!words) fail("unparsed component in trace line " + std::to_string(number));
    }
    if (t.slice == slice) lines.push_back(t);
  }
  return lines;
}

// Bits [lo + width - 1 : lo] of the packed group record.
int field(const VlWide<7>& word, int lo, int width, bool is_signed = false) {
  uint32_t value = 0;
  for (int b = 0; b < width; ++b) {
    int bit = lo + b;
    value |= ((word[bit / 32] >> (bit % 32)) & 1u) << b;
  }
  if (is_signed && (value >> (width - 1)) & 1u) return int(value) - (1 << width);
  return int(value);
}

}  // namespace

struct Segment {
  Settings s;
  std::vector<TraceLine> trace;
  std::vector<Frame> frames;
};

int main(int argc, char** argv) {
  if (argc < 8) {
    fprintf(stderr,
            "usage: %s name slice stall_permille cut case trace frame.sbf... [-- case trace frame.sbf...]\n",
            argv[0]);
    return 2;
  }
  name = argv[1];
  int slice = std::atoi(argv[2]);
  int stall = std::atoi(argv[3]);
  long cut = std::atol(argv[4]);             // pixels of a cut frame sent first, 0 for none

  // Segments run back to back on one instance, each with its own settings.
  std::vector<Segment> segments;
  for (int i = 5; i < argc;) {
    if (i + 2 >= argc) fail("a segment needs a case, a trace and a frame");
    Segment seg;
    seg.s = read_case(argv[i]);
    seg.trace = read_trace(argv[i + 1], slice);
    for (i += 2; i < argc && std::string(argv[i]) != "--"; ++i) seg.frames.push_back(read_frame(argv[i]));
    if (i < argc) ++i;
    if (seg.trace.empty()) fail("no trace lines for slice " + std::to_string(slice));
    if (seg.frames.empty()) fail("a segment without frames");
    segments.push_back(std::move(seg));
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vslice_encoder>(context.get());
  std::mt19937 random(uint32_t(std::hash<std::string>{}(name)));

  long cycles = 0;
  long limit = 4 * cut + 2000;
  for (const Segment& seg : segments)
    for (const Frame& f : seg.frames) limit += 4L * f.width * f.height + 10000;

  // geometry and trace of the segment being run
  const Segment* now = &segments.front();
  int slice_width = 0, gpl = 0, groups_total = 0, rows = 0;
  size_t next = 0;
  int row = 0;                               // slice row of the next record
  auto enter = [&](const Segment& seg) {
    now = &seg;
    slice_width = seg.s.width / 4;
    gpl = slice_width / 6;
    groups_total = seg.s.slice_height * gpl;
    rows = seg.s.height / seg.s.slice_height;
    next = 0;
    row = 0;
  };
  auto cfg_of = [](const Settings& s) {
    return uint64_t(s.width) << 36 | uint64_t(s.height) << 24 | uint64_t(s.slice_height) << 12 |
           uint64_t(s.chroma == 420) << 11 | uint64_t(s.bpp) << 7 | uint64_t(s.rc_set) << 5;
  };

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    ++cycles;
    if (cycles > limit) fail("timeout after " + std::to_string(cycles) + " clocks");
  };

  // Check the record the encoder presents in this clock, before the edge.
  bool checking = true;
  auto check = [&]() {
    if (!(checking && dut->en && dut->grp_valid)) return;
    const std::vector<TraceLine>& trace = now->trace;
    if (next >= trace.size()) fail("record after the last trace line");
    const TraceLine& t = trace[next];
    const VlWide<7>& g = dut->grp;
    char where[96];
    snprintf(where, sizeof where, "frame %d group %d field", t.frame, t.group);
    auto expect = [&](const char* label, long want, long got) {
      if (want != got)
        fail(std::string(where) + " " + label + " expected " + std::to_string(want) + " got " +
             std::to_string(got));
    };
    if (next == 0 || trace[next - 1].frame != t.frame) row = 0;
    expect("slice_first", t.group == 0, field(g, 206, 1));
    expect("slice_last", t.group == groups_total - 1, field(g, 205, 1));
    expect("frame_last", t.group == groups_total - 1 && row == rows - 1, field(g, 204, 1));
    expect("line_last", t.group % gpl == gpl - 1, field(g, 203, 1));
    expect("flat", t.flat, field(g, 202, 1));
    expect("mode", t.mode, field(g, 200, 2));
    expect("vi", t.vi, field(g, 197, 3));
    expect("stuff", t.stuff, field(g, 196, 1));
    expect("bits", t.bits, field(g, 188, 8));
    expect("qp", t.qp, field(g, 184, 4));
    uint32_t raw = dut->rootp->slice_encoder__DOT__fullness & 0x3FFFu;
    long fullness = (raw & 0x2000u) ? long(raw) - (1L << 14) : long(raw);
    expect("F", t.fullness, fullness);
    for (int c = 0; c < 4; ++c) {
      int base = 46 * c;
      std::string p = "c" + std::to_string(c) + ".";
      expect((p + "active").c_str(), t.comp[c].active, field(g, base + 45, 1));
      if (!t.comp[c].active) continue;
      expect((p + "ql").c_str(), t.comp[c].ql, field(g, base + 41, 4));
      expect((p + "Q").c_str(), t.comp[c].predicted, field(g, base + 37, 4));
      expect((p + "s").c_str(), t.comp[c].size, field(g, base + 33, 4));
      for (int i = 0; i < 3; ++i)
        expect((p + "q" + std::to_string(i)).c_str(), t.comp[c].q[i], field(g, base + 11 * i, 11, true));
    }
    if (t.group == groups_total - 1) ++row;
    ++next;
  };

  // Pins idle between frames. A new cfg settles for well over 16 clocks.
  auto idle = [&](int clocks) {
    for (int i = 0; i < clocks; ++i) {
      dut->en = 0;
      dut->pix_valid = random() & 1;
      dut->pix_sof = random() & 1;
      dut->pix_sol = random() & 1;
      dut->pix_y = random() & 1023;
      dut->pix_c = random() & 1023;
      tick();
    }
  };

  enter(segments.front());
  dut->clk = 0;
  dut->rst_n = 0;
  dut->cfg = cfg_of(now->s);
  idle(4);
  dut->rst_n = 1;
  idle(24);

  // A frame cut after some pixels, then enabled clocks without pixels as in
  // the core's drain; its records are not checked. The frames that follow
  // must code exactly as if the encoder had just left reset.
  if (cut > 0) {
    checking = false;
    const Frame& f = now->frames.front();
    for (long n = 0; n < cut; ++n) {
      int line = int(n / slice_width), col = int(n % slice_width);
      uint32_t p = f.pixel[size_t(line) * f.width + size_t(slice) * slice_width + col];
      dut->en = 1;
      dut->pix_valid = 1;
      dut->pix_sof = n == 0;
      dut->pix_sol = col == 0;
      dut->pix_y = (p >> 10) & 1023;
      dut->pix_c = p & 1023;
      tick();
    }
    for (int i = 0; i < 300; ++i) {
      dut->en = 1;
      dut->pix_valid = 0;
      dut->pix_sof = 0;
      dut->pix_sol = 0;
      tick();
    }
    idle(20);
    checking = true;
  }

  size_t groups = 0;
  for (const Segment& seg : segments) {
    enter(seg);
    dut->cfg = cfg_of(seg.s);
    idle(20);
    for (const Frame& f : seg.frames) {
      if (f.width != seg.s.width || f.height != seg.s.height) fail("frame size differs from the case");
      for (int line = 0; line < f.height; ++line) {
        for (int col = 0; col < slice_width; ++col) {
          while (int(random() % 1000) < stall) {
            dut->en = 0;
            dut->pix_valid = random() & 1;
            dut->pix_sof = random() & 1;
            dut->pix_sol = random() & 1;
            dut->pix_y = random() & 1023;
            dut->pix_c = random() & 1023;
            check();
            tick();
          }
          uint32_t p = f.pixel[size_t(line) * f.width + size_t(slice) * slice_width + col];
          dut->en = 1;
          dut->pix_valid = 1;
          dut->pix_sof = line == 0 && col == 0;
          dut->pix_sol = col == 0;
          dut->pix_y = (p >> 10) & 1023;
          dut->pix_c = p & 1023;
          check();
          tick();
        }
      }
      // flush: enabled clocks without pixels, still with stalls
      for (int i = 0; i < 12;) {
        dut->en = int(random() % 1000) >= stall;
        dut->pix_valid = 0;
        dut->pix_sof = 0;
        dut->pix_sol = 0;
        check();
        tick();
        if (dut->en) ++i;
      }
      idle(30);
    }
    if (next != seg.trace.size())
      fail("only " + std::to_string(next) + " of " + std::to_string(seg.trace.size()) +
           " records seen");
    groups += seg.trace.size();
  }

  fprintf(stderr, "%s: %zu groups in %ld clocks\n", name.c_str(), groups, cycles);
  printf("RESULT PASS %s\n", name.c_str());
  dut->final();
  return 0;
}
