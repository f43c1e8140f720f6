#include <chrono>
#include <cmath>
#include <cstdio>
#include <exception>
#include <string>

#include "check.hpp"

namespace fsic_test {

namespace {
int failures_in_test = 0;
std::string scratch = ".";
}  // namespace

const std::string& scratch_directory() { return scratch; }

void check_near(double actual, double expected, double tolerance, const char* text, const std::string& where) {
  if (std::fabs(actual - expected) <= tolerance) return;
  std::ostringstream message;
  message << text << " is " << actual << ", expected " << expected << " +/- " << tolerance;
  record_failure(where, message.str());
}

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

void record_failure(const std::string& where, const std::string& what) {
  ++failures_in_test;
  std::printf("    %s: %s\n", where.c_str(), what.c_str());
}

}  // namespace fsic_test

int main(int argc, char** argv) {
  const std::string program = argv[0];
  if (program.find('/') != std::string::npos) fsic_test::scratch = program.substr(0, program.find_last_of('/'));
  const std::string only = argc > 1 ? argv[1] : "";
  int passed = 0;
  int failed = 0;
  for (const fsic_test::TestCase& test : fsic_test::registry()) {
    if (!only.empty() && test.name.find(only) == std::string::npos) continue;
    fsic_test::failures_in_test = 0;
    const auto start = std::chrono::steady_clock::now();
    try {
      test.body();
    } catch (const std::exception& error) {
      fsic_test::record_failure(test.name, std::string("exception: ") + error.what());
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    const bool ok = fsic_test::failures_in_test == 0;
    std::printf("%s %s (%.2f s)\n", ok ? "PASS" : "FAIL", test.name.c_str(), seconds);
    (ok ? passed : failed)++;
  }
  if (passed + failed == 0) {
    std::printf("no test matches '%s'\n", only.c_str());
    failed = 1;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
