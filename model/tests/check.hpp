#pragma once
#include <functional>
#include <sstream>
#include <string>
#include <vector>

namespace fsic_test {

struct TestCase {
  std::string name;
  std::function<void()> body;
};

std::vector<TestCase>& registry();
void record_failure(const std::string& where, const std::string& what);

// Folder of the runner binary, for files that a test writes and removes.
const std::string& scratch_directory();

struct Registrar {
  Registrar(const std::string& name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

// The comparisons are functions rather than macro bodies, which keeps the test files quick to compile.
template <typename Actual, typename Expected>
void check_equal(const Actual& actual, const Expected& expected, const char* text, const std::string& where) {
  if (actual == expected) return;
  std::ostringstream message;
  message << text << " is " << actual << ", expected " << expected;
  record_failure(where, message.str());
}

void check_near(double actual, double expected, double tolerance, const char* text, const std::string& where);

}  // namespace fsic_test

#define FSIC_JOIN2(a, b) a##b
#define FSIC_JOIN(a, b) FSIC_JOIN2(a, b)
#define TEST(name)                                                                    \
  static void FSIC_JOIN(test_, name)();                                               \
  static fsic_test::Registrar FSIC_JOIN(registrar_, name)(#name, FSIC_JOIN(test_, name)); \
  static void FSIC_JOIN(test_, name)()

#define FSIC_WHERE (std::string(__FILE__) + ":" + std::to_string(__LINE__))

#define CHECK(condition)                                                  \
  do {                                                                    \
    if (!(condition)) fsic_test::record_failure(FSIC_WHERE, #condition); \
  } while (0)

#define CHECK_EQ(actual, expected) fsic_test::check_equal((actual), (expected), #actual, FSIC_WHERE)
#define CHECK_NEAR(actual, expected, tolerance) \
  fsic_test::check_near((actual), (expected), (tolerance), #actual, FSIC_WHERE)
