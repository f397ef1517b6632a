// Activity run of the testbench

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpbch_decoder_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(int argc, char** argv, const std::string& name, const std::string& fallback) {
  const std::string prefix = "+" + name + "=";
  for (int index = 1; index < argc; index++) {
    const std::string word = argv[index];
    if (word.rfind(prefix, 0) == 0) return word.substr(prefix.size());
  }
  return fallback;
}

int main(int argc, char** argv) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vpbch_decoder_tb>(context.get());

  // Read the end of the recording in ns and the sampling step in ps
  const std::string saif_file = plusarg(argc, argv, "saif", "");
  const double to_ps = std::atof(plusarg(argc, argv, "saif_to_ns", "1e15").c_str()) * 1000.0;
  const uint64_t step_ps = std::strtoull(plusarg(argc, argv, "saif_step_ps", "1").c_str(), nullptr, 10);
  std::unique_ptr<VerilatedSaifC> saif;
  bool recording = false;
  bool recorded = false;

  // Run the bench, recording activity from time zero to the end time
  while (!context->gotFinish()) {
    bench->eval();
    const double now = static_cast<double>(context->time());
    if (!saif_file.empty() && !recording && !recorded) {
      saif = std::make_unique<VerilatedSaifC>();
      bench->trace(saif.get(), 99);
      saif->open(saif_file.c_str());
      recording = true;
      std::printf("activity: recording from %.3f ns into %s\n", now / 1000.0, saif_file.c_str());
    }
    if (recording && context->time() % step_ps == 0) saif->dump(context->time());
    if (recording && now >= to_ps) {
      saif->close();
      recording = false;
      recorded = true;
      std::printf("activity: recording stopped at %.3f ns\n", now / 1000.0);
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  // Close the recording at the end of the run if it is still open
  if (recording) {
    saif->close();
    recorded = true;
    std::printf("activity: recording stopped at the end, %.3f ns\n", context->time() / 1000.0);
  }
  bench->final();
  return 0;
}
