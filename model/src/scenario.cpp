#include "fsic/scenario.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <vector>

#include "fsic/frame.hpp"

namespace fsic {

namespace {

[[noreturn]] void fail(const std::string& name, int line, const std::string& message) {
  throw std::runtime_error(name + ":" + std::to_string(line) + ": " + message);
}

double number(const std::string& name, int line, const std::string& text) {
  size_t used = 0;
  double value = 0.0;
  try {
    value = std::stod(text, &used);
  } catch (const std::exception&) {
    fail(name, line, "not a number: " + text);
  }
  if (used != text.size()) fail(name, line, "not a number: " + text);
  return value;
}

int integer(const std::string& name, int line, const std::string& text) {
  const double value = number(name, line, text);
  if (value != std::floor(value)) fail(name, line, "not an integer: " + text);
  return static_cast<int>(value);
}

void set_link(LinkScenario& link, const std::string& key, double value, const std::string& name, int line) {
  static const std::map<std::string, double LinkScenario::*> fields = {
      {"level_db", &LinkScenario::level_db},
      {"delay_us", &LinkScenario::delay_us},
      {"delay_rate_ppm", &LinkScenario::delay_rate_ppm},
      {"doppler_hz", &LinkScenario::doppler_hz},
      {"doppler_rate_hz_s", &LinkScenario::doppler_rate_hz_s},
      {"phase_deg", &LinkScenario::phase_deg},
      {"gain_ripple_db", &LinkScenario::gain_ripple_db},
      {"phase_ripple_deg", &LinkScenario::phase_ripple_deg},
      {"ripple_period_ms", &LinkScenario::ripple_period_ms},
  };
  if (key == "first_frame_count") {
    if (value < 0 || value > 4294967295.0 || value != std::floor(value)) fail(name, line, "bad frame count");
    link.first_frame_count = static_cast<uint32_t>(value);
    return;
  }
  const auto found = fields.find(key);
  if (found == fields.end()) fail(name, line, "unknown link key: " + key);
  link.*(found->second) = value;
}

}  // namespace

int Scenario::link_count() const {
  return static_cast<int>(std::count_if(links.begin(), links.end(), [](const LinkScenario& l) { return l.present; }));
}

Scenario parse_scenario(const std::string& text, const std::string& name) {
  Scenario scenario;
  scenario.name = name;
  std::istringstream input(text);
  std::string raw;
  int line = 0;
  while (std::getline(input, raw)) {
    ++line;
    const size_t hash = raw.find('#');
    if (hash != std::string::npos) raw.erase(hash);
    std::istringstream words(raw);
    std::vector<std::string> tokens;
    for (std::string word; words >> word;) tokens.push_back(word);
    if (tokens.empty()) continue;

    // LINK LINES
    if (tokens[0] == "link") {
      if (tokens.size() < 2 || tokens.size() % 2 != 0) fail(name, line, "expected 'link N key value ...'");
      const int index = integer(name, line, tokens[1]);
      if (index < 0 || index >= kLinks) fail(name, line, "link out of range");
      LinkScenario& link = scenario.links[index];
      link.present = true;
      for (size_t k = 2; k < tokens.size(); k += 2) set_link(link, tokens[k], number(name, line, tokens[k + 1]), name, line);
      continue;
    }

    // GLOBAL KEYS
    if (tokens.size() != 2) fail(name, line, "expected 'key value'");
    const std::string& key = tokens[0];
    const std::string& value = tokens[1];
    if (key == "seed") scenario.seed = static_cast<uint64_t>(integer(name, line, value));
    else if (key == "slots") scenario.slots = integer(name, line, value);
    else if (key == "frames") scenario.frames = integer(name, line, value);
    else if (key == "esn0_db") scenario.esn0_db = number(name, line, value);
    else if (key == "noise") scenario.noise = integer(name, line, value) != 0;
    else if (key == "back_off_db") scenario.back_off_db = number(name, line, value);
    else if (key == "pilot_only") scenario.pilot_only = integer(name, line, value) != 0;
    else if (key == "delay1") scenario.delay1 = integer(name, line, value);
    else if (key == "delay2") scenario.delay2 = integer(name, line, value);
    else if (key == "measure_from_us") scenario.measure_from_us = number(name, line, value);
    else fail(name, line, "unknown key: " + key);
  }
  check_scenario(scenario);
  return scenario;
}

Scenario load_scenario(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read scenario " + path);
  std::stringstream text;
  text << file.rdbuf();
  std::string name = path.substr(path.find_last_of('/') + 1);
  if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") name.resize(name.size() - 4);
  return parse_scenario(text.str(), name);
}

void check_scenario(const Scenario& s) {
  auto reject = [&](const std::string& message) { throw std::runtime_error(s.name + ": " + message); };
  if (s.link_count() == 0) reject("no link");
  if (s.slots < 1 || s.slots > kMaxSlots) reject("slots must be 1 to 12");
  if (s.frames < 1) reject("frames must be at least 1");
  if (s.delay1 < 0 || s.delay2 < 0 || s.delay1 >= kDelayLineDepth || s.delay2 >= kDelayLineDepth)
    reject("subtractor delay outside the 8,192-sample line");
  if (s.delay1 + s.delay2 > kMaxTotalDelay) reject("D1 + D2 above 15,600 samples");

  const double duration = (s.frames * frame_symbols_count(s.slots) + kPilotSymbols) / kSymbolRate;
  double low_delay = 1e9, high_delay = -1e9, low_level = 1e9, high_level = -1e9;
  for (const LinkScenario& link : s.links) {
    if (!link.present) continue;
    if (link.delay_us < 0) reject("negative delay");
    const double end_delay = link.delay_us + link.delay_rate_ppm * duration;
    low_delay = std::min({low_delay, link.delay_us, end_delay});
    high_delay = std::max({high_delay, link.delay_us, end_delay});
    low_level = std::min(low_level, link.level_db);
    high_level = std::max(high_level, link.level_db);
    const double end_doppler = link.doppler_hz + link.doppler_rate_hz_s * duration;
    if (std::fabs(link.doppler_hz) > 25e3 + 1e-9 || std::fabs(end_doppler) > 25e3 + 1e-9)
      reject("Doppler outside +/-25 kHz");
    if (link.ripple_period_ms <= 0) reject("ripple period must be positive");
  }
  if (high_delay - low_delay > 100.0 + 1e-9) reject("delay spread above 100 us");
  if (high_level - low_level > 20.0 + 1e-9) reject("power spread above 20 dB");
  if (std::fabs(high_level) > 1e-9) reject("the strongest link must be at 0 dB");
}

std::string describe(const Scenario& s) {
  std::ostringstream out;
  out << "scenario " << s.name << ": " << s.link_count() << " links, " << s.slots << " slots, " << s.frames
      << " frames, Es/N0 " << s.esn0_db << " dB" << (s.noise ? "" : " (noise off)") << ", back-off " << s.back_off_db
      << " dB" << (s.pilot_only ? ", pilot-only" : "") << ", D1 " << s.delay1 << ", D2 " << s.delay2;
  return out.str();
}

}  // namespace fsic
