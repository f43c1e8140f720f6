#pragma once
#include <cstdio>
#include <cstdlib>
#include <map>
#include <stdexcept>
#include <string>
#include <sys/stat.h>
#include <vector>

namespace fsic_cli {

// Options of the form --name value or --name (flag). Unknown options are an error.
class Options {
 public:
  Options(int argc, char** argv, const std::map<std::string, bool>& known, const char* usage) {
    for (int k = 1; k < argc; ++k) {
      const std::string word = argv[k];
      if (word == "--help" || word == "-h") {
        std::fputs(usage, stdout);
        std::exit(0);
      }
      const auto found = known.find(word);
      if (found == known.end()) fail(usage, "unknown argument " + word);
      if (found->second) {
        if (k + 1 >= argc) fail(usage, word + " needs a value");
        values_[word] = argv[++k];
      } else {
        values_[word] = "1";
      }
    }
  }

  bool has(const std::string& name) const { return values_.count(name) != 0; }
  std::string get(const std::string& name, const std::string& fallback = "") const {
    const auto found = values_.find(name);
    return found == values_.end() ? fallback : found->second;
  }
  std::string need(const std::string& name, const char* usage) const {
    if (!has(name)) fail(usage, name + " is required");
    return get(name);
  }

  [[noreturn]] static void fail(const char* usage, const std::string& message) {
    std::fprintf(stderr, "error: %s\n\n%s", message.c_str(), usage);
    std::exit(2);
  }

 private:
  std::map<std::string, std::string> values_;
};

inline void make_directories(const std::string& path) {
  std::string partial;
  for (size_t k = 0; k <= path.size(); ++k) {
    if (k == path.size() || path[k] == '/') {
      if (!partial.empty()) mkdir(partial.c_str(), 0755);
    }
    if (k < path.size()) partial.push_back(path[k]);
  }
  struct stat info {};
  if (stat(path.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) throw std::runtime_error("cannot create folder " + path);
}

inline FILE* open_output(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) throw std::runtime_error("cannot write " + path);
  return file;
}

inline void close_output(FILE* file, const std::string& path) {
  if (std::ferror(file) || std::fclose(file) != 0) throw std::runtime_error("write failed: " + path);
}

inline std::string hex(const std::vector<uint8_t>& bytes) {
  static const char* digits = "0123456789abcdef";
  std::string text;
  text.reserve(2 * bytes.size());
  for (uint8_t byte : bytes) {
    text.push_back(digits[byte >> 4]);
    text.push_back(digits[byte & 15]);
  }
  return text;
}

}  // namespace fsic_cli
