// Activity of the routed tile or top over one bench run, as VCD
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "verilated_vpi.h"

#include <cmath>
#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

static double plusarg_real(VerilatedContext* context, const char* name, double fallback) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = context->commandArgsPlusMatch(name);
  if (match.rfind(prefix, 0) != 0) return fallback;
  return std::atof(match.c_str() + prefix.size());
}

static std::string plusarg_text(VerilatedContext* context, const char* name, const std::string& fallback) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = context->commandArgsPlusMatch(prefix.c_str() + 1);
  if (match.rfind(prefix, 0) != 0) return fallback;
  return match.substr(prefix.size());
}

// Activity cut by scope
// With +power_split=FILE the trace goes to one VCD per scope named in FILE
// ("output PATH SCOPE [NAME]" lines) instead of one VCD for all, and NAME,
// when given, stands for SCOPE in that file. A signal belongs to the deepest
// scope that holds it. The signals of a deeper output's own scope that FILE
// names as ports ("port NAME" lines) go to the outer outputs as well, since
// the outer netlist sees them on the pins of that instance. Every timestamp
// goes to every output, so that all of them span the window.
class ScopeSplitter : public VerilatedVcdFile {
public:
  bool load(const std::string& spec_path) {
    std::ifstream spec(spec_path);
    std::string line;
    while (std::getline(spec, line)) {
      std::istringstream fields(line);
      std::string kind, first, second, third;
      fields >> kind >> first >> second >> third;
      if (kind == "output" && !second.empty()) {
        Output output;
        output.path = first;
        std::istringstream names(second);
        std::string name;
        while (std::getline(names, name, '.')) output.scope.push_back(name);
        std::istringstream renames(third.empty() ? second : third);
        while (std::getline(renames, name, '.')) output.written.push_back(name);
        if (output.written.size() != output.scope.size()) {
          std::fprintf(stderr, "power_compare: %s and %s differ in depth\n", second.c_str(), third.c_str());
          return false;
        }
        outputs_.push_back(output);
      } else if (kind == "port" && !first.empty()) {
        ports_.insert(first);
      } else if (!kind.empty()) {
        std::fprintf(stderr, "power_compare: line not understood in %s: %s\n", spec_path.c_str(), line.c_str());
        return false;
      }
    }
    if (outputs_.empty() || outputs_.size() > 16) {
      std::fprintf(stderr, "power_compare: %s names %zu outputs (1 to 16)\n", spec_path.c_str(), outputs_.size());
      return false;
    }
    return true;
  }

  bool open(const std::string&) override {
    for (auto& output : outputs_) {
      output.file = std::fopen(output.path.c_str(), "w");
      if (!output.file) {
        std::fprintf(stderr, "power_compare: cannot write %s\n", output.path.c_str());
        return false;
      }
      output.buffer.resize(1 << 20);
      std::setvbuf(output.file, output.buffer.data(), _IOFBF, output.buffer.size());
    }
    return true;
  }

  void close() override {
    if (!line_.empty()) line(line_);
    line_.clear();
    for (auto& output : outputs_) {
      if (output.file && (std::ferror(output.file) | std::fclose(output.file))) {
        std::fprintf(stderr, "power_compare: could not write all of %s\n", output.path.c_str());
        unknown_++;
      }
      output.file = nullptr;
    }
  }

  ssize_t write(const char* data, ssize_t length) override {
    const char* end = data + length;
    while (data < end) {
      const char* newline = static_cast<const char*>(std::memchr(data, '\n', end - data));
      if (!newline) {
        line_.append(data, end - data);
        break;
      }
      if (line_.empty()) {
        line(std::string(data, newline - data));
      } else {
        line_.append(data, newline - data);
        line(line_);
        line_.clear();
      }
      data = newline + 1;
    }
    return length;
  }

  // Outputs that received no signal
  std::vector<std::string> empty_outputs() const {
    std::vector<std::string> names;
    for (const auto& output : outputs_) {
      if (output.signals == 0) names.push_back(output.path);
    }
    return names;
  }

private:
  struct Output {
    std::string path;
    std::vector<std::string> scope;
    std::vector<std::string> written;
    FILE* file = nullptr;
    std::vector<char> buffer;
    size_t opened = 0;
    size_t signals = 0;
  };

