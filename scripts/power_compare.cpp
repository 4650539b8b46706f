// Activity of the routed tile or top over one bench run, as VCD
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "verilated_vpi.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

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
  const std::string vcd_path = plusarg_text(context.get(), "power_vcd", "");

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

  VerilatedVcdC trace;
  if (!vcd_path.empty()) {
    bench->trace(&trace, 99);
    // Cell ports, not only the nets of the scope, because the power tool
    // annotates activity on pins.
    trace.dumpvars(2, scope);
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
    std::printf("POWER window_ns %.3f %.3f\n", opened_ns, closed_ns);
  }
  return 0;
}
