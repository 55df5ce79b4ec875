#include <cmath>
#include <memory>
#include <sstream>
#include <string>

#include "Vvlsu_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

std::string plusarg(VerilatedContext& context, const std::string& name, const std::string& fallback) {
  const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return fallback;
  return match.substr(name.size() + 2);
}

}  // namespace

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto top = std::make_unique<Vvlsu_tb>(context.get(), "");

  // dump window in ns, scopes separated by commas
  const std::string file = plusarg(*context, "power_vcd", "");
  const double from_ns = std::stod(plusarg(*context, "power_from_ns", "0"));
  const double to_ns = std::stod(plusarg(*context, "power_to_ns", "0"));
  const std::string scopes = plusarg(*context, "power_scope", "vlsu_tb.dut.u_tile0");
  const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
  const uint64_t from = static_cast<uint64_t>(from_ns * ticks_per_ns);
  const uint64_t to = static_cast<uint64_t>(to_ns * ticks_per_ns);

  // The bench clock is dumped as well, so that the file has a time stamp in
  // every cycle of the window even where the dumped scopes are quiet.
  std::unique_ptr<VerilatedVcdC> trace;
  if (!file.empty()) {
    trace = std::make_unique<VerilatedVcdC>();
    std::stringstream list(scopes + ",vlsu_tb.clk");
    std::string scope;
    while (std::getline(list, scope, ',')) trace->dumpvars(99, scope);
  }
  bool opened = false;
  bool closed = false;

  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (trace && !opened && now >= from) {
      top->trace(trace.get(), 99);
      trace->open(file.c_str());
      opened = true;
    }
    if (opened && !closed) {
      trace->dump(now);
      if (now >= to) {
        trace->close();
        closed = true;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (trace && !closed) {
    VL_PRINTF("power_dump: the run ended before the window closed at %.1f ns\n", to_ns);
    if (opened) trace->close();
    top->final();
    return 1;
  }
  top->final();
  return 0;
}
