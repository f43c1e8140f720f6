#include <cstdio>
#include <cstdlib>
#include <memory>

#include <verilated.h>
#include <verilated_cov.h>

#include TB_HEADER

namespace {
int passed_count = 0;
int failed_count = -1;
}  // namespace

// The testbench reports its counts from a final block. A run that never gets there is counted as a failure.
extern "C" void tb_report(int passed, int failed) {
  passed_count = passed;
  failed_count = failed;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<TB_TOP>(context.get());

  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  const bool finished = context->gotFinish();
  top->final();

#if VM_COVERAGE
  const char* coverage_file = std::getenv("TB_COVERAGE_FILE");
  context->coveragep()->write(coverage_file ? coverage_file : "coverage.dat");
#endif

  if (!finished) {
    std::printf("simulation ran out of events before $finish\n");
    failed_count = failed_count < 0 ? 1 : failed_count + 1;
  }
  if (failed_count < 0) {
    std::printf("no result reported\n");
    std::printf("%d passed, 1 failed\n", passed_count);
    return 1;
  }
  std::printf("%d passed, %d failed\n", passed_count, failed_count);
  return failed_count == 0 && !context->gotError() ? 0 : 1;
}
