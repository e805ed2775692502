#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vwhanganui_ssm_tb.h"
#include "Vwhanganui_ssm_tb___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  if (match.compare(0, prefix.size(), prefix) != 0) return "";
  return match.substr(prefix.size());
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vwhanganui_ssm_tb>(context.get(), "TOP");
  auto* root = bench->rootp;

  // window
  const std::string saif = plusarg(context.get(), "power_saif");
  const long first_strobe = std::atol(plusarg(context.get(), "power_strobe").c_str());
  const long window_cycles = std::atol(plusarg(context.get(), "power_cycles").c_str());
  if (saif.empty() || first_strobe < 1 || window_cycles < 1) {
    std::printf("usage: +test=RUN +power_saif=FILE +power_strobe=N +power_cycles=N\n");
    return 1;
  }

  auto trace = std::make_unique<VerilatedSaifC>();
  bench->trace(trace.get(), 99);

  long strobes = 0;
  long cycles = 0;
  bool open = false;
  bool done = false;
  bool last_strobe = false;
  bool last_clock = false;
  uint64_t start = 0;
  uint64_t stop = 0;

  while (!context->gotFinish()) {
    bench->eval();

    const bool strobe = root->whanganui_ssm_tb__DOT__disp_line_start;
    const bool clock = root->whanganui_ssm_tb__DOT__core_clk;
    if (strobe && !last_strobe && ++strobes == first_strobe) {
      start = context->time();
      trace->open(saif.c_str());
      open = true;
    }
    if (open && clock && !last_clock && ++cycles > window_cycles) {
      stop = context->time();
      trace->close();
      open = false;
      done = true;
    }

    // times count from the window start, because the SAIF writer takes the
    // duration from the last time dumped
    if (open) trace->dump(context->time() - start);
    last_strobe = strobe;
    last_clock = clock;

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  if (open) trace->close();
  if (!done) {
    std::printf("POWER WINDOW INCOMPLETE %ld line strobes, %ld cycles in the window\n", strobes, cycles);
    return 1;
  }
  const double ns = std::pow(10.0, context->timeprecision() + 9);
  std::printf("POWER WINDOW %.3f ns to %.3f ns, %ld core_clk cycles\n", start * ns, stop * ns, window_cycles);
  return 0;
}