  static size_t code_index(const std::string& code) {
    size_t index = 0;
    for (auto place = code.rbegin(); place != code.rend(); ++place) index = index * 94 + (*place - '!') + 1;
    return index;
  }

  bool inside(const Output& output) const {
    if (output.scope.size() > stack_.size()) return false;
    for (size_t level = 0; level < output.scope.size(); ++level) {
      if (output.scope[level] != stack_[level]) return false;
    }
    return true;
  }

  void put(Output& output, const std::string& text) {
    std::fwrite(text.data(), 1, text.size(), output.file);
    std::fputc('\n', output.file);
  }

  void declare(const std::string& text) {
    std::istringstream fields(text);
    std::string keyword, type, width, code, name;
    fields >> keyword >> type >> width >> code >> name;
    int owner = -1;
    for (size_t index = 0; index < outputs_.size(); ++index) {
      if (inside(outputs_[index]) && (owner < 0 || outputs_[index].scope.size() > outputs_[owner].scope.size())) {
        owner = static_cast<int>(index);
      }
    }
    if (owner < 0) return;
    uint16_t mask = 1u << owner;
    if (stack_.size() == outputs_[owner].scope.size() && ports_.count(name)) {
      for (size_t index = 0; index < outputs_.size(); ++index) {
        if (inside(outputs_[index])) mask |= 1u << index;
      }
    }
    const size_t index = code_index(code);
    if (masks_.size() <= index) masks_.resize(index * 2 + 1024, 0);
    masks_[index] |= mask;
    for (size_t out = 0; out < outputs_.size(); ++out) {
      if (!(mask & (1u << out))) continue;
      Output& output = outputs_[out];
      for (; output.opened < stack_.size(); ++output.opened) {
        if (output.opened < output.written.size()) {
          put(output, "$scope module " + output.written[output.opened] + " $end");
        } else {
          put(output, scope_lines_[output.opened]);
        }
      }
      put(output, text);
      output.signals++;
    }
  }

  void line(const std::string& text) {
    if (!body_) {
      const size_t first = text.find_first_not_of(' ');
      const std::string trimmed = first == std::string::npos ? "" : text.substr(first);
      if (trimmed.rfind("$scope ", 0) == 0) {
        std::istringstream fields(trimmed);
        std::string keyword, kind, name;
        fields >> keyword >> kind >> name;
        stack_.push_back(name);
        scope_lines_.push_back(trimmed);
      } else if (trimmed.rfind("$upscope", 0) == 0) {
        for (auto& output : outputs_) {
          if (output.opened == stack_.size()) {
            put(output, "$upscope $end");
            output.opened--;
          }
        }
        if (!stack_.empty()) {
          stack_.pop_back();
          scope_lines_.pop_back();
        }
      } else if (trimmed.rfind("$var ", 0) == 0) {
        declare(trimmed);
      } else {
        if (trimmed.rfind("$enddefinitions", 0) == 0) body_ = true;
        for (auto& output : outputs_) put(output, trimmed);
      }
      return;
    }
    // The simulator writes the value of a signal outside every dumped scope
    // without its code or line end, which glues a stray 0 or 1 to the front
    // of the next line. Strip those, or the reader loses the record behind
    // them, often a timestamp.
    size_t start = 0;
    while (start < text.size()) {
      const char kind = text[start];
      if (kind == '#' || kind == '$') {
        for (auto& output : outputs_) put(output, text.substr(start));
        return;
      }
      if (kind == 'b' || kind == 'r') {
        const size_t space = text.rfind(' ');
        if (space == std::string::npos || space < start) break;
        send(text.substr(start), code_index(text.substr(space + 1)));
        return;
      }
      if (!std::strchr("01xzXZ", kind)) break;
      const size_t index = start + 1 < text.size() ? code_index(text.substr(start + 1)) : 0;
      if (index && index < masks_.size() && masks_[index]) {
        send(text.substr(start), index);
        return;
      }
      if (kind != '0' && kind != '1') break;
      stray_++;
      start++;
    }
    if (start < text.size()) unknown_++;
  }

