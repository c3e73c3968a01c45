#include <algorithm>

#include "sbdsc.h"

namespace sbdsc {

namespace {

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int below(int limit) { return int((next() >> 16) % uint64_t(limit)); }
  int sample() { return below(1024); }

 private:
  uint64_t state_;
};

int clamp10(long value) { return int(std::clamp(value, 0L, 1023L)); }

// Planes hold Y per pixel and Cb, Cr per pixel pair.
struct Planes {
  int width, height;
  std::vector<int> y, cb, cr;
  Planes(int w, int h)
      : width(w), height(h), y(size_t(w) * h), cb(size_t(w / 2) * h), cr(size_t(w / 2) * h) {}
  void set(int line, int column, int luma, int blue, int red) {
    y[size_t(line) * width + column] = luma;
    cb[size_t(line) * (width / 2) + column / 2] = blue;
    cr[size_t(line) * (width / 2) + column / 2] = red;
  }
};

void gradient(Planes& p, Random& random) {
  long base[3], across[3], down[3];
  for (int i = 0; i < 3; ++i) {
    base[i] = random.sample();
    across[i] = random.below(2047) - 1023;
    down[i] = random.below(2047) - 1023;
  }
  for (int line = 0; line < p.height; ++line) {
    for (int column = 0; column < p.width; ++column) {
      int value[3];
      for (int i = 0; i < 3; ++i) {
        long v = base[i] + across[i] * column / p.width + down[i] * line / std::max(1, p.height);
        // fold instead of clipping so the ramp never goes flat
        v = ((v % 2046) + 2046) % 2046;
        value[i] = clamp10(v < 1023 ? v : 2045 - v);
      }
      p.set(line, column, value[0], value[1], value[2]);
    }
  }
}

void noise(Planes& p, Random& random) {
  for (int line = 0; line < p.height; ++line)
    for (int column = 0; column < p.width; ++column)
      p.set(line, column, random.sample(), random.sample(), random.sample());
}

void flat(Planes& p, Random& random) {
  int luma = random.sample(), blue = random.sample(), red = random.sample();
  for (int line = 0; line < p.height; ++line)
    for (int column = 0; column < p.width; ++column) p.set(line, column, luma, blue, red);
}

// Glyphs are drawn from strokes on a 6x9 box inside an 8x12 cell.
void text(Planes& p, Random& random) {
  const int cell_width = 8, cell_height = 12;
  bool dark_background = random.below(2);
  int background = dark_background ? 48 + random.below(32) : 940 - random.below(32);
  int foreground = dark_background ? 940 - random.below(32) : 48 + random.below(32);
  for (int line = 0; line < p.height; ++line)
    for (int column = 0; column < p.width; ++column) p.set(line, column, background, 512, 512);

  for (int top = 0; top < p.height; top += cell_height) {
    bool bold = random.below(4) == 0;
    bool coloured = random.below(3) == 0;
    int blue = coloured ? random.sample() : 512;
    int red = coloured ? random.sample() : 512;
    for (int left = 0; left < p.width; left += cell_width) {
      if (random.below(7) == 0) continue;
      int strokes = random.below(1 << 10) | (1 << random.below(10));
      for (int gy = 0; gy < 9; ++gy) {
        for (int gx = 0; gx < 6; ++gx) {
          bool on = false;
          on |= (strokes & 1) && gy == 0;
          on |= (strokes & 2) && gy == 4;
          on |= (strokes & 4) && gy == 8;
          on |= (strokes & 8) && gx == 0 && gy <= 4;
          on |= (strokes & 16) && gx == 0 && gy >= 4;
          on |= (strokes & 32) && gx == 5 && gy <= 4;
          on |= (strokes & 64) && gx == 5 && gy >= 4;
          on |= (strokes & 128) && gx == 2;
          on |= (strokes & 256) && gx == gy * 5 / 8;
          on |= (strokes & 512) && gx == 5 - gy * 5 / 8;
          if (!on) continue;
          for (int extra = 0; extra <= int(bold); ++extra) {
            int line = top + 2 + gy;
            int column = left + 1 + gx + extra;
            if (line < p.height && column < p.width) p.set(line, column, foreground, blue, red);
          }
        }
      }
    }
  }
}

// Bands of a few lines, each slice picking a pattern unlike its left neighbour.
void edges(Planes& p, Random& random) {
  int line = 0;
  while (line < p.height) {
    int band = 1 + random.below(6);
    int previous = -1;
    for (int slice = 0; slice < 4; ++slice) {
      int left = p.width * slice / 4;
      int right = p.width * (slice + 1) / 4;
      int pattern = random.below(5);
      if (pattern == previous) pattern = (pattern + 1 + random.below(4)) % 5;
      previous = pattern;
      int split = left + random.below(std::max(1, right - left));
      int level[3] = {random.sample(), random.sample(), random.sample()};
      for (int row = line; row < std::min(p.height, line + band); ++row) {
        for (int column = left; column < right; ++column) {
          bool busy = pattern == 1 || (pattern == 2 && column >= split) ||
                      (pattern == 3 && column < split);
          if (pattern == 4) {
            int v = ((column + row) & 1) ? 1023 : 0;
            p.set(row, column, v, 1023 - v, v);
          } else if (busy) {
            p.set(row, column, random.sample(), random.sample(), random.sample());
          } else {
            p.set(row, column, level[0], level[1], level[2]);
          }
        }
      }
    }
    line += band;
  }
}

}  // namespace

void generate(const Case& spec, int frame_index, Frame& frame) {
  if (spec.width <= 0 || spec.height <= 0 || spec.width % 2 != 0)
    throw Failure{kExitUsage, "case " + spec.name + ": width and height must be set, width even"};
  Random random(spec.seed * 0x100000001B3ull + uint64_t(frame_index) * 0x9E3779B97F4A7C15ull + 1);
  Planes planes(spec.width, spec.height);
  if (spec.pattern == "gradient")
    gradient(planes, random);
  else if (spec.pattern == "noise")
    noise(planes, random);
  else if (spec.pattern == "text")
    text(planes, random);
  else if (spec.pattern == "flat")
    flat(planes, random);
  else if (spec.pattern == "edges")
    edges(planes, random);
  else
    throw Failure{kExitUsage, "case " + spec.name + ": unknown class '" + spec.pattern + "'"};

  frame.width = spec.width;
  frame.height = spec.height;
  frame.y.resize(size_t(spec.width) * spec.height);
  frame.c.resize(frame.y.size());
  for (int line = 0; line < spec.height; ++line) {
    for (int column = 0; column < spec.width; ++column) {
      size_t i = size_t(line) * spec.width + column;
      size_t pair = size_t(line) * (spec.width / 2) + column / 2;
      frame.y[i] = uint16_t(planes.y[i]);
      frame.c[i] = uint16_t((column & 1) ? planes.cr[pair] : planes.cb[pair]);
      // 4:2:0 drops one chroma sample per pair, so fill it with garbage the core must ignore
      if (spec.chroma == 420 && (line & 1) != (column & 1)) frame.c[i] = uint16_t(random.sample());
    }
  }
}

}  // namespace sbdsc
