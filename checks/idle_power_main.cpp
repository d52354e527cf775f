#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// +saif_ps=T writes activity_T.saif, which counts from time 0 to T (in ps).
// A window's activity is the difference of two such files, because a trace
// opened late counts the first value of every bit as a toggle.
int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  std::string until = context->commandArgsPlusMatch("saif_ps=");
  std::string folder = context->commandArgsPlusMatch("saif_dir=");
  folder = folder.empty() ? "." : folder.substr(folder.find('=') + 1);
  bool tracing = !until.empty();
  uint64_t end = tracing ? std::strtoull(until.substr(until.find('=') + 1).c_str(), nullptr, 10) : 0;

  VerilatedSaifC trace;
  if (tracing) {
    bench->trace(&trace, 99);
    trace.open((folder + "/activity_" + std::to_string(end) + ".saif").c_str());
  }

  while (!context->gotFinish()) {
    bench->eval();
    if (trace.isOpen())
      trace.dump(context->time());
    if (!bench->eventsPending())
      break;
    uint64_t next = bench->nextTimeSlot();
    if (trace.isOpen() && next > end) {
      context->time(end);
      trace.dump(context->time());
      trace.close();
    }
    context->time(next);
  }
  bench->final();

  if (trace.isOpen()) {
    VL_PRINTF("idle_power: the run ended before %llu ps\n", static_cast<unsigned long long>(end));
    return 1;
  }
  return 0;
}