  void send(const std::string& text, size_t index) {
    const uint16_t mask = index < masks_.size() ? masks_[index] : 0;
    if (!mask) unknown_++;
    for (size_t out = 0; mask >> out; ++out) {
      if (mask & (1u << out)) put(outputs_[out], text);
    }
  }

  std::vector<Output> outputs_;
  std::set<std::string> ports_;
  std::vector<std::string> stack_;
  std::vector<std::string> scope_lines_;
  std::vector<uint16_t> masks_;
  std::string line_;
  bool body_ = false;

public:
  size_t stray_ = 0;
  size_t unknown_ = 0;
};

static bool reset_released(vpiHandle reset) {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(reset, &value);
  return value.value.integer == 1;
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto bench = std::make_unique<Vbench>(context.get(), "TOP");

  // The model's name leads every scope name.
  const std::string scope = plusarg_text(context.get(), "power_scope", "TOP.carvel_tb.dut.u_tile_0");
  const std::string split_path = plusarg_text(context.get(), "power_split", "");
  const std::string vcd_path = plusarg_text(context.get(), "power_vcd", split_path);
  const int depth = static_cast<int>(plusarg_real(context.get(), "power_depth", 2));

  // Window in ns
  // With no start given, the window opens when the reset of tile 0 is first
  // released, so the reset cycles never count. The reset must be seen low
  // first, because a netlist that holds it inverted in a register shows it
  // released before the first clock edge.
  const double from_ns = plusarg_real(context.get(), "power_from_ns", -1.0);
  const double to_ns = plusarg_real(context.get(), "power_to_ns", 1e18);
  const double ps_per_unit = std::pow(10.0, context->timeprecision() + 12);

  const std::string reset_name = plusarg_text(context.get(), "power_reset", scope + ".rst_n");
  vpiHandle reset = vpi_handle_by_name(const_cast<char*>(reset_name.c_str()), nullptr);
  if (!vcd_path.empty() && from_ns < 0 && !reset) {
    std::fprintf(stderr, "power_compare: %s is not visible\n", reset_name.c_str());
    return 2;
  }

  ScopeSplitter splitter;
  if (!split_path.empty() && !splitter.load(split_path)) return 2;
  VerilatedVcdC trace(split_path.empty() ? nullptr : &splitter);
  if (!vcd_path.empty()) {
    bench->trace(&trace, 99);
    // Cell ports, not only the nets of the scope, because the power tool
    // annotates activity on pins.
    trace.dumpvars(depth, scope);
  }
  bool tracing = false;
  bool done = false;
  bool reset_seen = false;
  double opened_ns = 0;
  double closed_ns = 0;

  while (!context->gotFinish()) {
    bench->eval();
    const double now_ns = context->time() * ps_per_unit / 1000.0;

    if (!vcd_path.empty() && !tracing && !done) {
      bool start = false;
      if (from_ns >= 0) {
        start = now_ns >= from_ns;
      } else if (!reset_released(reset)) {
        reset_seen = true;
      } else {
        start = reset_seen;
      }
      if (start) {
        trace.open(vcd_path.c_str());
        if (!trace.isOpen()) {
          std::fprintf(stderr, "power_compare: cannot open the trace %s\n", vcd_path.c_str());
          return 2;
        }
        tracing = true;
        opened_ns = now_ns;
      }
    }
    if (tracing) {
      if (now_ns >= to_ns) {
        trace.dump(context->time());
        trace.close();
        tracing = false;
        done = true;
        closed_ns = now_ns;
      } else {
        trace.dump(context->time());
      }
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  if (tracing) {
    closed_ns = context->time() * ps_per_unit / 1000.0;
    trace.close();
    done = true;
  }
  bench->final();
  if (!vcd_path.empty()) {
    if (!done) {
      std::fprintf(stderr, "power_compare: the window never opened\n");
      return 2;
    }
    if (!split_path.empty()) {
      std::printf("POWER stray_values %zu unknown_records %zu\n", splitter.stray_, splitter.unknown_);
    }
    for (const auto& path : splitter.empty_outputs()) {
      std::fprintf(stderr, "power_compare: no signal went to %s\n", path.c_str());
      return 2;
    }
    std::printf("POWER window_ns %.3f %.3f\n", opened_ns, closed_ns);
  }
  return 0;
}
