// Scan patterns and the STIL pattern file
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "circuit.hpp"
#include "sim.hpp"

namespace atpg {

struct Pattern {
    std::vector<uint8_t> stored;  // per flop
    std::vector<uint8_t> pi;      // per _pi bit
    int clock = 0;                // capture clock
};

// Good-machine response of a pattern: 0, 1 or 2 (X)
struct Response {
    std::vector<uint8_t> next;  // per flop
    std::vector<uint8_t> po;    // per _po bit
};

struct ChainTest {
    std::vector<std::string> load;  // per chain, pin characters
    std::vector<uint8_t> stored;    // per flop after the load
};

ChainTest makeChainTest(const Circuit &circuit);

// Frames of up to 64 patterns
Frame captureFrame(const Circuit &circuit, const std::vector<Pattern> &patterns, size_t first, size_t count,
                   bool holdFunctional);
Frame flushFrame(const Circuit &circuit);

std::vector<Response> responses(const Circuit &circuit, const std::vector<Pattern> &patterns, bool holdFunctional);

struct StilInfo {
    std::vector<std::string> sources;
    unsigned long seed = 0;
    int threads = 1;
};

void writeStil(const std::string &path, const Circuit &circuit, const StilInfo &info, const ChainTest &chainTest,
               const std::vector<Pattern> &patterns, const std::vector<Response> &expected);

struct StilPatterns {
    bool hasChainTest = false;
    std::vector<Pattern> patterns;
};

StilPatterns readStil(const std::string &path, const Circuit &circuit);

}  // namespace atpg
