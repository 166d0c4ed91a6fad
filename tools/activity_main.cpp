#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static int record_request = -1;

extern "C" void activity_record(int open) { record_request = open; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  std::string path = "activity.saif";
  const std::string argument = context->commandArgsPlusMatch("activity_saif=");
  if (!argument.empty()) path = argument.substr(std::string("+activity_saif=").size());

  // an empty name keeps the bench at the root of the record
  auto bench = std::make_unique<Vbench>(context.get(), "");
  std::unique_ptr<VerilatedSaifC> saif;
  uint64_t start = 0;
  bool recorded = false;

  while (!context->gotFinish()) {
    bench->eval();
    if (record_request == 1 && !saif && !recorded) {
      saif = std::make_unique<VerilatedSaifC>();
      bench->trace(saif.get(), 99);
      saif->open(path.c_str());
      start = context->time();
      std::printf("activity record opened at %llu ticks\n", static_cast<unsigned long long>(start));
    }
    // The SAIF writer counts DURATION from time zero, so the record is given times from the
    // window's start.
    if (saif) saif->dump(context->time() - start);
    if (record_request == 0 && saif) {
      saif->close();
      saif.reset();
      recorded = true;
      std::printf("activity record closed after %llu ticks in %s\n",
                  static_cast<unsigned long long>(context->time() - start), path.c_str());
    }
    record_request = -1;
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  bench->final();
  if (saif) {
    saif->close();
    std::printf("activity record still open at the end, closed\n");
  }
  return context->gotError() ? 1 : 0;
}
