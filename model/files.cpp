#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>

#include "sbdsc.h"

namespace sbdsc {

namespace {

std::string slurp(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw Failure{kExitUsage, "cannot read " + path};
  std::ostringstream text;
  text << in.rdbuf();
  return text.str();
}

int hex_digit(char ch) {
  if (ch >= '0' && ch <= '9') return ch - '0';
  if (ch >= 'a' && ch <= 'f') return ch - 'a' + 10;
  if (ch >= 'A' && ch <= 'F') return ch - 'A' + 10;
  return -1;
}

// Splits the text into lines without their end-of-line characters.
std::vector<std::pair<const char*, size_t>> split_lines(const std::string& text) {
  std::vector<std::pair<const char*, size_t>> lines;
  size_t start = 0;
  while (start < text.size()) {
    size_t end = text.find('\n', start);
    if (end == std::string::npos) end = text.size();
    size_t length = end - start;
    if (length && text[start + length - 1] == '\r') --length;
    lines.emplace_back(text.data() + start, length);
    start = end + 1;
  }
  return lines;
}

bool parse_hex(const char* text, size_t length, size_t digits, uint64_t& value) {
  if (length != digits) return false;
  value = 0;
  for (size_t i = 0; i < length; ++i) {
    int digit = hex_digit(text[i]);
    if (digit < 0) return false;
    value = value << 4 | uint64_t(digit);
  }
  return true;
}

std::string trim(const std::string& text) {
  size_t begin = text.find_first_not_of(" \t\r");
  if (begin == std::string::npos) return "";
  size_t end = text.find_last_not_of(" \t\r");
  return text.substr(begin, end - begin + 1);
}

}  // namespace

// FRAME FILES
void read_frame(const std::string& path, Frame& frame) {
  std::string text = slurp(path);
  auto lines = split_lines(text);
  if (lines.empty()) throw Failure{kExitUsage, path + ": empty frame file"};
  std::string title(lines[0].first, lines[0].second);
  char tag[8] = {};
  int width = 0, height = 0;
  if (sscanf(title.c_str(), "%7s %d %d", tag, &width, &height) != 3 || strcmp(tag, "SBF1") != 0 ||
      width <= 0 || height <= 0 || width % 2 != 0)
    throw Failure{kExitUsage, path + ": first line is not 'SBF1 <width> <height>'"};
  size_t pixels = size_t(width) * height;
  if (lines.size() - 1 < pixels)
    throw Failure{kExitUsage, path + ": holds " + std::to_string(lines.size() - 1) +
                                  " pixels, expected " + std::to_string(pixels)};
  for (size_t i = pixels + 1; i < lines.size(); ++i)
    if (lines[i].second != 0)
      throw Failure{kExitUsage, path + ": line " + std::to_string(i + 1) +
                                    " follows the last pixel (one frame per file)"};
  frame.width = width;
  frame.height = height;
  frame.y.resize(pixels);
  frame.c.resize(pixels);
  for (size_t i = 0; i < pixels; ++i) {
    uint64_t value;
    if (!parse_hex(lines[i + 1].first, lines[i + 1].second, 5, value) || value >> 20)
      throw Failure{kExitUsage, path + ": line " + std::to_string(i + 2) + " is not a pixel"};
    frame.y[i] = uint16_t(value >> 10);
    frame.c[i] = uint16_t(value & 1023);
  }
}

void write_frame(const std::string& path, const Frame& frame) {
  FILE* out = fopen(path.c_str(), "wb");
  if (!out) throw Failure{kExitUsage, "cannot write " + path};
  fprintf(out, "SBF1 %d %d\n", frame.width, frame.height);
  static const char digits[] = "0123456789abcdef";
  std::string buffer;
  buffer.reserve(size_t(1) << 20);
  for (size_t i = 0; i < frame.y.size(); ++i) {
    uint32_t value = uint32_t(frame.y[i]) << 10 | frame.c[i];
    for (int shift = 16; shift >= 0; shift -= 4) buffer.push_back(digits[(value >> shift) & 15]);
    buffer.push_back('\n');
    if (buffer.size() > (size_t(1) << 20) - 8) {
      fwrite(buffer.data(), 1, buffer.size(), out);
      buffer.clear();
    }
  }
  fwrite(buffer.data(), 1, buffer.size(), out);
  if (fclose(out) != 0) throw Failure{kExitUsage, "cannot write " + path};
}

// PACKET FILES
void read_packets(const std::string& path, std::vector<uint64_t>& words) {
  std::string text = slurp(path);
  auto lines = split_lines(text);
  if (lines.empty() || std::string(lines[0].first, lines[0].second) != "SBP1")
    throw Failure{kExitUsage, path + ": first line is not 'SBP1'"};
  words.clear();
  for (size_t i = 1; i < lines.size(); ++i) {
    if (lines[i].second == 0 && i + 1 == lines.size()) break;
    uint64_t value;
    if (!parse_hex(lines[i].first, lines[i].second, 16, value))
      throw Failure{kExitStream, path + ": line " + std::to_string(i + 1) + " is not a 64-bit word"};
    words.push_back(value);
  }
}

void write_packets(const std::string& path, const std::vector<uint64_t>& words) {
  FILE* out = fopen(path.c_str(), "wb");
  if (!out) throw Failure{kExitUsage, "cannot write " + path};
  fprintf(out, "SBP1\n");
  for (uint64_t word : words) fprintf(out, "%016llx\n", static_cast<unsigned long long>(word));
  if (fclose(out) != 0) throw Failure{kExitUsage, "cannot write " + path};
}

// CASE FILES
Case read_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw Failure{kExitUsage, "cannot read " + path};
  Case spec;
  size_t slash = path.find_last_of('/');
  spec.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (spec.name.size() > 5 && spec.name.compare(spec.name.size() - 5, 5, ".case") == 0)
    spec.name.resize(spec.name.size() - 5);
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equals = line.find('=');
    if (equals == std::string::npos)
      throw Failure{kExitUsage, path + ":" + std::to_string(number) + ": expected key = value"};
    std::string key = trim(line.substr(0, equals));
    std::string value = trim(line.substr(equals + 1));
    char* end = nullptr;
    long long number_value = strtoll(value.c_str(), &end, 0);
    bool numeric = !value.empty() && end && *end == '\0';
    if (key == "class") {
      spec.pattern = value;
      continue;
    }
    if (!numeric)
      throw Failure{kExitUsage, path + ":" + std::to_string(number) + ": '" + value + "' is not a number"};
    if (key == "width") {
      spec.width = int(number_value);
      spec.has_width = true;
    } else if (key == "height") {
      spec.height = int(number_value);
      spec.has_height = true;
    } else if (key == "chroma") {
      spec.chroma = int(number_value);
    } else if (key == "bpp") {
      spec.bpp = int(number_value);
    } else if (key == "slice_height") {
      spec.slice_height = int(number_value);
    } else if (key == "rc_set") {
      spec.rc_set = int(number_value);
    } else if (key == "seed") {
      spec.seed = uint64_t(number_value);
    } else if (key == "frames") {
      spec.frames = int(number_value);
    } else {
      throw Failure{kExitUsage, path + ":" + std::to_string(number) + ": unknown key '" + key + "'"};
    }
  }
  return spec;
}

