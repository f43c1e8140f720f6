#include "fsic/scrambler.hpp"

#include <stdexcept>

#include "fsic/sequences.hpp"

namespace fsic {

uint16_t scrambler_seed(int link) {
  if (link < 0 || link >= static_cast<int>(kScramblerSeed.size())) throw std::out_of_range("scrambler_seed: link");
  return kScramblerSeed[link];
}

}  // namespace fsic