// QUALITY
Quality measure(const Frame& reference, const Frame& test, bool chroma420) {
  if (reference.width != test.width || reference.height != test.height)
    throw Failure{kExitUsage, "frames differ in size"};
  Quality quality{};
  double squared[3] = {0, 0, 0};
  for (int line = 0; line < reference.height; ++line) {
    for (int column = 0; column < reference.width; ++column) {
      size_t i = size_t(line) * reference.width + column;
      int chroma = 1 + (column & 1);
      int errors[2] = {reference.y[i] - test.y[i], reference.c[i] - test.c[i]};
      int components[2] = {0, chroma};
      bool coded[2] = {true, !chroma420 || (line & 1) == (column & 1)};
      for (int j = 0; j < 2; ++j) {
        if (!coded[j]) continue;
        int component = components[j];
        int magnitude = std::abs(errors[j]);
        squared[component] += double(magnitude) * magnitude;
        quality.samples[component]++;
        if (magnitude > quality.max_error[component]) quality.max_error[component] = magnitude;
      }
    }
  }
  for (int component = 0; component < 3; ++component) {
    double mse = quality.samples[component] ? squared[component] / quality.samples[component] : 0;
    quality.psnr[component] = mse > 0 ? 10.0 * std::log10(1023.0 * 1023.0 / mse) : INFINITY;
  }
  return quality;
}

std::string format_quality(const Quality& quality) {
  static const char* names[3] = {"Y", "Cb", "Cr"};
  std::string text;
  char line[128];
  for (int component = 0; component < 3; ++component) {
    if (std::isinf(quality.psnr[component]))
      snprintf(line, sizeof line, "psnr %s inf max_error %d samples %ld\n", names[component],
               quality.max_error[component], quality.samples[component]);
    else
      snprintf(line, sizeof line, "psnr %s %.3f max_error %d samples %ld\n", names[component],
               quality.psnr[component], quality.max_error[component], quality.samples[component]);
    text += line;
  }
  return text;
}

}  // namespace sbdsc
